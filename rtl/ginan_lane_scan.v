// Lane lookup pass

module ginan_lane_scan (
  input  wire         clk,
  input  wire         rst,

  // Window from the fill side
  input  wire         hand_valid,
  output wire         hand_ready,
  input  wire [3:0]   hand_slot,
  input  wire [21:0]  hand_block,
  input  wire [1:0]   hand_window,

  // Bitmap load
  output wire         load_read,
  output wire [5:0]   load_addr,
  input  wire         load_grant,
  input  wire [255:0] bitmap_rdata,

  // Reverse-map buffer reads
  output reg          read_valid,
  output reg  [7:0]   read_page,
  input  wire [31:0]  rm_rdata,
  output wire [5:0]   scan_floor,

  // New lookups
  output wire         lookup_valid,
  input  wire         lookup_take,
  output wire [7:0]   lookup_page,
  output wire [31:0]  lookup_lpa,

  // Lookups to retry
  output wire         retry_valid,
  input  wire         retry_take,
  output wire [7:0]   retry_page,
  output wire [31:0]  retry_lpa,

  // Lookup responses
  input  wire         response_valid,
  input  wire [1:0]   response_result,
  input  wire [7:0]   response_page,
  input  wire [31:0]  response_lpa,
  input  wire [31:0]  response_ppa,

  // Pages deferred at lookup
  output wire         defer_valid,
  input  wire         defer_take,
  output wire [31:0]  defer_lpa,
  output wire [31:0]  defer_ppa,

  // Tracker allocation
  output wire         alloc_valid,
  input  wire         alloc_ready,
  output wire [7:0]   alloc_page0,
  output wire [31:0]  alloc_lpa0,
  output wire         alloc_two,
  output wire [7:0]   alloc_page1,
  output wire [31:0]  alloc_lpa1,

  // Window context
  output reg  [3:0]   scan_slot,
  output reg  [21:0]  scan_block,
  output reg  [1:0]   scan_window,

  // Retirement and pass end
  output reg  [4:0]   invalid_retired,
  output wire         stale_retired,
  output reg          pass_end
);

  localparam CREDITS = 8;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] LOAD    = 3'd1;
  localparam [2:0] CAPTURE = 3'd2;
  localparam [2:0] SCAN    = 3'd3;
  localparam [2:0] DRAIN   = 3'd4;

  localparam [1:0] ACTION_COPY  = 2'd0;
  localparam [1:0] ACTION_DEFER = 2'd1;
  localparam [1:0] ACTION_RETRY = 2'd2;

  localparam [1:0] RESULT_HIT  = 2'd0;
  localparam [1:0] RESULT_MISS = 2'd1;

  reg [2:0]   state;
  reg [255:0] window_bits;
  reg [15:0]  taken;
  reg [4:0]   chunk;
  reg [3:0]   credits_used;
  reg         capture_valid;
  reg [7:0]   capture_page;
  reg         pair_valid;
  reg [7:0]   pair_page;
  reg [31:0]  pair_lpa;

  wire [2:0]  lookup_count;
  wire        lookup_empty;
  wire        queue_empty;
  wire [41:0] queue_head;
  reg         head_valid;
  reg  [41:0] return_head;
  wire        return_empty = !head_valid;

  assign hand_ready = (state == IDLE);
  assign load_read  = (state == LOAD);
  assign load_addr  = {scan_slot, scan_window};
  assign scan_floor = (state == DRAIN || state == IDLE) ? 6'd32 : {chunk, 1'b0};

  // Find the lowest page still to take in this chunk
  // Select the chunk with a one-hot register instead of shifting the
  // bitmap, because a shift enable reaches all 256 bits
  reg  [15:0] chunk_select;
  reg  [15:0] chunk_bits;
  integer     slice;
  always @(*) begin
    chunk_bits = 16'd0;
    for (slice = 0; slice < 16; slice = slice + 1)
      chunk_bits = chunk_bits | ({16{chunk_select[slice]}} & window_bits[16*slice +: 16]);
  end

  wire [15:0] remaining  = chunk_bits & ~taken;
  wire [15:0] lowest     = remaining & (~remaining + 16'd1);
  wire        chunk_last = ((remaining & ~lowest) == 16'd0);

  reg [3:0] lowest_index;
  integer b;
  always @(*) begin
    lowest_index = 4'd0;
    for (b = 0; b < 16; b = b + 1)
      if (lowest[b])
        lowest_index = b[3:0];
  end

  // Count the valid pages of the chunk
  reg [4:0] chunk_valid_count;
  integer c;
  always @(*) begin
    chunk_valid_count = 5'd0;
    for (c = 0; c < 16; c = c + 1)
      chunk_valid_count = chunk_valid_count + {4'd0, chunk_bits[c]};
  end

  // Keep the lookup queue and the credits from overflowing
  wire pipe_room = ({1'b0, lookup_count} + {2'b00, read_valid} + {2'b00, capture_valid}) < 4'd4;
  wire can_pick  = (credits_used < CREDITS) && pipe_room;
  wire scanning  = (state == SCAN);
  wire pick      = scanning && (remaining != 16'd0) && can_pick;
  wire advance   = scanning && ((remaining == 16'd0) || (pick && chunk_last));

  // Sort the lookup responses
  wire [31:0] victim_ppa    = {scan_block, scan_window, response_page};
  wire        hit           = (response_result == RESULT_HIT);
  wire        hit_match     = hit && (response_ppa == victim_ppa);
  wire        return_push   = response_valid && !(hit && !hit_match);
  wire [1:0]  return_action = hit ? ACTION_COPY : ((response_result == RESULT_MISS) ? ACTION_DEFER : ACTION_RETRY);

  assign stale_retired = response_valid && hit && !hit_match;

  // Work the head of the return queue
  wire [1:0]  head_action = return_head[41:40];
  wire [7:0]  head_page   = return_head[39:32];
  wire [31:0] head_lpa    = return_head[31:0];
  wire        head_copy   = !return_empty && (head_action == ACTION_COPY);

  assign retry_valid = !return_empty && (head_action == ACTION_RETRY);
  assign retry_page  = head_page;
  assign retry_lpa   = head_lpa;
  assign defer_valid = !return_empty && (head_action == ACTION_DEFER);
  assign defer_lpa   = head_lpa;
  assign defer_ppa   = {scan_block, scan_window, head_page};

  wire pair_store = head_copy && !pair_valid;
  wire pair_send  = head_copy && pair_valid && alloc_ready;
  wire lone_send  = (state == DRAIN) && (credits_used == 4'd0) && pair_valid && alloc_ready;

  assign alloc_valid = pair_send || lone_send;
  assign alloc_page0 = pair_page;
  assign alloc_lpa0  = pair_lpa;
  assign alloc_two   = pair_send;
  assign alloc_page1 = head_page;
  assign alloc_lpa1  = head_lpa;

  wire return_pop  = pair_store || pair_send || (defer_valid && defer_take) || (retry_valid && retry_take);
  wire credit_back  = pair_store || pair_send || (defer_valid && defer_take);

  // Pass state
  always @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      pass_end <= 1'b0;
    end else begin
      pass_end <= 1'b0;
      case (state)
        IDLE: begin
          if (hand_valid)
            state <= LOAD;
        end
        LOAD: begin
          if (load_grant)
            state <= CAPTURE;
        end
        CAPTURE: begin
          state <= SCAN;
        end
        SCAN: begin
          if (advance && (chunk == 5'd15))
            state <= DRAIN;
        end
        DRAIN: begin
          if ((credits_used == 4'd0) && !pair_valid) begin
            pass_end <= 1'b1;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Window context
  always @(posedge clk) begin
    if (hand_valid && hand_ready) begin
      scan_slot   <= hand_slot;
      scan_block  <= hand_block;
      scan_window <= hand_window;
    end
  end

  // Bitmap register and chunk position
  always @(posedge clk) begin
    if (rst) begin
      chunk           <= 5'd0;
      chunk_select    <= 16'd1;
      taken           <= 16'd0;
      invalid_retired <= 5'd0;
    end else begin
      invalid_retired <= 5'd0;
      if (hand_valid && hand_ready) begin
        chunk        <= 5'd0;
        chunk_select <= 16'd1;
        taken        <= 16'd0;
      end else if (advance) begin
        chunk           <= chunk + 5'd1;
        chunk_select    <= {chunk_select[14:0], chunk_select[15]};
        taken           <= 16'd0;
        invalid_retired <= 5'd16 - chunk_valid_count;
      end else if (pick) begin
        taken <= taken | lowest;
      end
    end
  end

  always @(posedge clk) begin
    if (state == CAPTURE)
      window_bits <= bitmap_rdata;
  end

  // Read the LPA of each picked page
  always @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= pick;
      capture_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (pick)
      read_page <= {chunk[3:0], lowest_index};
    if (read_valid)
      capture_page <= read_page;
  end

  // Lookup queue
  ginan_fifo #(
    .WIDTH (40),
    .DEPTH (4)
  ) u_lookup_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (capture_valid),
    .push_data ({capture_page, rm_rdata}),
    .pop       (lookup_take),
    .pop_data  ({lookup_page, lookup_lpa}),
    .empty     (lookup_empty),
    .full      (),
    .count     (lookup_count)
  );

  assign lookup_valid = !lookup_empty;

  // Return queue, sized to the credits
  // The head sits in a register of its own, because the queue's read mux
  // would otherwise lead the bank request arbiter and the tracker enables.
  // The queue writes its free slot on every cycle and moves its pointer only
  // on a push, so that the arbiter decision stays off the storage enables.
  // The credits keep it from filling.
  wire head_free  = !head_valid || return_pop;
  wire queue_pop  = head_free && !queue_empty;
  wire queue_push = return_push && !(head_free && queue_empty);

  reg  [41:0] queue_slot [0:CREDITS-1];
  reg  [2:0]  queue_write_pointer;
  reg  [2:0]  queue_read_pointer;
  reg  [3:0]  queue_count;

  assign queue_empty = (queue_count == 4'd0);
  assign queue_head  = queue_slot[queue_read_pointer];

  always @(posedge clk) begin
    queue_slot[queue_write_pointer] <= {return_action, response_page, response_lpa};
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer  <= 3'd0;
      queue_count         <= 4'd0;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 3'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 3'd1;
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // Refill the head, oldest entry first
  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= !queue_empty || return_push;
  end

  always @(posedge clk) begin
    if (head_free) begin
      if (!queue_empty)
        return_head <= queue_head;
      else if (return_push)
        return_head <= {return_action, response_page, response_lpa};
    end
  end

  // Credits, one per page from pick to its last lookup answer
  always @(posedge clk) begin
    if (rst)
      credits_used <= 4'd0;
    else
      credits_used <= credits_used + {3'd0, pick} - {3'd0, stale_retired} - {3'd0, credit_back};
  end

  // Pair register
  always @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else if (pair_store)
      pair_valid <= 1'b1;
    else if (pair_send || lone_send)
      pair_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (pair_store) begin
      pair_page <= head_page;
      pair_lpa  <= head_lpa;
    end
  end

endmodule
