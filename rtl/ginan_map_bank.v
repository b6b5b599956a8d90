// Map cache bank

module ginan_map_bank #(
  parameter BUFFER_DEPTH = 10
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [4:0]  bank_number,

  input  wire        host_valid,
  input  wire [7:0]  host_index,
  input  wire [23:0] host_tag,
  input  wire [31:0] host_ppa,
  output wire        host_slot_ok,

  input  wire        req_valid,
  output wire        req_ready,
  input  wire [1:0]  req_op,
  input  wire [7:0]  req_index,
  input  wire [23:0] req_tag,
  input  wire [31:0] req_ppa_a,
  input  wire [31:0] req_ppa_b,
  input  wire [13:0] req_id,

  output wire        resp_valid,
  input  wire        resp_ready,
  output wire [13:0] resp_id,
  output wire [1:0]  resp_op,
  output wire [1:0]  resp_result,
  output wire [31:0] resp_lpa,
  output wire [31:0] resp_ppa,

  output wire        corrected_event,
  output wire        uncorrectable_event,

  input  wire        inject_arm,
  input  wire [4:0]  inject_bank,
  input  wire [7:0]  inject_index,
  input  wire [63:0] inject_mask,
  output wire        inject_done,

  output reg         init_done
);

  localparam OP_LOOKUP  = 2'd0;
  localparam OP_CAS     = 2'd1;
  localparam OP_RESERVE = 2'd2;
  localparam OP_FILL    = 2'd3;

  localparam RESULT_HIT    = 2'd0;
  localparam RESULT_MISS   = 2'd1;
  localparam RESULT_WAIT   = 2'd2;
  localparam RESULT_CANCEL = 2'd3;

  // Host updates can still arrive for five cycles after host_slot_ok falls,
  // and the one at A needs a slot too, so lanes leave six slots to the host.
  // The five cycles are the hup_ready register and the four registers from
  // the handshake to A, the last of which is the slice's pin register.
  localparam HOST_RESERVE   = 6;
  localparam LANE_SLOTS     = BUFFER_DEPTH - HOST_RESERVE;
  localparam RESPONSE_DEPTH = 2;
  localparam RESPONSE_WIDTH = 82;
  localparam COUNT_BITS     = $clog2(BUFFER_DEPTH + 1);
  localparam RESPONSE_BITS  = $clog2(RESPONSE_DEPTH + 1);

  // Pipeline registers
  reg                  r_valid;
  reg                  r_host;
  reg                  r_respond;
  reg  [1:0]           r_op;
  reg  [7:0]           r_index;
  reg  [23:0]          r_tag;
  reg  [31:0]          r_ppa_a;
  reg  [31:0]          r_ppa_b;
  reg  [13:0]          r_id;

  reg                  d_valid;
  reg                  d_host;
  reg                  d_respond;
  reg  [1:0]           d_op;
  reg  [7:0]           d_index;
  reg  [23:0]          d_tag;
  reg  [31:0]          d_ppa_a;
  reg  [31:0]          d_ppa_b;
  reg  [13:0]          d_id;

  reg                  c_valid;
  reg                  c_host;
  reg                  c_lookup;
  reg                  c_cas;
  reg                  c_reserve;
  reg                  c_fill;
  reg                  c_respond;
  reg  [1:0]           c_op;
  reg  [7:0]           c_index;
  reg  [23:0]          c_tag;
  reg                  c_tag_nonzero;
  reg                  c_new_valid;
  reg  [31:0]          c_write_ppa;
  reg  [31:0]          c_compare_ppa;
  reg  [13:0]          c_id;
  reg  [56:0]          c_read_entry;
  reg                  c_read_error;
  reg                  c_read_single;
  reg                  c_read_double;
  reg                  c_forward_w;
  reg  [56:0]          c_buffer_entry;
  reg                  c_forward_buffer_any;
  reg                  c_use_read;

  reg                  w_valid;
  reg                  w_write;
  reg                  w_shift;
  reg                  w_shift_match;
  reg  [7:0]           w_index;
  reg  [56:0]          w_entry;

  // Write buffer, slot 0 newest
  reg  [7:0]           slot_index [0:BUFFER_DEPTH-1];
  reg  [63:0]          slot_word  [0:BUFFER_DEPTH-1];
  reg  [COUNT_BITS-1:0] buffer_count;

  reg  [COUNT_BITS-1:0]    pending;
  reg  [RESPONSE_BITS-1:0] response_pending;
  reg                  lane_room;
  reg                  response_room;
  reg  [7:0]           init_index;
  reg                  inject_used;

  // Registers that drive the slice pins directly
  reg                  host_slot_port_q;
  reg                  corrected_event_port_q;
  reg                  uncorrectable_event_port_q;
  reg                  inject_done_port_q;

  assign host_slot_ok        = host_slot_port_q;
  assign corrected_event     = corrected_event_port_q;
  assign uncorrectable_event = uncorrectable_event_port_q;
  assign inject_done         = inject_done_port_q;

  // Arbitrate, host first
  assign req_ready = init_done && !host_valid && lane_room && response_room;

  wire take_request   = req_valid && req_ready;
  wire admit          = host_valid || take_request;
  // Answer every lane operation, so that a lane learns when its reserves have passed
  wire admit_responds = take_request && (req_op != OP_FILL);

  always @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= admit;
  end

  always @(posedge clk) begin
    r_host    <= host_valid;
    r_respond <= admit_responds;
    r_op      <= req_op;
    r_index   <= host_valid ? host_index : req_index;
    r_tag     <= host_valid ? host_tag : req_tag;
    r_ppa_a   <= host_valid ? host_ppa : req_ppa_a;
    r_ppa_b   <= req_ppa_b;
    r_id      <= req_id;
  end

  // Buffer tail, registered below
  reg [7:0]  tail_index;
  reg [63:0] tail_word;
  reg        tail_target;

  // Share the SRAM port: read in R, else drain, else clear after reset
  wire        drain       = !r_valid && (buffer_count != 0);
  wire        initialize  = !r_valid && !drain && !init_done;
  wire        sram_ce     = r_valid || drain || initialize;
  wire        sram_we     = !r_valid;
  wire [7:0]  write_index = drain ? tail_index : init_index;
  wire [7:0]  sram_addr   = r_valid ? r_index : write_index;
  wire [63:0] write_word  = drain ? tail_word : 64'd0;
  wire [63:0] sram_rdata;

  wire init_target = (init_index == inject_index);
  wire inject_hit  = inject_arm && !inject_used && (inject_bank == bank_number) &&
                     ((drain && tail_target) || (initialize && init_target));

  wire [63:0] sram_wdata = inject_hit ? (write_word ^ inject_mask) : write_word;

  ginan_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // Decode the read word
  always @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= r_valid;
  end

  always @(posedge clk) begin
    d_host    <= r_host;
    d_respond <= r_respond;
    d_op      <= r_op;
    d_index   <= r_index;
    d_tag     <= r_tag;
    d_ppa_a   <= r_ppa_a;
    d_ppa_b   <= r_ppa_b;
    d_id      <= r_id;
  end

  wire [56:0] decoded;
  wire        single_error;
  wire        double_error;

  ginan_secded_decode u_decode (
    .codeword     (sram_rdata),
    .data         (decoded),
    .single_error (single_error),
    .double_error (double_error)
  );

  // A drain in this cycle landed after the read, so take its word instead
  // An uncorrectable read is cleared in C through a registered select,
  // because the double-error flag comes too late to steer 57 bits here.
  wire        drain_hit = drain && (tail_index == d_index);
  wire [56:0] d_entry   = drain_hit ? tail_word[56:0] : decoded;
  wire        d_zero    = !drain_hit && double_error;
  wire        d_error   = !drain_hit && (single_error || double_error);

  // Find the newest buffer slot that will hold this index next cycle
  // The slots are matched as they stand before the shift. After this cycle's
  // drain the buffer keeps slots 0 to kept_count-1, and a push only adds the
  // W word in front, so the shift flag steers one final select.
  wire                    push = w_write;
  wire [COUNT_BITS-1:0]   buffer_count_next = buffer_count + push - drain;
  wire [COUNT_BITS-1:0]   kept_count = buffer_count - drain;
  wire                    w_match = w_shift_match && (w_index == d_index);
  wire [BUFFER_DEPTH-1:0] slot_match;
  wire [BUFFER_DEPTH-1:0] slot_first;
  wire [63:0]             w_codeword;

  genvar k;
  generate
    for (k = 0; k < BUFFER_DEPTH; k = k + 1) begin : gen_match
      assign slot_match[k] = (kept_count > k) && (slot_index[k] == d_index);
    end
  endgenerate

  assign slot_first = slot_match & ~(slot_match - 1'b1);

  // Pick the forwarded buffer word in D, so that C starts from a register
  reg [56:0] slot_entry;
  integer    forward_slot;

  always @(*) begin
    slot_entry = 57'd0;
    for (forward_slot = 0; forward_slot < BUFFER_DEPTH; forward_slot = forward_slot + 1) begin
      if (slot_first[forward_slot])
        slot_entry = slot_entry | slot_word[forward_slot][56:0];
    end
  end

  wire [56:0] buffer_entry_next = w_match ? w_entry : slot_entry;
  wire        buffer_match      = w_match || (|slot_match);

  always @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= d_valid;
  end

  always @(posedge clk) begin
    c_host               <= d_host;
    c_lookup             <= !d_host && (d_op == OP_LOOKUP);
    c_cas                <= !d_host && (d_op == OP_CAS);
    c_reserve            <= !d_host && (d_op == OP_RESERVE);
    c_fill               <= !d_host && (d_op == OP_FILL);
    c_respond            <= d_respond;
    c_op                 <= d_op;
    c_index              <= d_index;
    c_tag                <= d_tag;
    c_tag_nonzero        <= (d_tag != 24'd0);
    c_new_valid          <= d_host || (d_op != OP_RESERVE);
    c_write_ppa          <= (!d_host && d_op == OP_CAS) ? d_ppa_b : d_ppa_a;
    c_compare_ppa        <= (!d_host && d_op == OP_FILL) ? d_ppa_b : d_ppa_a;
    c_id                 <= d_id;
    c_read_entry         <= d_entry;
    c_read_error         <= d_error;
    c_read_single        <= !drain_hit && single_error;
    c_read_double        <= !drain_hit && double_error;
    c_forward_w          <= (c_index == d_index);
    c_buffer_entry       <= buffer_entry_next;
    c_forward_buffer_any <= buffer_match;
    c_use_read           <= !buffer_match && !d_zero;
  end

  // Forward the newest entry: W, then the buffer, then the read
  wire        use_w        = c_forward_w && w_write;
  wire [56:0] older_entry  = ({57{c_forward_buffer_any}} & c_buffer_entry) | ({57{c_use_read}} & c_read_entry);
  wire [56:0] entry        = use_w ? w_entry : older_entry;

  // Compare both candidates, then pick the results
  // The W entry and the older entry are compared side by side, and use_w only
  // selects the few result bits. Selecting the 57-bit entry first put the
  // forwarding mux in front of the compare and missed the clock.
  wire w_tag_match     = (w_entry[55:32] == c_tag);
  wire w_ppa_match     = (w_entry[31:0] == c_compare_ppa);
  wire w_same_valid    = w_tag_match && w_entry[56];
  wire w_same_reserved = w_tag_match && !w_entry[56] && (c_tag_nonzero || (w_entry[31:0] != 32'd0));

  wire older_tag_match     = (older_entry[55:32] == c_tag);
  wire older_ppa_match     = (older_entry[31:0] == c_compare_ppa);
  wire older_same_valid    = older_tag_match && older_entry[56];
  wire older_same_reserved = older_tag_match && !older_entry[56] && (c_tag_nonzero || (older_entry[31:0] != 32'd0));

  // Decide
  wire ppa_match     = use_w ? w_ppa_match : older_ppa_match;
  wire same_valid    = use_w ? w_same_valid : older_same_valid;
  wire same_reserved = use_w ? w_same_reserved : older_same_reserved;
  wire other         = !same_valid && !same_reserved;

  wire update = (c_host && !other) ||
                (c_cas && same_valid && ppa_match) ||
                (c_reserve && other) ||
                (c_fill && same_reserved && ppa_match);

  wire write_back = c_read_error && !use_w && !c_forward_buffer_any;
  wire c_write    = c_valid && (update || write_back);

  // Take the older entry when not updating, because only a write-back of a
  // corrected read writes without an update, and it never forwards from W.
  wire [56:0] new_entry = update ? {c_new_valid, c_tag, c_write_ppa} : older_entry;

  wire [1:0] lookup_result = same_valid ? RESULT_HIT : (same_reserved ? RESULT_WAIT : RESULT_MISS);
  wire [1:0] cas_result    = same_valid ? (ppa_match ? RESULT_HIT : RESULT_CANCEL) : RESULT_MISS;
  wire [1:0] c_result      = c_lookup ? lookup_result : cas_result;

  // Encode into W
  // The write flag is registered three times, for forwarding, for the buffer
  // shift and for the D-stage slot match, to split its large load.
  always @(posedge clk) begin
    if (rst) begin
      w_valid       <= 1'b0;
      w_write       <= 1'b0;
      w_shift       <= 1'b0;
      w_shift_match <= 1'b0;
    end else begin
      w_valid       <= c_valid;
      w_write       <= c_write;
      w_shift       <= c_write;
      w_shift_match <= c_write;
    end
  end

  always @(posedge clk) begin
    w_index <= c_index;
    w_entry <= new_entry;
  end

  ginan_secded_encode u_encode (
    .data     (w_entry),
    .codeword (w_codeword)
  );

  // Shift W into the buffer
  generate
    for (k = 0; k < BUFFER_DEPTH; k = k + 1) begin : gen_slot
      if (k == 0) begin : gen_head
        always @(posedge clk) begin
          if (w_shift) begin
            slot_index[0] <= w_index;
            slot_word[0]  <= w_codeword;
          end
        end
      end else begin : gen_body
        always @(posedge clk) begin
          if (w_shift) begin
            slot_index[k] <= slot_index[k-1];
            slot_word[k]  <= slot_word[k-1];
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      buffer_count <= {COUNT_BITS{1'b0}};
    else
      buffer_count <= buffer_count_next;
  end

  // Register the tail as it will stand after this cycle's shift and drain,
  // so that the SRAM write data and the injection compare start from flops.
  // It is the last kept slot, or the W word when no slot is kept.
  integer tail_slot;

  always @(posedge clk) begin
    if (kept_count == 0) begin
      tail_index  <= w_index;
      tail_word   <= w_codeword;
      tail_target <= (w_index == inject_index);
    end
    for (tail_slot = 0; tail_slot < BUFFER_DEPTH; tail_slot = tail_slot + 1) begin
      if (kept_count == tail_slot + 1) begin
        tail_index  <= slot_index[tail_slot];
        tail_word   <= slot_word[tail_slot];
        tail_target <= (slot_index[tail_slot] == inject_index);
      end
    end
  end

  // Return LOOKUP, CAS and RESERVE results
  wire response_push = c_valid && c_respond;
  wire response_pop  = resp_valid && resp_ready;
  wire response_empty;
  wire response_full;
  wire [RESPONSE_BITS-1:0]  response_count;
  wire [RESPONSE_WIDTH-1:0] response_head;

  ginan_fifo #(
    .WIDTH (RESPONSE_WIDTH),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk       (clk),
    .rst       (rst),
    .push      (response_push),
    .push_data ({c_id, c_op, c_result, c_tag, c_index, entry[31:0]}),
    .pop       (response_pop),
    .pop_data  (response_head),
    .empty     (response_empty),
    .full      (response_full),
    .count     (response_count)
  );

  assign resp_valid  = !response_empty;
  assign resp_id     = response_head[81:68];
  assign resp_op     = response_head[67:66];
  assign resp_result = response_head[65:64];
  assign resp_lpa    = response_head[63:32];
  assign resp_ppa    = response_head[31:0];

  // Count slots from A to the buffer, and responses until popped. Admission
  // and the response pop arrive late in the cycle, so they only select among
  // sums and compares prepared from registers.
  wire [COUNT_BITS-1:0]    pending_kept     = pending - (w_valid && !w_write) - drain;
  wire [COUNT_BITS-1:0]    pending_next     = admit ? pending_kept + 1'b1 : pending_kept;
  wire [RESPONSE_BITS-1:0] response_more    = response_pending + 1'b1;
  wire [RESPONSE_BITS-1:0] response_less    = response_pending - 1'b1;
  wire [RESPONSE_BITS-1:0] response_next    = (admit_responds == response_pop) ? response_pending :
                                              (admit_responds ? response_more : response_less);
  wire                     lane_room_next   = admit ? (pending_kept < LANE_SLOTS - 1) : (pending_kept < LANE_SLOTS);
  wire                     host_slot_next   = admit ? (pending_kept < LANE_SLOTS) : (pending_kept <= LANE_SLOTS);
  wire                     response_room_next = response_pop ||
                                                (admit_responds ? (response_pending < RESPONSE_DEPTH - 1) :
                                                                  (response_pending < RESPONSE_DEPTH));

  always @(posedge clk) begin
    if (rst) begin
      pending          <= {COUNT_BITS{1'b0}};
      response_pending <= {RESPONSE_BITS{1'b0}};
      lane_room        <= 1'b0;
      host_slot_port_q <= 1'b0;
      response_room    <= 1'b0;
    end else begin
      pending          <= pending_next;
      response_pending <= response_next;
      lane_room        <= lane_room_next;
      host_slot_port_q <= host_slot_next;
      response_room    <= response_room_next;
    end
  end

  // Clear every entry after reset
  always @(posedge clk) begin
    if (rst) begin
      init_index <= 8'd0;
      init_done  <= 1'b0;
    end else if (initialize) begin
      init_index <= init_index + 1'b1;
      if (init_index == 8'hff)
        init_done <= 1'b1;
    end
  end

  // Inject once per arm
  always @(posedge clk) begin
    if (rst) begin
      inject_used        <= 1'b0;
      inject_done_port_q <= 1'b0;
    end else begin
      inject_used        <= inject_arm && (inject_used || inject_hit);
      inject_done_port_q <= inject_hit;
    end
  end

  // Report read errors
  // Count an error only where C used the word read, because a read that a
  // newer write in W or the buffer replaces will see that write overwrite the
  // bad word, and a later read of the same index would count it again.
  wire read_used = !use_w && !c_forward_buffer_any;

  always @(posedge clk) begin
    if (rst) begin
      corrected_event_port_q     <= 1'b0;
      uncorrectable_event_port_q <= 1'b0;
    end else begin
      corrected_event_port_q     <= c_valid && c_read_single && read_used;
      uncorrectable_event_port_q <= c_valid && c_read_double && read_used;
    end
  end

  // The checks below wait for a reset held over two clock edges, as the link
  // checks do, because a netlist or RTL that powers up at random breaks them
  // before its first reset. Both flags start clear in simulation and nothing
  // reads them, so synthesis drops them.
  reg reset_before = 1'b0;
  reg reset_seen   = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before)
      reset_seen <= 1'b1;
  end

  // A host update must enter R straight from A with a slot free. The ingress
  // path is four registers up to A, so this holds its latency to five cycles.
  always @(posedge clk)
    if (!rst && reset_seen)
      assert (!host_valid || (init_done && pending < BUFFER_DEPTH));

  always @(posedge clk)
    if (!rst && reset_seen)
      assert (!push || drain || buffer_count < BUFFER_DEPTH);

  always @(posedge clk)
    if (!rst && reset_seen)
      assert (!response_push || !response_full);

endmodule
