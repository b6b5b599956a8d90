// Lane block slots

module ginan_lane_blocks (
  input  wire        clk,
  input  wire        rst,

  // Block assignment
  input  wire        blk_valid,
  output wire        blk_ready,
  input  wire [3:0]  blk_slot,
  input  wire [21:0] blk_number,
  input  wire [1:0]  blk_victim,

  // Oldest block not yet started
  output wire        block_available,
  output wire [3:0]  block_slot,
  output wire [21:0] block_number,
  input  wire        block_take,

  // Block number for the tracker
  input  wire [3:0]  number_slot,
  output wire [21:0] number_block,

  // Last window of a block looked up
  input  wire        pass_end,
  input  wire [3:0]  pass_slot,
  input  wire [1:0]  pass_window,
  output wire [3:0]  query_slot,
  input  wire        query_in_use,
  input  wire        push_held,

  // Block done
  output reg         done_valid,
  output reg  [3:0]  done_slot,
  output reg  [1:0]  done_victim
);

  reg [21:0] slot_number [0:15];
  reg [1:0]  slot_victim [0:15];
  reg [15:0] pending;

  wire order_empty;
  wire order_full;

  assign blk_ready = !order_full;

  wire assign_block = blk_valid && blk_ready;

  // Record each block by its slot
  always @(posedge clk) begin
    if (assign_block) begin
      slot_number[blk_slot] <= blk_number;
      slot_victim[blk_slot] <= blk_victim;
    end
  end

  // Keep the assignment order
  ginan_fifo #(
    .WIDTH (4),
    .DEPTH (16)
  ) u_order (
    .clk       (clk),
    .rst       (rst),
    .push      (assign_block),
    .push_data (blk_slot),
    .pop       (block_take),
    .pop_data  (block_slot),
    .empty     (order_empty),
    .full      (order_full),
    .count     ()
  );

  assign block_available = !order_empty;
  assign block_number    = slot_number[block_slot];
  assign number_block    = slot_number[number_slot];

  // Visit one pending slot a cycle and release its block once no command
  // holds its pages. Wait for the deferred-queue register to empty too,
  // because the page it holds may be of this block.
  // The tracker answer for a slot is registered and used a cycle later. It
  // cannot go stale, because no command of a block is allocated after its
  // last window ends, which is before the slot turns pending.
  reg [3:0] visit;
  reg [3:0] visited;
  reg       visited_in_use;

  assign query_slot = visit;

  wire release_block = pending[visited] && !visited_in_use && !push_held;

  always @(posedge clk) begin
    visited        <= visit;
    visited_in_use <= query_in_use;
  end

  always @(posedge clk) begin
    if (rst) begin
      visit      <= 4'd0;
      pending    <= 16'd0;
      done_valid <= 1'b0;
    end else begin
      visit      <= visit + 4'd1;
      done_valid <= release_block;
      if (release_block)
        pending[visited] <= 1'b0;
      if (pass_end && (pass_window == 2'd3))
        pending[pass_slot] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (release_block) begin
      done_slot   <= visited;
      done_victim <= slot_victim[visited];
    end
  end

endmodule
