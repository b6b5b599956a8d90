// Completion router

module ginan_completion_router #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             init_done,

  // Completion link
  input  wire             cmp_valid,
  output reg              cmp_ready,
  input  wire [39:0]      cmp_data,

  // Lane completion ports
  output reg  [LANES-1:0] lane_cmp_valid,
  output reg  [3:0]       lane_cmp_slot,
  output reg  [31:0]      lane_cmp_ppa,

  // Completion for a lane that does not exist
  output reg              drop_event
);

  localparam DEPTH = 4;

  reg        arrival_valid;
  reg        ready_copy;
  reg [39:0] arrival;

  wire        queue_empty;
  wire [2:0]  queue_count;
  wire [39:0] head;

  // Register the link first
  // A copy of cmp_ready serves the logic here, so that the flop behind the
  // output port carries no other load.
  always @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= cmp_valid && ready_copy;
  end

  // Load the data on the ready copy alone, because cmp_valid is a late port
  // and arrival_valid already marks whether the word is real.
  always @(posedge clk) begin
    if (ready_copy)
      arrival <= cmp_data;
  end

  ginan_fifo #(
    .WIDTH (40),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (arrival_valid),
    .push_data (arrival),
    .pop       (!queue_empty),
    .pop_data  (head),
    .empty     (queue_empty),
    .full      (),
    .count     (queue_count)
  );

  // Leave room for the arrival register and a transfer in this cycle
  // Both outcomes of the transfer are compared ahead, so that the late
  // cmp_valid only picks one of them.
  wire [3:0] committed     = {1'b0, queue_count} + {3'd0, arrival_valid};
  wire       room_if_taken = (committed <= DEPTH - 3);
  wire       room_if_idle  = (committed <= DEPTH - 2);

  wire ready_next = init_done && ((cmp_valid && ready_copy) ? room_if_taken : room_if_idle);

  always @(posedge clk) begin
    if (rst) begin
      cmp_ready  <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      cmp_ready  <= ready_next;
      ready_copy <= ready_next;
    end
  end

  // Send the head to its lane
  wire [3:0] head_lane  = head[39:36];
  wire       lane_known = (head_lane < LANES);

  integer l;
  always @(posedge clk) begin
    if (rst) begin
      lane_cmp_valid <= {LANES{1'b0}};
      drop_event     <= 1'b0;
    end else begin
      for (l = 0; l < LANES; l = l + 1)
        lane_cmp_valid[l] <= !queue_empty && (head_lane == l);
      drop_event <= !queue_empty && !lane_known;
    end
  end

  always @(posedge clk) begin
    if (!queue_empty) begin
      lane_cmp_slot <= head[35:32];
      lane_cmp_ppa  <= head[31:0];
    end
  end

endmodule
