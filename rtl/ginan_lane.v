// Relocation lane

module ginan_lane (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          init_done,
  input  wire [3:0]    lane_number,

  // Bitmap writes from the fill engine
  input  wire          bm_wr_valid,
  input  wire [5:0]    bm_wr_addr,
  input  wire [255:0]  bm_wr_data,

  // Block assignment
  input  wire          blk_valid,
  output wire          blk_ready,
  input  wire [3:0]    blk_slot,
  input  wire [21:0]   blk_number,
  input  wire [1:0]    blk_victim,

  // Block done
  output wire          done_valid,
  output wire [3:0]    done_slot,
  output wire [1:0]    done_victim,

  // Window request and reverse-map beats
  output wire          win_valid,
  input  wire          win_ready,
  output wire [21:0]   win_block,
  output wire [1:0]    win_index,
  input  wire          rm_valid,
  output wire          rm_ready,
  output wire          rm_free,
  input  wire [255:0]  rm_data,

  // Map-line requests
  output wire          ml_valid,
  input  wire          ml_ready,
  output wire [28:0]   ml_line,
  output wire [7:0]    ml_mask,
  output wire [31:0]   ml_generation,
  input  wire          ml_done,

  // Bank requests and responses
  output reg           bank_req_valid,
  input  wire          bank_req_ready,
  output reg  [111:0]  bank_req_data,
  input  wire          bank_rsp_valid,
  input  wire [81:0]   bank_rsp_data,

  // Copy command
  output wire          cmd_valid,
  input  wire          cmd_ready,
  output wire [95:0]   cmd_data,

  // Completion
  input  wire          cmp_valid,
  input  wire [3:0]    cmp_slot,
  input  wire [31:0]   cmp_ppa,

  // Deferred-queue push
  output reg           dq_valid,
  input  wire          dq_ready,
  output reg  [1:0]    dq_kind,
  output reg  [31:0]   dq_lpa,
  output reg  [31:0]   dq_ppa,
  input  wire          dq_in_flight,

  // Counters
  output wire [4:0]    retire_count,
  output wire          swap_event,
  output wire          cancel_event,
  output wire          defer_event
);

  localparam [1:0] OP_LOOKUP  = 2'd0;
  localparam [1:0] OP_CAS     = 2'd1;
  localparam [1:0] OP_RESERVE = 2'd2;

  localparam [1:0] RESULT_HIT    = 2'd0;
  localparam [1:0] RESULT_MISS   = 2'd1;
  localparam [1:0] RESULT_CANCEL = 2'd3;

  // Retime the core reset locally
  // The lane leaves and enters reset a cycle after the core, because the core
  // reset reaches the lane late through its wide tree. The lane issues
  // nothing before init_done, so the extra cycle is not seen.
  reg lane_reset;

  always @(posedge clk) begin
    lane_reset <= rst;
  end

  // Hold a block while a deferred page of it may still be on its way to the queue
  wire push_held = dq_valid || dq_in_flight;

  // Block slots
  wire        block_available;
  wire [3:0]  block_slot;
  wire [21:0] block_number;
  wire        block_take;
  wire [3:0]  number_slot;
  wire [21:0] number_block;
  wire        pass_end;
  wire [3:0]  query_slot;
  wire        query_in_use;
  wire [3:0]  scan_slot;
  wire [21:0] scan_block;
  wire [1:0]  scan_window;

  ginan_lane_blocks u_blocks (
    .clk             (clk),
    .rst             (lane_reset),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_slot        (blk_slot),
    .blk_number      (blk_number),
    .blk_victim      (blk_victim),
    .block_available (block_available),
    .block_slot      (block_slot),
    .block_number    (block_number),
    .block_take      (block_take),
    .number_slot     (number_slot),
    .number_block    (number_block),
    .pass_end        (pass_end),
    .pass_slot       (scan_slot),
    .pass_window     (scan_window),
    .query_slot      (query_slot),
    .query_in_use    (query_in_use),
    .push_held       (push_held),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_victim     (done_victim)
  );

  // Bitmap SRAM, fill-engine writes first
  wire         load_read;
  wire [5:0]   load_addr;
  wire         bits_read;
  wire [5:0]   bits_addr;
  wire [255:0] bitmap_rdata;

  wire       load_grant = load_read && !bm_wr_valid;
  wire       bits_grant = bits_read && !bm_wr_valid && !load_read;
  wire [5:0] bitmap_addr = bm_wr_valid ? bm_wr_addr : (load_read ? load_addr : bits_addr);

  ginan_sram_64x256 u_bitmap (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bm_wr_valid || load_read || bits_read),
    .we      (bm_wr_valid),
    .addr    (bitmap_addr),
    .wdata   (bm_wr_data),
    .rdata   (bitmap_rdata)
  );

  // Reverse-map buffer, lookup reads first
  wire        read_valid;
  wire [7:0]  read_page;
  wire [31:0] rm_rdata;
  wire        rm_write;
  wire [7:0]  rm_write_addr;
  wire [31:0] rm_write_data;
  wire [5:0]  scan_floor;

  ginan_sram_256x32 u_revmap (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read_valid || rm_write),
    .we      (!read_valid),
    .addr    (read_valid ? read_page : rm_write_addr),
    .wdata   (rm_write_data),
    .rdata   (rm_rdata)
  );

  // Window fill
  wire        hand_valid;
  wire        hand_ready;
  wire [3:0]  hand_slot;
  wire [21:0] hand_block;
  wire [1:0]  hand_window;
  wire        reserve_valid;
  wire        reserve_take;
  wire [31:0] reserve_lpa;
  wire [31:0] generation;
  wire [1:0]  reserve_run;
  wire        reserve_answer;
  wire [1:0]  answer_run;
  wire        defer_waiting;

  ginan_lane_fill u_fill (
    .clk             (clk),
    .rst             (lane_reset),
    .lane_number     (lane_number),
    .init_done       (init_done),
    .block_available (block_available),
    .block_slot      (block_slot),
    .block_number    (block_number),
    .block_take      (block_take),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_block       (win_block),
    .win_index       (win_index),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_free         (rm_free),
    .rm_data         (rm_data),
    .bits_read       (bits_read),
    .bits_addr       (bits_addr),
    .bits_grant      (bits_grant),
    .bitmap_rdata    (bitmap_rdata),
    .lookup_reading  (read_valid),
    .scan_floor      (scan_floor),
    .defer_waiting   (defer_waiting),
    .rm_write        (rm_write),
    .rm_write_addr   (rm_write_addr),
    .rm_write_data   (rm_write_data),
    .reserve_valid   (reserve_valid),
    .reserve_take    (reserve_take),
    .reserve_lpa     (reserve_lpa),
    .generation      (generation),
    .reserve_run     (reserve_run),
    .reserve_answer  (reserve_answer),
    .answer_run      (answer_run),
    .ml_valid        (ml_valid),
    .ml_ready        (ml_ready),
    .ml_line         (ml_line),
    .ml_mask         (ml_mask),
    .ml_generation   (ml_generation),
    .ml_done         (ml_done),
    .hand_valid      (hand_valid),
    .hand_ready      (hand_ready),
    .hand_slot       (hand_slot),
    .hand_block      (hand_block),
    .hand_window     (hand_window)
  );

  // Register the bank response
  reg        response_valid;
  reg [81:0] response;

  always @(posedge clk) begin
    if (lane_reset)
      response_valid <= 1'b0;
    else
      response_valid <= bank_rsp_valid;
  end

  always @(posedge clk) begin
    if (bank_rsp_valid)
      response <= bank_rsp_data;
  end

  wire [9:0]  response_local  = response[77:68];
  wire [1:0]  response_op     = response[67:66];
  wire [1:0]  response_result = response[65:64];
  wire [31:0] response_lpa    = response[63:32];
  wire [31:0] response_ppa    = response[31:0];
  wire        lookup_answer   = response_valid && (response_op == OP_LOOKUP);
  wire        cas_answer      = response_valid && (response_op == OP_CAS);

  assign reserve_answer = response_valid && (response_op == OP_RESERVE);
  assign answer_run     = response_local[1:0];

  // Lookup pass
  wire        lookup_valid;
  wire        lookup_take;
  wire [7:0]  lookup_page;
  wire [31:0] lookup_lpa;
  wire        retry_valid;
  wire        retry_take;
  wire [7:0]  retry_page;
  wire [31:0] retry_lpa;
  wire        defer_valid;
  wire        defer_take;
  wire [31:0] defer_lpa;
  wire [31:0] defer_ppa;
  wire        alloc_valid;
  wire        alloc_ready;
  wire [7:0]  alloc_page0;
  wire [31:0] alloc_lpa0;
  wire        alloc_two;
  wire [7:0]  alloc_page1;
  wire [31:0] alloc_lpa1;
  wire [4:0]  invalid_retired;
  wire        stale_retired;

  ginan_lane_scan u_scan (
    .clk             (clk),
    .rst             (lane_reset),
    .hand_valid      (hand_valid),
    .hand_ready      (hand_ready),
    .hand_slot       (hand_slot),
    .hand_block      (hand_block),
    .hand_window     (hand_window),
    .load_read       (load_read),
    .load_addr       (load_addr),
    .load_grant      (load_grant),
    .bitmap_rdata    (bitmap_rdata),
    .read_valid      (read_valid),
    .read_page       (read_page),
    .rm_rdata        (rm_rdata),
    .scan_floor      (scan_floor),
    .lookup_valid    (lookup_valid),
    .lookup_take     (lookup_take),
    .lookup_page     (lookup_page),
    .lookup_lpa      (lookup_lpa),
    .retry_valid     (retry_valid),
    .retry_take      (retry_take),
    .retry_page      (retry_page),
    .retry_lpa       (retry_lpa),
    .response_valid  (lookup_answer),
    .response_result (response_result),
    .response_page   (response_local[7:0]),
    .response_lpa    (response_lpa),
    .response_ppa    (response_ppa),
    .defer_valid     (defer_valid),
    .defer_take      (defer_take),
    .defer_lpa       (defer_lpa),
    .defer_ppa       (defer_ppa),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_page0     (alloc_page0),
    .alloc_lpa0      (alloc_lpa0),
    .alloc_two       (alloc_two),
    .alloc_page1     (alloc_page1),
    .alloc_lpa1      (alloc_lpa1),
    .scan_slot       (scan_slot),
    .scan_block      (scan_block),
    .scan_window     (scan_window),
    .invalid_retired (invalid_retired),
    .stale_retired   (stale_retired),
    .pass_end        (pass_end)
  );

  // Copy tracker
  wire        cas_valid;
  wire        cas_take;
  wire [4:0]  cas_tag;
  wire        cas_page;
  wire [31:0] cas_lpa;
  wire [31:0] cas_victim;
  wire [31:0] cas_destination;
  wire        push_valid;
  wire        push_take;
  wire [1:0]  push_kind;
  wire [31:0] push_lpa;
  wire [31:0] push_ppa;

  ginan_lane_tracker u_tracker (
    .clk             (clk),
    .rst             (lane_reset),
    .lane_number     (lane_number),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_slot      (scan_slot),
    .alloc_block     (scan_block),
    .alloc_window    (scan_window),
    .alloc_page0     (alloc_page0),
    .alloc_lpa0      (alloc_lpa0),
    .alloc_two       (alloc_two),
    .alloc_page1     (alloc_page1),
    .alloc_lpa1      (alloc_lpa1),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmp_valid       (cmp_valid),
    .cmp_slot        (cmp_slot),
    .cmp_ppa         (cmp_ppa),
    .number_slot     (number_slot),
    .number_block    (number_block),
    .cas_valid       (cas_valid),
    .cas_take        (cas_take),
    .cas_tag         (cas_tag),
    .cas_page        (cas_page),
    .cas_lpa         (cas_lpa),
    .cas_victim      (cas_victim),
    .cas_destination (cas_destination),
    .result_valid    (cas_answer),
    .result_tag      (response_local[5:1]),
    .result_page     (response_local[0]),
    .result_code     (response_result),
    .push_valid      (push_valid),
    .push_take       (push_take),
    .push_kind       (push_kind),
    .push_lpa        (push_lpa),
    .push_ppa        (push_ppa),
    .query_slot      (query_slot),
    .query_in_use    (query_in_use)
  );

  // Bank request arbitration
  wire [3:0] request;
  wire [3:0] grant;
  wire       request_load = init_done && (!bank_req_valid || bank_req_ready) && (request != 4'd0);

  assign request = {reserve_valid, lookup_valid, retry_valid, cas_valid};

  ginan_round_robin #(
    .N (4)
  ) u_request_arbiter (
    .clk     (clk),
    .rst     (lane_reset),
    .request (request),
    .advance (request_load),
    .grant   (grant)
  );

  assign cas_take     = request_load && grant[0];
  assign retry_take   = request_load && grant[1];
  assign lookup_take  = request_load && grant[2];
  assign reserve_take = request_load && grant[3];

  wire [111:0] cas_record     = {OP_CAS, cas_lpa, cas_victim, cas_destination, lane_number, 2'b01, 2'b00, cas_tag, cas_page};
  wire [111:0] retry_record   = {OP_LOOKUP, retry_lpa, 32'd0, 32'd0, lane_number, 2'b00, retry_page};
  wire [111:0] lookup_record  = {OP_LOOKUP, lookup_lpa, 32'd0, 32'd0, lane_number, 2'b00, lookup_page};
  wire [111:0] reserve_record = {OP_RESERVE, reserve_lpa, generation, 32'd0, lane_number, 8'd0, reserve_run};

  always @(posedge clk) begin
    if (lane_reset)
      bank_req_valid <= 1'b0;
    else if (request_load)
      bank_req_valid <= 1'b1;
    else if (bank_req_ready)
      bank_req_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (request_load)
      bank_req_data <= ({112{grant[0]}} & cas_record)
                     | ({112{grant[1]}} & retry_record)
                     | ({112{grant[2]}} & lookup_record)
                     | ({112{grant[3]}} & reserve_record);
  end

  // Deferred-queue push, tracker first
  wire dq_load = !dq_valid && (push_valid || defer_valid);

  assign push_take  = dq_load && push_valid;
  assign defer_take = dq_load && !push_valid;

  // Tell the fill when the lookup pass waits for the queue
  assign defer_waiting = defer_valid && !defer_take;

  always @(posedge clk) begin
    if (lane_reset)
      dq_valid <= 1'b0;
    else if (dq_load)
      dq_valid <= 1'b1;
    else if (dq_ready)
      dq_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (dq_load) begin
      dq_kind <= push_valid ? push_kind : 2'd0;
      dq_lpa  <= push_valid ? push_lpa : defer_lpa;
      dq_ppa  <= push_valid ? push_ppa : defer_ppa;
    end
  end

  // Counters
  // These registers drive the slice pins directly, so their names mark them
  // for placement at the pin.
  reg  [4:0] retire_count_port_q;
  reg        swap_event_port_q;
  reg        cancel_event_port_q;
  reg        defer_event_port_q;

  wire swapped   = cas_answer && (response_result == RESULT_HIT);
  wire cancelled = cas_answer && (response_result == RESULT_CANCEL);
  wire deferred  = (lookup_answer && (response_result == RESULT_MISS))
                   || (cas_answer && (response_result != RESULT_HIT) && (response_result != RESULT_CANCEL));

  always @(posedge clk) begin
    if (lane_reset) begin
      retire_count_port_q <= 5'd0;
      swap_event_port_q   <= 1'b0;
      cancel_event_port_q <= 1'b0;
      defer_event_port_q  <= 1'b0;
    end else begin
      retire_count_port_q <= invalid_retired + {4'd0, stale_retired} + {4'd0, dq_valid && dq_ready} + {4'd0, swapped};
      swap_event_port_q   <= swapped;
      cancel_event_port_q <= cancelled;
      defer_event_port_q  <= deferred;
    end
  end

  assign retire_count = retire_count_port_q;
  assign swap_event   = swap_event_port_q;
  assign cancel_event = cancel_event_port_q;
  assign defer_event  = defer_event_port_q;

endmodule
