// Relocation slice

module ginan_slice (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  // Chains are stitched in the layout, so the RTL leaves the chain inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2:0]   scan_out,
  input  wire [3:0]   slice_id,

  input  wire         init_done,

  // Fill beats
  input  wire         bitmap_write,
  input  wire [5:0]   bitmap_address,
  input  wire         revmap_valid,
  input  wire [255:0] beat_data,
  output wire         revmap_free,

  // Block assignment and block done
  input  wire         block_valid,
  input  wire [27:0]  block_data,
  output wire         block_credit,
  output wire         done_valid,
  output wire [3:0]   done_slot,
  output wire [1:0]   done_victim,

  // Window and map-line requests
  output wire         window_valid,
  output wire [23:0]  window_data,
  input  wire         window_credit,
  output wire         line_valid,
  output wire [68:0]  line_data,
  input  wire         line_credit,
  input  wire         line_done,

  // Lane requests and responses
  output wire         request_valid,
  output wire [111:0] request_data,
  input  wire         request_credit,
  input  wire         response_valid,
  input  wire [81:0]  response_data,

  // Copy commands and completions
  output wire         command_valid,
  output wire [95:0]  command_data,
  input  wire         command_credit,
  input  wire         completion_valid,
  input  wire [3:0]   completion_slot,
  input  wire [31:0]  completion_ppa,

  // Deferred pages and counters
  output wire         deferred_valid,
  output wire [65:0]  deferred_data,
  input  wire         deferred_credit,
  output wire [4:0]   retire_count,
  output wire         swap_event,
  output wire         cancel_event,
  output wire         defer_event,

  // Bank requests and responses, the even bank in the low part
  input  wire [1:0]   bank_request_valid,
  input  wire [223:0] bank_request_data,
  output wire [1:0]   bank_request_credit,
  output wire [1:0]   bank_response_valid,
  output wire [163:0] bank_response_data,
  input  wire [1:0]   bank_response_credit,

  // Host updates
  input  wire [1:0]   host_valid,
  input  wire [7:0]   host_index,
  input  wire [23:0]  host_tag,
  input  wire [31:0]  host_ppa,
  output wire [1:0]   host_slot_ok,

  // Bank status and error injection
  output wire [1:0]   bank_init_done,
  output wire [1:0]   corrected_event,
  output wire [1:0]   uncorrectable_event,
  output wire [1:0]   inject_done,
  input  wire         inject_arm,
  input  wire [4:0]   inject_bank,
  input  wire [7:0]   inject_index,
  input  wire [63:0]  inject_mask
);

  assign scan_out = 3'd0;

  // Register the reset at the pin and use only the copy
  wire slice_reset;

  ginan_port_register #(
    .WIDTH (1)
  ) u_reset_port (
    .clk (clk),
    .d   (rst),
    .q   (slice_reset)
  );

  // Register the identity too, although the top ties it, so that the bank
  // number compares start from a flop like every other input.
  wire [3:0] slice_number;

  ginan_port_register #(
    .WIDTH (4)
  ) u_identity_port (
    .clk (clk),
    .d   (slice_id),
    .q   (slice_number)
  );

  // Register the inputs without a handshake
  wire         lane_init_done;
  wire         bitmap_write_q;
  wire [5:0]   bitmap_address_q;
  wire         revmap_valid_q;
  wire [255:0] beat_data_q;
  wire         line_done_q;
  wire         response_valid_q;
  wire [81:0]  response_data_q;
  wire         completion_valid_q;
  wire [3:0]   completion_slot_q;
  wire [31:0]  completion_ppa_q;
  wire [1:0]   host_valid_q;
  wire [7:0]   host_index_q;
  wire [23:0]  host_tag_q;
  wire [31:0]  host_ppa_q;
  wire         inject_arm_q;
  wire [4:0]   inject_bank_q;
  wire [7:0]   inject_index_q;
  wire [63:0]  inject_mask_q;

  ginan_port_register #(
    .WIDTH (1 + 1 + 6 + 1 + 256 + 1)
  ) u_fill_port (
    .clk (clk),
    .d   ({init_done, bitmap_write, bitmap_address, revmap_valid, beat_data, line_done}),
    .q   ({lane_init_done, bitmap_write_q, bitmap_address_q, revmap_valid_q, beat_data_q, line_done_q})
  );

  ginan_port_register #(
    .WIDTH (1 + 82 + 1 + 4 + 32)
  ) u_lane_port (
    .clk (clk),
    .d   ({response_valid, response_data, completion_valid, completion_slot, completion_ppa}),
    .q   ({response_valid_q, response_data_q, completion_valid_q, completion_slot_q, completion_ppa_q})
  );

  ginan_port_register #(
    .WIDTH (2 + 8 + 24 + 32)
  ) u_host_port (
    .clk (clk),
    .d   ({host_valid, host_index, host_tag, host_ppa}),
    .q   ({host_valid_q, host_index_q, host_tag_q, host_ppa_q})
  );

  ginan_port_register #(
    .WIDTH (1 + 5 + 8 + 64)
  ) u_inject_port (
    .clk (clk),
    .d   ({inject_arm, inject_bank, inject_index, inject_mask}),
    .q   ({inject_arm_q, inject_bank_q, inject_index_q, inject_mask_q})
  );

  // Block assignment
  wire        blk_valid;
  wire        blk_ready;
  wire [27:0] blk_data;

  ginan_link_receive #(
    .WIDTH          (28),
    .DEPTH          (1),
    .INPUT_REGISTER (1)
  ) u_block_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (block_valid),
    .in_data   (block_data),
    .credit    (block_credit),
    .out_valid (blk_valid),
    .out_ready (blk_ready),
    .out_data  (blk_data)
  );

  // Relocation lane
  wire         lane_done_valid;
  wire [3:0]   lane_done_slot;
  wire [1:0]   lane_done_victim;
  wire         win_valid;
  wire         win_ready;
  wire [21:0]  win_block;
  wire [1:0]   win_index;
  wire         rm_ready;
  wire         rm_free;
  wire         ml_valid;
  wire         ml_ready;
  wire [28:0]  ml_line;
  wire [7:0]   ml_mask;
  wire [31:0]  ml_generation;
  wire         lane_req_valid;
  wire         lane_req_ready;
  wire [111:0] lane_req_data;
  wire         cmd_valid;
  wire         cmd_ready;
  wire [95:0]  cmd_data;
  wire         dq_valid;
  wire         dq_ready;
  wire [1:0]   dq_kind;
  wire [31:0]  dq_lpa;
  wire [31:0]  dq_ppa;
  wire         dq_idle;
  wire         dq_in_flight = !dq_idle;

  ginan_lane u_lane (
    .clk            (clk),
    .rst            (slice_reset),
    .scan_en        (scan_en),
    .init_done      (lane_init_done),
    .lane_number    (slice_number),
    .bm_wr_valid    (bitmap_write_q),
    .bm_wr_addr     (bitmap_address_q),
    .bm_wr_data     (beat_data_q),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_slot       (blk_data[27:24]),
    .blk_number     (blk_data[23:2]),
    .blk_victim     (blk_data[1:0]),
    .done_valid     (lane_done_valid),
    .done_slot      (lane_done_slot),
    .done_victim    (lane_done_victim),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_block      (win_block),
    .win_index      (win_index),
    .rm_valid       (revmap_valid_q),
    .rm_ready       (rm_ready),
    .rm_free        (rm_free),
    .rm_data        (beat_data_q),
    .ml_valid       (ml_valid),
    .ml_ready       (ml_ready),
    .ml_line        (ml_line),
    .ml_mask        (ml_mask),
    .ml_generation  (ml_generation),
    .ml_done        (line_done_q),
    .bank_req_valid (lane_req_valid),
    .bank_req_ready (lane_req_ready),
    .bank_req_data  (lane_req_data),
    .bank_rsp_valid (response_valid_q),
    .bank_rsp_data  (response_data_q),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmp_valid      (completion_valid_q),
    .cmp_slot       (completion_slot_q),
    .cmp_ppa        (completion_ppa_q),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_kind        (dq_kind),
    .dq_lpa         (dq_lpa),
    .dq_ppa         (dq_ppa),
    .dq_in_flight   (dq_in_flight),
    .retire_count   (retire_count),
    .swap_event     (swap_event),
    .cancel_event   (cancel_event),
    .defer_event    (defer_event)
  );

  // Register the lane's plain outputs
  ginan_port_register #(
    .WIDTH (1 + 1 + 4 + 2)
  ) u_done_port (
    .clk (clk),
    .d   ({rm_free, lane_done_valid, lane_done_slot, lane_done_victim}),
    .q   ({revmap_free, done_valid, done_slot, done_victim})
  );

  // Lane links to the top
  ginan_link_send #(
    .WIDTH          (24),
    .CREDITS        (1),
    .INPUT_REGISTER (1)
  ) u_window_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (win_valid),
    .in_ready  (win_ready),
    .in_data   ({win_block, win_index}),
    .out_valid (window_valid),
    .out_data  (window_data),
    .credit    (window_credit),
    .idle      ()
  );

  ginan_link_send #(
    .WIDTH          (69),
    .CREDITS        (1),
    .INPUT_REGISTER (1)
  ) u_line_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (ml_valid),
    .in_ready  (ml_ready),
    .in_data   ({ml_mask, ml_line, ml_generation}),
    .out_valid (line_valid),
    .out_data  (line_data),
    .credit    (line_credit),
    .idle      ()
  );

  // Five credits cover the round trip, so requests can leave every cycle
  ginan_link_send #(
    .WIDTH          (112),
    .CREDITS        (4),
    .INPUT_REGISTER (1)
  ) u_request_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (lane_req_valid),
    .in_ready  (lane_req_ready),
    .in_data   (lane_req_data),
    .out_valid (request_valid),
    .out_data  (request_data),
    .credit    (request_credit),
    .idle      ()
  );

  ginan_link_send #(
    .WIDTH          (96),
    .CREDITS        (1),
    .INPUT_REGISTER (1)
  ) u_command_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   (cmd_data),
    .out_valid (command_valid),
    .out_data  (command_data),
    .credit    (command_credit),
    .idle      ()
  );

  // A block is held until its deferred pages reach the queue, through the idle flag
  ginan_link_send #(
    .WIDTH          (66),
    .CREDITS        (1),
    .INPUT_REGISTER (1)
  ) u_deferred_link (
    .clk       (clk),
    .rst       (slice_reset),
    .in_valid  (dq_valid),
    .in_ready  (dq_ready),
    .in_data   ({dq_kind, dq_lpa, dq_ppa}),
    .out_valid (deferred_valid),
    .out_data  (deferred_data),
    .credit    (deferred_credit),
    .idle      (dq_idle)
  );

  // Map banks 2 * slice_id and 2 * slice_id + 1
  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_bank
      wire         req_valid;
      wire         req_ready;
      wire [111:0] req_data;
      wire         resp_valid;
      wire         resp_ready;
      wire [13:0]  resp_id;
      wire [1:0]   resp_op;
      wire [1:0]   resp_result;
      wire [31:0]  resp_lpa;
      wire [31:0]  resp_ppa;
      wire         init_flag;

      localparam [0:0] ODD = side;

      // Five credits cover the round trip, so requests can arrive every cycle
      ginan_link_receive #(
        .WIDTH          (112),
        .DEPTH          (3),
        .INPUT_REGISTER (1)
      ) u_request_link (
        .clk       (clk),
        .rst       (slice_reset),
        .in_valid  (bank_request_valid[side]),
        .in_data   (bank_request_data[side*112 +: 112]),
        .credit    (bank_request_credit[side]),
        .out_valid (req_valid),
        .out_ready (req_ready),
        .out_data  (req_data)
      );

      // A host update at stage A holds a lane or fill request in the link buffer
      ginan_map_bank u_map_bank (
        .clk                 (clk),
        .rst                 (slice_reset),
        .scan_en             (scan_en),
        .bank_number         ({slice_number, ODD}),
        .host_valid          (host_valid_q[side]),
        .host_index          (host_index_q),
        .host_tag            (host_tag_q),
        .host_ppa            (host_ppa_q),
        .host_slot_ok        (host_slot_ok[side]),
        .req_valid           (req_valid),
        .req_ready           (req_ready),
        .req_op              (req_data[111:110]),
        .req_index           (req_data[85:78]),
        .req_tag             (req_data[109:86]),
        .req_ppa_a           (req_data[77:46]),
        .req_ppa_b           (req_data[45:14]),
        .req_id              (req_data[13:0]),
        .resp_valid          (resp_valid),
        .resp_ready          (resp_ready),
        .resp_id             (resp_id),
        .resp_op             (resp_op),
        .resp_result         (resp_result),
        .resp_lpa            (resp_lpa),
        .resp_ppa            (resp_ppa),
        .corrected_event     (corrected_event[side]),
        .uncorrectable_event (uncorrectable_event[side]),
        .inject_arm          (inject_arm_q),
        .inject_bank         (inject_bank_q),
        .inject_index        (inject_index_q),
        .inject_mask         (inject_mask_q),
        .inject_done         (inject_done[side]),
        .init_done           (init_flag)
      );

      ginan_link_send #(
        .WIDTH          (82),
        .CREDITS        (3),
        .INPUT_REGISTER (1)
      ) u_response_link (
        .clk       (clk),
        .rst       (slice_reset),
        .in_valid  (resp_valid),
        .in_ready  (resp_ready),
        .in_data   ({resp_id, resp_op, resp_result, resp_lpa, resp_ppa}),
        .out_valid (bank_response_valid[side]),
        .out_data  (bank_response_data[side*82 +: 82]),
        .credit    (bank_response_credit[side]),
        .idle      ()
      );

      ginan_port_register #(
        .WIDTH (1)
      ) u_init_port (
        .clk (clk),
        .d   (init_flag),
        .q   (bank_init_done[side])
      );
    end
  endgenerate

  // Check that a reverse-map beat always finds room, because it has no ready
  // The check waits for a reset held over two clock edges, as the link checks
  // do, because the slice powers up at random before its first reset. Both
  // flags start clear in simulation and nothing reads them, so synthesis
  // drops them.
  reg reset_before = 1'b0;
  reg reset_seen   = 1'b0;

  always @(posedge clk) begin
    reset_before <= slice_reset;
    if (slice_reset && reset_before)
      reset_seen <= 1'b1;
    if (!slice_reset && reset_seen)
      assert (!revmap_valid_q || rm_ready);
  end

endmodule
