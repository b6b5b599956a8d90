// Ginan-GC top level

module ginan_gc #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  input  wire         axi_rvalid,
  output wire         axi_rready,

  input  wire         hup_valid,
  output wire         hup_ready,
  input  wire [63:0]  hup_data,

  input  wire [575:0] wbus_in,
  output wire [575:0] wbus_out,

  output wire         cpy_valid,
  output wire [95:0]  cpy_data,
  input  wire         cpy_credit,
  output wire         cpy_link_up,

  input  wire         cmp_valid,
  output wire         cmp_ready,
  input  wire [39:0]  cmp_data,

  input  wire         scan_en,
  // Chains are stitched in the layout, so the RTL leaves the chain inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]  scan_out
);

  localparam BANKS = 2 * LANES;

  wire rst;
  wire prst;

  // APB crossing
  wire        apb_request;
  wire [11:0] apb_request_address;
  wire        apb_request_write;
  wire [31:0] apb_request_data;
  wire        bridge_reset;
  wire        apb_acknowledge;
  wire [31:0] apb_response_data;
  wire        apb_response_error;
  wire        bridge_reset_seen;

  // Control and status
  reg         init_done;
  wire        run;
  wire [39:0] blocklist_base;
  wire [39:0] bitmap_base;
  wire [39:0] revmap_base;
  wire [39:0] maptable_base;
  wire [7:0]  credits;
  wire        victim_busy;
  wire        victim_done;
  wire [9:0]  victim_superblock;
  wire        axi_error;

  // Heap
  wire        ins_valid;
  wire        ins_ready;
  wire [63:0] ins_entry;
  wire        ins_full;
  wire        ext_valid;
  wire        ext_ready;
  wire [63:0] ext_entry;
  wire [10:0] heap_count;
  wire        heap_empty;
  wire        heap_full;

  // Deferred queue
  wire        defq_pop;
  wire [4:0]  defq_count;
  wire        defq_empty;
  wire [1:0]  defq_kind;
  wire [31:0] defq_lpa;
  wire [31:0] defq_ppa;

  // Fill engine to lanes
  wire [LANES-1:0]     bm_wr_valid;
  wire [LANES*6-1:0]   bm_wr_addr;
  wire [LANES*256-1:0] bm_wr_data;
  wire [LANES-1:0]     blk_valid;
  wire [LANES-1:0]     blk_ready;
  wire [LANES*4-1:0]   blk_slot;
  wire [LANES*22-1:0]  blk_number;
  wire [LANES*2-1:0]   blk_victim;
  wire [LANES-1:0]     done_valid;
  wire [LANES*4-1:0]   done_slot;
  wire [LANES*2-1:0]   done_victim;
  wire [LANES-1:0]     win_valid;
  wire [LANES-1:0]     win_ready;
  wire [LANES*22-1:0]  win_block;
  wire [LANES*2-1:0]   win_index;
  wire [LANES-1:0]     rm_valid;
  wire [LANES-1:0]     rm_ready;
  wire [LANES-1:0]     rm_free;
  wire [LANES*256-1:0] rm_data;
  wire [LANES-1:0]     ml_valid;
  wire [LANES-1:0]     ml_ready;
  wire [LANES*29-1:0]  ml_line;
  wire [LANES*8-1:0]   ml_mask;
  wire [LANES*32-1:0]  ml_generation;
  wire [LANES-1:0]     ml_done;

  // Fill sources into the crossbar
  wire [7:0]       fill_valid;
  wire [7:0]       fill_ready;
  wire [8*112-1:0] fill_request;

  // Lanes to the crossbar, copy issue, router and queue
  wire [LANES-1:0]     lane_req_valid;
  wire [LANES-1:0]     lane_req_ready;
  wire [LANES*112-1:0] lane_req_data;
  wire [LANES-1:0]     lane_resp_valid;
  wire [LANES*82-1:0]  lane_resp_data;
  wire [LANES-1:0]     cmd_valid;
  wire [LANES-1:0]     cmd_ready;
  wire [LANES*96-1:0]  cmd_data;
  wire [LANES-1:0]     lane_cmp_valid;
  wire [3:0]           lane_cmp_slot;
  wire [31:0]          lane_cmp_ppa;
  wire [LANES-1:0]     dq_valid;
  wire [LANES-1:0]     dq_ready;
  wire [LANES*2-1:0]   dq_kind;
  wire [LANES*32-1:0]  dq_lpa;
  wire [LANES*32-1:0]  dq_ppa;
  wire [LANES*5-1:0]   retire_count;
  wire [LANES-1:0]     swap_event;
  wire [LANES-1:0]     cancel_event;
  wire [LANES-1:0]     defer_event;

  // Crossbar to banks
  wire [BANKS-1:0]    bank_req_valid;
  wire [BANKS-1:0]    bank_req_ready;
  wire [BANKS*2-1:0]  bank_req_op;
  wire [BANKS*8-1:0]  bank_req_index;
  wire [BANKS*24-1:0] bank_req_tag;
  wire [BANKS*32-1:0] bank_req_ppa_a;
  wire [BANKS*32-1:0] bank_req_ppa_b;
  wire [BANKS*14-1:0] bank_req_id;
  wire [BANKS-1:0]    bank_resp_valid;
  wire [BANKS-1:0]    bank_resp_ready;
  wire [BANKS*14-1:0] bank_resp_id;
  wire [BANKS*2-1:0]  bank_resp_op;
  wire [BANKS*2-1:0]  bank_resp_result;
  wire [BANKS*32-1:0] bank_resp_lpa;
  wire [BANKS*32-1:0] bank_resp_ppa;

  // Host ingress to banks
  wire [BANKS-1:0] host_valid;
  wire [7:0]       host_index;
  wire [23:0]      host_tag;
  wire [31:0]      host_ppa;
  wire [BANKS-1:0] host_slot_ok;

  // Bank status and error injection
  wire [BANKS-1:0] bank_init_done;
  wire [BANKS-1:0] corrected_event;
  wire [BANKS-1:0] uncorrectable_event;
  wire [BANKS-1:0] inject_done;
  wire             inject_arm;
  wire [4:0]       inject_bank;
  wire [7:0]       inject_index;
  wire [63:0]      inject_mask;

  assign scan_out = 32'd0;

  // Reset synchronizers
  ginan_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  ginan_reset_sync u_apb_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (prst)
  );

  // Global map-cache init done
  always @(posedge clk) begin
    if (rst)
      init_done <= 1'b0;
    else
      init_done <= &bank_init_done;
  end

  // APB bridge and register file
  ginan_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .prst              (prst),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (apb_request),
    .request_address   (apb_request_address),
    .request_write     (apb_request_write),
    .request_data      (apb_request_data),
    .bridge_reset      (bridge_reset),
    .acknowledge       (apb_acknowledge),
    .response_data     (apb_response_data),
    .response_error    (apb_response_error),
    .core_reset        (rst),
    .bridge_reset_seen (bridge_reset_seen)
  );

  ginan_register_file #(
    .LANES (LANES),
    .BANKS (BANKS)
  ) u_register_file (
    .clk                 (clk),
    .rst                 (rst),
    .apb_request         (apb_request),
    .apb_address         (apb_request_address),
    .apb_write           (apb_request_write),
    .apb_write_data      (apb_request_data),
    .bridge_reset        (bridge_reset),
    .apb_acknowledge     (apb_acknowledge),
    .apb_read_data       (apb_response_data),
    .apb_error           (apb_response_error),
    .bridge_reset_seen   (bridge_reset_seen),
    .init_done           (init_done),
    .run                 (run),
    .blocklist_base      (blocklist_base),
    .bitmap_base         (bitmap_base),
    .revmap_base         (revmap_base),
    .maptable_base       (maptable_base),
    .ins_valid           (ins_valid),
    .ins_ready           (ins_ready),
    .ins_entry           (ins_entry),
    .ins_full            (ins_full),
    .heap_count          (heap_count),
    .heap_empty          (heap_empty),
    .heap_full           (heap_full),
    .victim_busy         (victim_busy),
    .victim_done         (victim_done),
    .axi_error           (axi_error),
    .credits             (credits),
    .retire_count        (retire_count),
    .swap_event          (swap_event),
    .cancel_event        (cancel_event),
    .defer_event         (defer_event),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .inject_done         (inject_done),
    .inject_arm          (inject_arm),
    .inject_bank         (inject_bank),
    .inject_index        (inject_index),
    .inject_mask         (inject_mask),
    .defq_count          (defq_count),
    .defq_empty          (defq_empty),
    .defq_kind           (defq_kind),
    .defq_lpa            (defq_lpa),
    .defq_ppa            (defq_ppa),
    .defq_pop            (defq_pop)
  );

  ginan_deferred_queue #(
    .LANES (LANES)
  ) u_deferred_queue (
    .clk               (clk),
    .rst               (rst),
    .dq_valid          (dq_valid),
    .dq_ready          (dq_ready),
    .dq_kind           (dq_kind),
    .dq_lpa            (dq_lpa),
    .dq_ppa            (dq_ppa),
    .victim_done       (victim_done),
    .victim_superblock (victim_superblock),
    .pop               (defq_pop),
    .count             (defq_count),
    .empty             (defq_empty),
    .full              (),
    .head_kind         (defq_kind),
    .head_lpa          (defq_lpa),
    .head_ppa          (defq_ppa)
  );

  // Victim selection and fills
  ginan_victim_selector u_victim_selector (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ins_valid (ins_valid),
    .ins_ready (ins_ready),
    .ins_entry (ins_entry),
    .ins_full  (ins_full),
    .ext_valid (ext_valid),
    .ext_ready (ext_ready),
    .ext_entry (ext_entry),
    .ext_done  (),
    .count     (heap_count),
    .empty     (heap_empty),
    .full      (heap_full)
  );

  ginan_fill_engine #(
    .LANES (LANES)
  ) u_fill_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .run               (run),
    .blocklist_base    (blocklist_base),
    .bitmap_base       (bitmap_base),
    .revmap_base       (revmap_base),
    .maptable_base     (maptable_base),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .ext_valid         (ext_valid),
    .ext_ready         (ext_ready),
    .ext_entry         (ext_entry),
    .heap_empty        (heap_empty),
    .victim_done       (victim_done),
    .victim_superblock (victim_superblock),
    .axi_error         (axi_error),
    .busy              (victim_busy),
    .bm_wr_valid       (bm_wr_valid),
    .bm_wr_addr        (bm_wr_addr),
    .bm_wr_data        (bm_wr_data),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_slot          (blk_slot),
    .blk_number        (blk_number),
    .blk_victim        (blk_victim),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_victim       (done_victim),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_block         (win_block),
    .win_index         (win_index),
    .rm_valid          (rm_valid),
    .rm_ready          (rm_ready),
    .rm_free           (rm_free),
    .rm_data           (rm_data),
    .ml_valid          (ml_valid),
    .ml_ready          (ml_ready),
    .ml_line           (ml_line),
    .ml_mask           (ml_mask),
    .ml_generation     (ml_generation),
    .ml_done           (ml_done),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_request      (fill_request)
  );

  // Relocation slices
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_slice
      localparam [3:0] SLICE_ID = lane;

      wire         block_valid;
      wire [27:0]  block_data;
      wire         block_credit;
      wire         window_valid;
      wire [23:0]  window_data;
      wire         window_credit;
      wire         line_valid;
      wire [68:0]  line_data;
      wire         line_credit;
      wire         request_valid;
      wire [111:0] request_data;
      wire         request_credit;
      wire         command_valid;
      wire [95:0]  command_data;
      wire         command_credit;
      wire         deferred_valid;
      wire [65:0]  deferred_data;
      wire         deferred_credit;
      wire [1:0]   bank_request_valid;
      wire [223:0] bank_request_data;
      wire [1:0]   bank_request_credit;
      wire [1:0]   bank_response_valid;
      wire [163:0] bank_response_data;
      wire [1:0]   bank_response_credit;

      // Block assignment
      ginan_link_send #(
        .WIDTH          (28),
        .CREDITS        (1),
        .INPUT_REGISTER (0)
      ) u_block_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (blk_valid[lane]),
        .in_ready  (blk_ready[lane]),
        .in_data   ({blk_slot[lane*4 +: 4], blk_number[lane*22 +: 22], blk_victim[lane*2 +: 2]}),
        .out_valid (block_valid),
        .out_data  (block_data),
        .credit    (block_credit),
        .idle      ()
      );

      // Window and map-line requests
      ginan_link_receive #(
        .WIDTH          (24),
        .DEPTH          (1),
        .INPUT_REGISTER (0)
      ) u_window_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (window_valid),
        .in_data   (window_data),
        .credit    (window_credit),
        .out_valid (win_valid[lane]),
        .out_ready (win_ready[lane]),
        .out_data  ({win_block[lane*22 +: 22], win_index[lane*2 +: 2]})
      );

      ginan_link_receive #(
        .WIDTH          (69),
        .DEPTH          (1),
        .INPUT_REGISTER (0)
      ) u_line_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (line_valid),
        .in_data   (line_data),
        .credit    (line_credit),
        .out_valid (ml_valid[lane]),
        .out_ready (ml_ready[lane]),
        .out_data  ({ml_mask[lane*8 +: 8], ml_line[lane*29 +: 29], ml_generation[lane*32 +: 32]})
      );

      // Lane requests, four deep, which covers 80% of the credit round trip
      ginan_link_receive #(
        .WIDTH          (112),
        .DEPTH          (4),
        .INPUT_REGISTER (0)
      ) u_request_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (request_valid),
        .in_data   (request_data),
        .credit    (request_credit),
        .out_valid (lane_req_valid[lane]),
        .out_ready (lane_req_ready[lane]),
        .out_data  (lane_req_data[lane*112 +: 112])
      );

      // Copy commands and deferred pages
      ginan_link_receive #(
        .WIDTH          (96),
        .DEPTH          (1),
        .INPUT_REGISTER (0)
      ) u_command_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (command_valid),
        .in_data   (command_data),
        .credit    (command_credit),
        .out_valid (cmd_valid[lane]),
        .out_ready (cmd_ready[lane]),
        .out_data  (cmd_data[lane*96 +: 96])
      );

      ginan_link_receive #(
        .WIDTH          (66),
        .DEPTH          (1),
        .INPUT_REGISTER (0)
      ) u_deferred_link (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (deferred_valid),
        .in_data   (deferred_data),
        .credit    (deferred_credit),
        .out_valid (dq_valid[lane]),
        .out_ready (dq_ready[lane]),
        .out_data  ({dq_kind[lane*2 +: 2], dq_lpa[lane*32 +: 32], dq_ppa[lane*32 +: 32]})
      );

      // Bank requests and responses, three deep for a bank's share of the traffic
      genvar side;
      for (side = 0; side < 2; side = side + 1) begin : g_bank
        localparam BANK = 2 * lane + side;

        ginan_link_send #(
          .WIDTH          (112),
          .CREDITS        (3),
          .OUTPUT_REGISTER (0),
          .INPUT_REGISTER (0)
        ) u_request_link (
          .clk       (clk),
          .rst       (rst),
          .in_valid  (bank_req_valid[BANK]),
          .in_ready  (bank_req_ready[BANK]),
          .in_data   ({bank_req_op[BANK*2 +: 2], bank_req_tag[BANK*24 +: 24], bank_req_index[BANK*8 +: 8],
                       bank_req_ppa_a[BANK*32 +: 32], bank_req_ppa_b[BANK*32 +: 32], bank_req_id[BANK*14 +: 14]}),
          .out_valid (bank_request_valid[side]),
          .out_data  (bank_request_data[side*112 +: 112]),
          .credit    (bank_request_credit[side]),
          .idle      ()
        );

        ginan_link_receive #(
          .WIDTH          (82),
          .DEPTH          (3),
          .INPUT_REGISTER (0)
        ) u_response_link (
          .clk       (clk),
          .rst       (rst),
          .in_valid  (bank_response_valid[side]),
          .in_data   (bank_response_data[side*82 +: 82]),
          .credit    (bank_response_credit[side]),
          .out_valid (bank_resp_valid[BANK]),
          .out_ready (bank_resp_ready[BANK]),
          .out_data  ({bank_resp_id[BANK*14 +: 14], bank_resp_op[BANK*2 +: 2], bank_resp_result[BANK*2 +: 2],
                       bank_resp_lpa[BANK*32 +: 32], bank_resp_ppa[BANK*32 +: 32]})
        );
      end

      ginan_slice u_slice (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .scan_in              (3'd0),
        .scan_out             (),
        .slice_id             (SLICE_ID),
        .init_done            (init_done),
        .bitmap_write         (bm_wr_valid[lane]),
        .bitmap_address       (bm_wr_addr[lane*6 +: 6]),
        .revmap_valid         (rm_valid[lane]),
        .beat_data            (rm_data[lane*256 +: 256]),
        .revmap_free          (rm_free[lane]),
        .block_valid          (block_valid),
        .block_data           (block_data),
        .block_credit         (block_credit),
        .done_valid           (done_valid[lane]),
        .done_slot            (done_slot[lane*4 +: 4]),
        .done_victim          (done_victim[lane*2 +: 2]),
        .window_valid         (window_valid),
        .window_data          (window_data),
        .window_credit        (window_credit),
        .line_valid           (line_valid),
        .line_data            (line_data),
        .line_credit          (line_credit),
        .line_done            (ml_done[lane]),
        .request_valid        (request_valid),
        .request_data         (request_data),
        .request_credit       (request_credit),
        .response_valid       (lane_resp_valid[lane]),
        .response_data        (lane_resp_data[lane*82 +: 82]),
        .command_valid        (command_valid),
        .command_data         (command_data),
        .command_credit       (command_credit),
        .completion_valid     (lane_cmp_valid[lane]),
        .completion_slot      (lane_cmp_slot),
        .completion_ppa       (lane_cmp_ppa),
        .deferred_valid       (deferred_valid),
        .deferred_data        (deferred_data),
        .deferred_credit      (deferred_credit),
        .retire_count         (retire_count[lane*5 +: 5]),
        .swap_event           (swap_event[lane]),
        .cancel_event         (cancel_event[lane]),
        .defer_event          (defer_event[lane]),
        .bank_request_valid   (bank_request_valid),
        .bank_request_data    (bank_request_data),
        .bank_request_credit  (bank_request_credit),
        .bank_response_valid  (bank_response_valid),
        .bank_response_data   (bank_response_data),
        .bank_response_credit (bank_response_credit),
        .host_valid           (host_valid[lane*2 +: 2]),
        .host_index           (host_index),
        .host_tag             (host_tag),
        .host_ppa             (host_ppa),
        .host_slot_ok         (host_slot_ok[lane*2 +: 2]),
        .bank_init_done       (bank_init_done[lane*2 +: 2]),
        .corrected_event      (corrected_event[lane*2 +: 2]),
        .uncorrectable_event  (uncorrectable_event[lane*2 +: 2]),
        .inject_done          (inject_done[lane*2 +: 2]),
        .inject_arm           (inject_arm),
        .inject_bank          (inject_bank),
        .inject_index         (inject_index),
        .inject_mask          (inject_mask)
      );
    end
  endgenerate

  // Every reverse-map beat has room in its lane, so the beats need no ready
  assign rm_ready = {LANES{1'b1}};

  // Lane-to-bank crossbar
  ginan_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (clk),
    .rst              (rst),
    .lane_req_valid   (lane_req_valid),
    .lane_req_ready   (lane_req_ready),
    .lane_req_data    (lane_req_data),
    .fill_req_valid   (fill_valid),
    .fill_req_ready   (fill_ready),
    .fill_req_data    (fill_request),
    .bank_req_valid   (bank_req_valid),
    .bank_req_ready   (bank_req_ready),
    .bank_req_op      (bank_req_op),
    .bank_req_index   (bank_req_index),
    .bank_req_tag     (bank_req_tag),
    .bank_req_ppa_a   (bank_req_ppa_a),
    .bank_req_ppa_b   (bank_req_ppa_b),
    .bank_req_id      (bank_req_id),
    .bank_resp_valid  (bank_resp_valid),
    .bank_resp_ready  (bank_resp_ready),
    .bank_resp_id     (bank_resp_id),
    .bank_resp_op     (bank_resp_op),
    .bank_resp_result (bank_resp_result),
    .bank_resp_lpa    (bank_resp_lpa),
    .bank_resp_ppa    (bank_resp_ppa),
    .lane_resp_valid  (lane_resp_valid),
    .lane_resp_data   (lane_resp_data)
  );

  // Host ingress
  ginan_host_ingress #(
    .LANES (LANES)
  ) u_host_ingress (
    .clk          (clk),
    .rst          (rst),
    .init_done    (init_done),
    .hup_valid    (hup_valid),
    .hup_ready    (hup_ready),
    .hup_data     (hup_data),
    .host_slot_ok (host_slot_ok),
    .host_valid   (host_valid),
    .host_index   (host_index),
    .host_tag     (host_tag),
    .host_ppa     (host_ppa)
  );

  // Copy issue and completions
  ginan_copy_issue #(
    .LANES (LANES)
  ) u_copy_issue (
    .clk         (clk),
    .rst         (rst),
    .init_done   (init_done),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cpy_valid   (cpy_valid),
    .cpy_data    (cpy_data),
    .cpy_credit  (cpy_credit),
    .cpy_link_up (cpy_link_up),
    .credits     (credits)
  );

  ginan_completion_router #(
    .LANES (LANES)
  ) u_completion_router (
    .clk            (clk),
    .rst            (rst),
    .init_done      (init_done),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .lane_cmp_valid (lane_cmp_valid),
    .lane_cmp_slot  (lane_cmp_slot),
    .lane_cmp_ppa   (lane_cmp_ppa),
    .drop_event     ()
  );

  // Pass-through bus
  ginan_pass_bus u_pass_bus (
    .clk      (clk),
    .wbus_in  (wbus_in),
    .wbus_out (wbus_out)
  );

endmodule
