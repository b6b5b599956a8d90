// Map cache unit testbench

`timescale 1ns / 1ps

module ginan_map_tb;

  parameter LANES = 8;

  localparam BANKS          = 2 * LANES;
  localparam SOURCES        = LANES + 8;
  localparam REQUEST_WIDTH  = 112;
  localparam RESPONSE_WIDTH = 82;

  localparam OP_LOOKUP  = 0;
  localparam OP_CAS     = 1;
  localparam OP_RESERVE = 2;
  localparam OP_FILL    = 3;
  localparam OP_HOST    = 4;

  localparam CLASS_VALID    = 0;
  localparam CLASS_RESERVED = 1;
  localparam CLASS_OTHER    = 2;

  localparam NO_CHECK = -1;

  // Clock, reset and cycle count
  reg clk = 1'b0;
  reg rst = 1'b1;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design under test
  reg                          hup_valid = 1'b0;
  wire                         hup_ready;
  reg  [63:0]                  hup_data = 64'd0;
  wire [BANKS-1:0]             host_slot_ok;
  wire [BANKS-1:0]             route_valid;
  wire [7:0]                   route_index;
  wire [23:0]                  route_tag;
  wire [31:0]                  route_ppa;
  reg  [BANKS-1:0]             host_valid = '0;
  reg  [7:0]                   host_index;
  reg  [23:0]                  host_tag;
  reg  [31:0]                  host_ppa;
  wire [BANKS-1:0]             bank_init_done;
  wire                         init_done = &bank_init_done;

  reg  [LANES-1:0]             lane_req_valid = '0;
  wire [LANES-1:0]             lane_req_ready;
  reg  [LANES*REQUEST_WIDTH-1:0] lane_req_data = '0;
  reg  [7:0]                   fill_req_valid = '0;
  wire [7:0]                   fill_req_ready;
  reg  [8*REQUEST_WIDTH-1:0]   fill_req_data = '0;

  wire [BANKS-1:0]             bank_req_valid;
  wire [BANKS-1:0]             bank_req_ready;
  wire [BANKS*2-1:0]           bank_req_op;
  wire [BANKS*8-1:0]           bank_req_index;
  wire [BANKS*24-1:0]          bank_req_tag;
  wire [BANKS*32-1:0]          bank_req_ppa_a;
  wire [BANKS*32-1:0]          bank_req_ppa_b;
  wire [BANKS*14-1:0]          bank_req_id;
  wire [BANKS-1:0]             bank_resp_valid;
  wire [BANKS-1:0]             bank_resp_ready;
  wire [BANKS*14-1:0]          bank_resp_id;
  wire [BANKS*2-1:0]           bank_resp_op;
  wire [BANKS*2-1:0]           bank_resp_result;
  wire [BANKS*32-1:0]          bank_resp_lpa;
  wire [BANKS*32-1:0]          bank_resp_ppa;
  wire [LANES-1:0]             lane_resp_valid;
  wire [LANES*RESPONSE_WIDTH-1:0] lane_resp_data;

  wire [BANKS-1:0]             corrected_event;
  wire [BANKS-1:0]             uncorrectable_event;
  reg                          inject_arm = 1'b0;
  reg  [4:0]                   inject_bank = 5'd0;
  reg  [7:0]                   inject_index = 8'd0;
  reg  [63:0]                  inject_mask = 64'd0;
  wire [BANKS-1:0]             inject_done;

  ginan_host_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .init_done    (init_done),
    .hup_valid    (hup_valid),
    .hup_ready    (hup_ready),
    .hup_data     (hup_data),
    .host_slot_ok (host_slot_ok),
    .host_valid   (route_valid),
    .host_index   (route_index),
    .host_tag     (route_tag),
    .host_ppa     (route_ppa)
  );

  // Stand in for the pin register of each slice, the last step of the host route
  always @(posedge clk) begin
    host_valid <= route_valid;
    host_index <= route_index;
    host_tag   <= route_tag;
    host_ppa   <= route_ppa;
  end

  ginan_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (clk),
    .rst              (rst),
    .lane_req_valid   (lane_req_valid),
    .lane_req_ready   (lane_req_ready),
    .lane_req_data    (lane_req_data),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_data    (fill_req_data),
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

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_bank
      ginan_map_bank u_bank (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
        .bank_number         (5'(b)),
        .host_valid          (host_valid[b]),
        .host_index          (host_index),
        .host_tag            (host_tag),
        .host_ppa            (host_ppa),
        .host_slot_ok        (host_slot_ok[b]),
        .req_valid           (bank_req_valid[b]),
        .req_ready           (bank_req_ready[b]),
        .req_op              (bank_req_op[b*2 +: 2]),
        .req_index           (bank_req_index[b*8 +: 8]),
        .req_tag             (bank_req_tag[b*24 +: 24]),
        .req_ppa_a           (bank_req_ppa_a[b*32 +: 32]),
        .req_ppa_b           (bank_req_ppa_b[b*32 +: 32]),
        .req_id              (bank_req_id[b*14 +: 14]),
        .resp_valid          (bank_resp_valid[b]),
        .resp_ready          (bank_resp_ready[b]),
        .resp_id             (bank_resp_id[b*14 +: 14]),
        .resp_op             (bank_resp_op[b*2 +: 2]),
        .resp_result         (bank_resp_result[b*2 +: 2]),
        .resp_lpa            (bank_resp_lpa[b*32 +: 32]),
        .resp_ppa            (bank_resp_ppa[b*32 +: 32]),
        .corrected_event     (corrected_event[b]),
        .uncorrectable_event (uncorrectable_event[b]),
        .inject_arm          (inject_arm),
        .inject_bank         (inject_bank),
        .inject_index        (inject_index),
        .inject_mask         (inject_mask),
        .inject_done         (inject_done[b]),
        .init_done           (bank_init_done[b])
      );
    end
  endgenerate

  // Failure count
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL  cycle %0d: %s", cycle, message);
  endfunction

  // Bank hash and LPA helpers
  function automatic int bank_of(logic [31:0] lpa);
    return ((lpa[7:0] ^ lpa[15:8]) % BANKS);
  endfunction

  function automatic logic [31:0] lpa_in_bank(int bank, logic [23:0] tag, int nth);
    int found = 0;
    for (int index = 0; index < 256; index++) begin
      if (bank_of({tag, index[7:0]}) == bank) begin
        if (found == nth)
          return {tag, index[7:0]};
        found++;
      end
    end
    return 32'd0;
  endfunction

  // Reference codeword, written from the code definition
  function automatic logic [63:0] reference_codeword(logic [56:0] data);
    logic [5:0] check = 6'd0;
    int position = 0;
    for (int value = 1; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (data[position])
          check = check ^ value[5:0];
        position++;
      end
    end
    return {^{check, data}, check, data};
  endfunction

  // Reference map, applied in bank order
  logic [56:0] model_entry  [BANKS][256];
  int          model_poison [BANKS][256];
  int          expected_corrected [BANKS];
  int          expected_uncorrectable [BANKS];
  int          seen_corrected [BANKS];
  int          seen_uncorrectable [BANKS];
  int          table_hits [5][3];
  int          host_then_cas = 0;
  int          cas_then_host = 0;
  int          last_cycle [BANKS];
  int          last_kind [BANKS];
  logic [7:0]  last_index [BANKS];

  typedef struct {
    int          op;
    int          result;
    logic [31:0] lpa;
    logic [31:0] ppa;
    bit          check_ppa;
  } expect_t;

  expect_t expected [int];
  int      reserve_expected [int];
  int      directed [int];

  function automatic int classify(logic [56:0] entry, logic [23:0] tag);
    if (entry[55:32] != tag)
      return CLASS_OTHER;
    if (entry[56])
      return CLASS_VALID;
    if (entry[55:0] != 56'd0)
      return CLASS_RESERVED;
    return CLASS_OTHER;
  endfunction

  function automatic void apply(int bank, int kind, logic [7:0] index, logic [23:0] tag,
                                logic [31:0] ppa_a, logic [31:0] ppa_b, logic [13:0] id);
    logic [56:0] entry = model_entry[bank][index];
    int entry_class;
    int result = 0;

    if (model_poison[bank][index] == 2) begin
      entry = 57'd0;
      expected_uncorrectable[bank]++;
    end else if (model_poison[bank][index] == 1) begin
      expected_corrected[bank]++;
    end
    model_poison[bank][index] = 0;

    entry_class = classify(entry, tag);
    table_hits[kind][entry_class]++;

    case (kind)
      OP_HOST: begin
        if (entry_class != CLASS_OTHER)
          entry = {1'b1, tag, ppa_a};
      end
      OP_LOOKUP: begin
        result = (entry_class == CLASS_VALID) ? 0 : ((entry_class == CLASS_RESERVED) ? 2 : 1);
      end
      OP_CAS: begin
        if (entry_class == CLASS_VALID && entry[31:0] == ppa_a) begin
          result = 0;
          entry = {1'b1, tag, ppa_b};
        end else begin
          result = (entry_class == CLASS_VALID) ? 3 : 1;
        end
      end
      OP_RESERVE: begin
        if (entry_class == CLASS_OTHER)
          entry = {1'b0, tag, ppa_a};
      end
      OP_FILL: begin
        if (entry_class == CLASS_RESERVED && entry[31:0] == ppa_b)
          entry = {1'b1, tag, ppa_a};
      end
      default: ;
    endcase

    // Reserves are answered too, with an id that may repeat
    if (kind == OP_RESERVE && id[13:10] < LANES) begin
      if (reserve_expected.exists(id))
        reserve_expected[id]++;
      else
        reserve_expected[id] = 1;
    end

    if ((kind == OP_LOOKUP || kind == OP_CAS) && id[13:10] < LANES) begin
      expect_t record;
      record.op        = kind;
      record.result    = result;
      record.lpa       = {tag, index};
      record.ppa       = model_entry[bank][index][31:0];
      record.check_ppa = (kind == OP_LOOKUP && result == 0);
      if (expected.exists(id))
        fail($sformatf("id %h reused while outstanding", id));
      expected[id] = record;
    end

    // Count host and CAS on one entry in consecutive cycles
    if (last_cycle[bank] == cycle - 1 && last_index[bank] == index) begin
      if (last_kind[bank] == OP_HOST && kind == OP_CAS)
        host_then_cas++;
      if (last_kind[bank] == OP_CAS && kind == OP_HOST)
        cas_then_host++;
    end
    last_cycle[bank] = cycle;
    last_kind[bank]  = kind;
    last_index[bank] = index;

    model_entry[bank][index] = entry;
  endfunction

  // Source drivers
  typedef struct {
    int                       not_before;
    logic [REQUEST_WIDTH-1:0] data;
  } request_t;

  typedef struct {
    int          not_before;
    logic [31:0] lpa;
    logic [31:0] ppa;
  } update_t;

  typedef struct {
    int          cycle;
    logic [31:0] lpa;
    logic [31:0] ppa;
  } handshake_t;

  // Keep per-source queues in associative arrays, because the simulator
  // merges the queues of a fixed array whose size is not a power of two.
  request_t                 source_queue [int][$];
  logic [REQUEST_WIDTH-1:0] sent [int];
  int                       sent_order [int][$];
  int                       sent_source [int];
  bit [SOURCES-1:0]         source_taken = '0;
  update_t                  host_queue [$];
  handshake_t               host_sent [$];
  bit                       host_taken = 1'b0;
  int                       latency_worst = 0;
  int                       host_updates = 0;
  int                       hup_ready_low = 0;
  int                       lane_count [SOURCES];

  wire [SOURCES-1:0]               source_valid = {fill_req_valid, lane_req_valid};
  wire [SOURCES-1:0]               source_ready = {fill_req_ready, lane_req_ready};
  wire [SOURCES*REQUEST_WIDTH-1:0] source_data  = {fill_req_data, lane_req_data};

  // Record each transfer at the edge
  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (source_valid[source] && source_ready[source]) begin
        automatic logic [REQUEST_WIDTH-1:0] data = source_data[source*REQUEST_WIDTH +: REQUEST_WIDTH];
        automatic int id = data[13:0];
        if (sent.exists(id))
          fail($sformatf("request id %h sent twice", id));
        sent[id] = data;
        sent_source[id] = source;
        sent_order[source * 64 + bank_of(data[109:78])].push_back(id);
        source_taken[source] = 1'b1;
      end
    end
    if (hup_valid && hup_ready) begin
      automatic handshake_t record;
      record.cycle = cycle;
      record.lpa   = hup_data[63:32];
      record.ppa   = hup_data[31:0];
      host_sent.push_back(record);
      host_taken = 1'b1;
    end
    if (init_done && !hup_ready)
      hup_ready_low++;
  end

  // Drive the next request away from the edge
  always @(negedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      automatic logic valid = 1'b0;
      automatic logic [REQUEST_WIDTH-1:0] data = '0;
      if (source_taken[source]) begin
        void'(source_queue[source].pop_front());
        source_taken[source] = 1'b0;
      end
      if (source_queue[source].size() != 0 && source_queue[source][0].not_before <= cycle) begin
        valid = 1'b1;
        data  = source_queue[source][0].data;
      end
      if (source < LANES) begin
        lane_req_valid[source] = valid;
        lane_req_data[source*REQUEST_WIDTH +: REQUEST_WIDTH] = data;
      end else begin
        fill_req_valid[source-LANES] = valid;
        fill_req_data[(source-LANES)*REQUEST_WIDTH +: REQUEST_WIDTH] = data;
      end
    end
    if (host_taken) begin
      void'(host_queue.pop_front());
      host_taken = 1'b0;
    end
    if (host_queue.size() != 0 && host_queue[0].not_before <= cycle) begin
      hup_valid = 1'b1;
      hup_data  = {host_queue[0].lpa, host_queue[0].ppa};
    end else begin
      hup_valid = 1'b0;
    end
  end

  // Check each admission against what was sent, then apply it
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_monitor
      always @(posedge clk) begin
        if (!rst && gen_bank[b].u_bank.admit) begin
          if (gen_bank[b].u_bank.host_valid) begin
            automatic handshake_t record;
            automatic int latency;
            if (host_sent.size() == 0) begin
              fail($sformatf("bank %0d took a host update that was never sent", b));
            end else begin
              record = host_sent.pop_front();
              latency = cycle + 1 - record.cycle;
              if (latency > latency_worst)
                latency_worst = latency;
              if (latency > 6)
                fail($sformatf("host update reached R after %0d cycles", latency));
              if (bank_of(record.lpa) != b || host_index != record.lpa[7:0] ||
                  host_tag != record.lpa[31:8] || host_ppa != record.ppa)
                fail($sformatf("bank %0d took host update %h:%h wrongly", b, record.lpa, record.ppa));
              host_updates++;
              apply(b, OP_HOST, host_index, host_tag, host_ppa, 32'd0, 14'd0);
            end
          end else begin
            automatic int id = bank_req_id[b*14 +: 14];
            automatic int source;
            automatic logic [REQUEST_WIDTH-1:0] data;
            if (!sent.exists(id)) begin
              fail($sformatf("bank %0d took unknown request id %h", b, id));
            end else begin
              data = sent[id];
              sent.delete(id);
              source = sent_source[id];
              sent_source.delete(id);
              if (sent_order[source * 64 + b].size() == 0 || sent_order[source * 64 + b][0] != id)
                fail($sformatf("bank %0d took id %h out of order", b, id));
              else
                void'(sent_order[source * 64 + b].pop_front());
              if (bank_of(data[109:78]) != b)
                fail($sformatf("request id %h reached bank %0d", id, b));
              if (bank_req_op[b*2 +: 2] != data[111:110] ||
                  {bank_req_tag[b*24 +: 24], bank_req_index[b*8 +: 8]} != data[109:78] ||
                  bank_req_ppa_a[b*32 +: 32] != data[77:46] ||
                  bank_req_ppa_b[b*32 +: 32] != data[45:14])
                fail($sformatf("request id %h changed on its way to bank %0d", id, b));
              apply(b, data[111:110], data[85:78], data[109:86], data[77:46], data[45:14], id);
            end
          end
        end
        if (!rst && corrected_event[b])
          seen_corrected[b]++;
        if (!rst && uncorrectable_event[b])
          seen_uncorrectable[b]++;
      end
    end
  endgenerate

  // Check responses at each lane
  int responses = 0;

  generate
    genvar l;
    for (l = 0; l < LANES; l = l + 1) begin : gen_response
      always @(posedge clk) begin
        if (!rst && lane_resp_valid[l]) begin
          automatic logic [RESPONSE_WIDTH-1:0] data = lane_resp_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH];
          automatic int id = data[81:68];
          automatic expect_t record;
          responses++;
          if (id[13:10] != l) begin
            fail($sformatf("lane %0d got response id %h", l, id));
          end else if (data[67:66] == OP_RESERVE) begin
            if (!reserve_expected.exists(id)) begin
              fail($sformatf("lane %0d got an answer to no reserve, id %h", l, id));
            end else begin
              reserve_expected[id]--;
              if (reserve_expected[id] == 0)
                reserve_expected.delete(id);
            end
          end else if (!expected.exists(id)) begin
            fail($sformatf("lane %0d got unexpected response id %h", l, id));
          end else begin
            record = expected[id];
            expected.delete(id);
            if (data[67:66] != record.op || data[65:64] != record.result || data[63:32] != record.lpa ||
                (record.check_ppa && data[31:0] != record.ppa))
              fail($sformatf("response id %h is op %0d result %0d lpa %h ppa %h, expected %0d %0d %h %h",
                             id, data[67:66], data[65:64], data[63:32], data[31:0],
                             record.op, record.result, record.lpa, record.ppa));
            if (directed.exists(id)) begin
              if (data[65:64] != directed[id])
                fail($sformatf("directed id %h gave result %0d, the rules give %0d", id, data[65:64], directed[id]));
              directed.delete(id);
            end
          end
        end
      end
    end
  endgenerate

  // Bound the wait of a bank response, which round-robin keeps below one round of the banks
  int response_wait [BANKS];
  int response_wait_worst = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst && bank_resp_valid[bank] && !bank_resp_ready[bank]) begin
        response_wait[bank]++;
        if (response_wait[bank] > response_wait_worst)
          response_wait_worst = response_wait[bank];
        if (response_wait[bank] == BANKS)
          fail($sformatf("bank %0d response waited %0d cycles for its lane", bank, BANKS));
      end else begin
        response_wait[bank] = 0;
      end
    end
  end

  // Injection handshake, as the register file does it
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst && inject_done[bank]) begin
        if (!inject_arm || inject_bank != bank)
          fail($sformatf("bank %0d injected without being armed", bank));
        model_poison[bank][inject_index] = ($countones(inject_mask) == 1) ? 1 : 2;
        inject_arm <= 1'b0;
      end
    end
  end

  // Request builders
  function automatic logic [REQUEST_WIDTH-1:0] record_of(int op, logic [31:0] lpa, logic [31:0] ppa_a,
                                                         logic [31:0] ppa_b, logic [13:0] id);
    return {op[1:0], lpa, ppa_a, ppa_b, id};
  endfunction

  function automatic logic [13:0] next_id(int source);
    int fill = source - LANES;
    lane_count[source]++;
    if (source < LANES)
      return {source[3:0], lane_count[source][9:0]};
    return {4'hf, fill[2:0], lane_count[source][6:0]};
  endfunction

  function automatic logic [13:0] send(int source, int op, logic [31:0] lpa, logic [31:0] ppa_a,
                                       logic [31:0] ppa_b, int not_before, int answer = -1);
    request_t request;
    logic [13:0] id = next_id((answer < 0) ? source : answer);
    request.not_before = not_before;
    request.data = record_of(op, lpa, ppa_a, ppa_b, id);
    source_queue[source].push_back(request);
    return id;
  endfunction

  function automatic void send_expect(int source, int op, logic [31:0] lpa, logic [31:0] ppa_a,
                                      logic [31:0] ppa_b, int not_before, int result);
    logic [13:0] id = send(source, op, lpa, ppa_a, ppa_b, not_before);
    if (result != NO_CHECK)
      directed[id] = result;
  endfunction

  function automatic void send_host(logic [31:0] lpa, logic [31:0] ppa, int not_before);
    update_t update;
    update.not_before = not_before;
    update.lpa = lpa;
    update.ppa = ppa;
    host_queue.push_back(update);
  endfunction

  function automatic int fill_source(logic [31:0] lpa);
    return LANES + lpa[2:0];
  endfunction

  // Wait until every request is answered and every bank is idle
  task automatic settle();
    int quiet = 0;
    while (quiet < 24) begin
      bit busy = (host_queue.size() != 0) || (host_sent.size() != 0) || (sent.num() != 0) ||
                 (expected.num() != 0) || (reserve_expected.num() != 0) || inject_arm;
      for (int source = 0; source < SOURCES; source++)
        busy = busy || (source_queue[source].size() != 0);
      quiet = busy ? 0 : quiet + 1;
      @(posedge clk);
    end
  endtask

  // Make an entry valid through reserve and fill
  task automatic make_valid(int lane, logic [31:0] lpa, logic [31:0] ppa, logic [31:0] generation);
    void'(send(lane, OP_RESERVE, lpa, generation, 32'd0, 0));
    settle();
    void'(send(fill_source(lpa), OP_FILL, lpa, ppa, generation, 0));
    settle();
  endtask

  // Check every SRAM word against the reference
  task automatic compare_memory(string step);
    int mismatches = 0;
    snapshot_toggle = !snapshot_toggle;
    @(posedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 256; index++) begin
        logic [63:0] word = snapshot[bank][index];
        if (model_poison[bank][index] == 0 && word != reference_codeword(model_entry[bank][index])) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: bank %0d index %0d holds %h, expected %h", step, bank, index, word,
                           reference_codeword(model_entry[bank][index])));
        end
      end
    end
    $display("      %s: memory compared, %0d mismatches", step, mismatches);
    if (mismatches > 4)
      fail($sformatf("%s: %0d memory mismatches in all", step, mismatches));
  endtask

  logic [63:0] snapshot [BANKS][256];
  bit          snapshot_toggle = 1'b0;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_peek
      always @(snapshot_toggle) begin
        for (int index = 0; index < 256; index++)
          snapshot[b][index] = gen_bank[b].u_bank.u_sram.u_macro.memory[index];
      end
    end
  endgenerate

  // Test sequences
  string fault = "none";
  int    seed = 1;

  task automatic test_rules();
    logic [31:0] lpa_a = lpa_in_bank(3 % BANKS, 24'h000123, 0);
    logic [31:0] lpa_b = {lpa_a[31:8] + 24'h000100, lpa_a[7:0]};
    $display("test: rules table on bank %0d, lpa %h and %h", bank_of(lpa_a), lpa_a, lpa_b);

    // Other tag or invalid
    send_expect(0, OP_LOOKUP, lpa_a, 0, 0, 0, 1);
    settle();
    send_expect(0, OP_CAS, lpa_a, 32'h5, 32'h6, 0, 1);
    settle();
    send_host(lpa_a, 32'h7, 0);
    settle();
    send_expect(fill_source(lpa_a), OP_FILL, lpa_a, 32'h8, 32'h1, 0, NO_CHECK);
    settle();
    send_expect(0, OP_RESERVE, lpa_a, 32'h3, 0, 0, NO_CHECK);
    settle();

    // Same tag, reserved
    send_expect(1, OP_LOOKUP, lpa_a, 0, 0, 0, 2);
    settle();
    send_expect(1, OP_CAS, lpa_a, 32'h3, 32'h6, 0, 1);
    settle();
    send_expect(1, OP_RESERVE, lpa_a, 32'h4, 0, 0, NO_CHECK);
    settle();
    send_expect(fill_source(lpa_a), OP_FILL, lpa_a, 32'h9, 32'h2, 0, NO_CHECK);
    settle();
    send_expect(1, OP_LOOKUP, lpa_a, 0, 0, 0, 2);
    settle();
    send_expect(fill_source(lpa_a), OP_FILL, lpa_a, 32'h9, 32'h3, 0, NO_CHECK);
    settle();

    // Same tag, valid
    send_expect(2, OP_LOOKUP, lpa_a, 0, 0, 0, 0);
    settle();
    send_expect(fill_source(lpa_a), OP_FILL, lpa_a, 32'ha, 32'h3, 0, NO_CHECK);
    settle();
    send_expect(2, OP_RESERVE, lpa_a, 32'h5, 0, 0, NO_CHECK);
    settle();
    send_expect(2, OP_CAS, lpa_a, 32'h9, 32'hb, 0, 0);
    settle();
    send_expect(2, OP_CAS, lpa_a, 32'h9, 32'hc, 0, 3);
    settle();
    send_host(lpa_a, 32'hd, 0);
    settle();
    send_expect(2, OP_LOOKUP, lpa_a, 0, 0, 0, 0);
    settle();

    // Another tag at the same index evicts the entry
    send_expect(3, OP_LOOKUP, lpa_b, 0, 0, 0, 1);
    settle();
    send_expect(3, OP_RESERVE, lpa_b, 32'h6, 0, 0, NO_CHECK);
    settle();
    send_host(lpa_b, 32'he, 0);
    settle();
    send_expect(3, OP_LOOKUP, lpa_b, 0, 0, 0, 0);
    settle();
    send_expect(3, OP_LOOKUP, lpa_a, 0, 0, 0, 1);
    settle();

    // A response for a lane that does not exist is dropped and blocks nothing
    for (int bank = 2; bank < 4; bank++) begin
      logic [31:0] lpa = lpa_in_bank(bank, 24'h000777, 0);
      void'(send(fill_source(lpa), OP_LOOKUP, lpa, 0, 0, 0));
      void'(send(fill_source(lpa), OP_CAS, lpa, 32'he, 32'h1e, 0));
      send_expect(3, OP_LOOKUP, lpa, 0, 0, 0, 1);
      settle();
    end

    // Generation zero reserves any tag but zero, whose reservation is the all-zero word
    send_expect(4, OP_RESERVE, lpa_b + 32'h100, 32'h0, 0, 0, NO_CHECK);
    settle();
    send_expect(4, OP_LOOKUP, lpa_b + 32'h100, 0, 0, 0, 2);
    settle();
    send_expect(fill_source(lpa_b), OP_FILL, lpa_b + 32'h100, 32'hf, 32'h0, 0, NO_CHECK);
    settle();
    send_expect(4, OP_LOOKUP, lpa_b + 32'h100, 0, 0, 0, 0);
    settle();
    send_expect(4, OP_RESERVE, 32'h0000_0040, 32'h0, 0, 0, NO_CHECK);
    settle();
    send_expect(4, OP_LOOKUP, 32'h0000_0040, 0, 0, 0, 1);
    settle();
  endtask

  task automatic test_collisions();
    $display("test: host update and CAS on one entry at every spacing");
    for (int spacing = -3; spacing <= 9; spacing++) begin
      logic [31:0] lpa = lpa_in_bank(5 % BANKS, 24'h00a000 + spacing[23:0], 1);
      int start;
      make_valid(1, lpa, 32'h100 + spacing, 32'h77);
      start = cycle + 4;
      send_host(lpa, 32'h200 + spacing, start);
      void'(send(1, OP_CAS, lpa, 32'h100 + spacing, 32'h300 + spacing, start + spacing));
      settle();
      send_expect(2, OP_LOOKUP, lpa, 0, 0, 0, 0);
      settle();
    end
    $display("      host then CAS in consecutive cycles: %0d, CAS then host: %0d", host_then_cas, cas_then_host);
    if (host_then_cas == 0 || cas_then_host == 0)
      fail("a consecutive host and CAS order was never produced");
  endtask

  task automatic test_back_to_back();
    logic [31:0] lpa [4];
    int start;
    $display("test: back-to-back operations on one bank");
    for (int entry = 0; entry < 4; entry++) begin
      lpa[entry] = lpa_in_bank(6 % BANKS, 24'h00b000, entry);
      make_valid(0, lpa[entry], 32'h400 + entry, 32'h55);
    end
    start = cycle + 4;
    for (int step = 0; step < 12; step++) begin
      int lane = step % 4;
      void'(send(lane, (step % 3 == 0) ? OP_CAS : OP_LOOKUP, lpa[0], 32'h400, 32'h500 + step, start));
      void'(send(lane + 4, (step % 2 == 0) ? OP_LOOKUP : OP_CAS, lpa[step % 4], 32'h400 + (step % 4),
                 32'h600 + step, start));
    end
    for (int step = 0; step < 4; step++)
      send_host(lpa[step], 32'h700 + step, start + 2 * step);
    settle();
  endtask

  task automatic test_host_burst();
    logic [31:0] lpa [8];
    int low_before;
    int start;
    $display("test: eight host updates in a row to cached entries of one bank");
    for (int entry = 0; entry < 8; entry++) begin
      lpa[entry] = lpa_in_bank(7 % BANKS, 24'h00c000, entry);
      make_valid(entry % LANES, lpa[entry], 32'h800 + entry, 32'h66);
    end
    low_before = hup_ready_low;
    start = cycle + 2;
    for (int entry = 0; entry < 8; entry++)
      send_host(lpa[entry], 32'h900 + entry, start);
    settle();
    $display("      hup_ready was low for %0d cycles of the burst", hup_ready_low - low_before);
    if (hup_ready_low == low_before)
      fail("hup_ready never fell during the host burst");
    for (int entry = 0; entry < 8; entry++)
      send_expect(entry % LANES, OP_LOOKUP, lpa[entry], 0, 0, 0, 0);
    settle();
  endtask

  task automatic test_injection();
    logic [63:0] masks [12];
    int case_count = 0;
    $display("test: injected single- and double-bit errors in every field");

    // Single bits in PPA, tag, valid, check and parity, then pairs within and across fields
    masks[0]  = 64'd1 << 3;
    masks[1]  = 64'd1 << 40;
    masks[2]  = 64'd1 << 56;
    masks[3]  = 64'd1 << 60;
    masks[4]  = 64'd1 << 63;
    masks[5]  = (64'd1 << 3) | (64'd1 << 30);
    masks[6]  = (64'd1 << 40) | (64'd1 << 55);
    masks[7]  = (64'd1 << 57) | (64'd1 << 62);
    masks[8]  = (64'd1 << 3) | (64'd1 << 40);
    masks[9]  = (64'd1 << 56) | (64'd1 << 63);
    masks[10] = (64'd1 << 32) | (64'd1 << 58);
    masks[11] = (64'd1 << 0) | (64'd1 << 56);

    for (int mask_index = 0; mask_index < 12; mask_index++) begin
      for (int reader = 0; reader < 4; reader++) begin
        logic [31:0] lpa = lpa_in_bank((mask_index + reader) % BANKS, 24'h00d000 + case_count[23:0], 2);
        int bank = bank_of(lpa);
        case_count++;

        // Arm, then let a reservation store the word
        @(negedge clk);
        inject_bank  = bank[4:0];
        inject_index = lpa[7:0];
        inject_mask  = masks[mask_index];
        inject_arm   = 1'b1;
        void'(send(0, OP_RESERVE, lpa, 32'h21, 0, 0));
        settle();

        // Read the word once by each kind of operation, then look again
        case (reader)
          0: void'(send(fill_source(lpa), OP_FILL, lpa, 32'h1000 + case_count, 32'h21, 0));
          1: void'(send(1, OP_LOOKUP, lpa, 0, 0, 0));
          2: send_host(lpa, 32'h2000 + case_count, 0);
          default: void'(send(1, OP_CAS, lpa, 32'h21, 32'h3000, 0));
        endcase
        settle();
        void'(send(2, OP_LOOKUP, lpa, 0, 0, 0));
        settle();
        void'(send(3, OP_CAS, lpa, 32'h1000 + case_count, 32'h3000, 0));
        settle();
      end
    end
    $display("      %0d injection cases", case_count);
  endtask

  task automatic test_fan_in();
    int start = cycle + 4;
    $display("test: every bank answers one lane at once");
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [31:0] lpa = lpa_in_bank(bank, 24'h00f200, round);
        void'(send(0, OP_LOOKUP, lpa, 0, 0, start));
      end
    end
    settle();
  endtask

  task automatic test_pressure();
    int start = cycle + 4;
    $display("test: every lane writes into one bank, then every lane's answers go to lane 0");
    for (int step = 0; step < 8; step++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] lpa = lpa_in_bank(4, 24'h010000 + 24'h100 * (8 * step + lane), step);
        void'(send(lane, OP_RESERVE, lpa, 32'h30 + lane, 0, start));
      end
    end
    settle();
    start = cycle + 4;
    for (int step = 0; step < 8; step++) begin
      for (int lane = 1; lane < 8; lane++) begin
        logic [31:0] lpa = lpa_in_bank((2 * lane + step) % BANKS, 24'h010000 + 24'h100 * (8 * step + lane), step);
        void'(send(lane, (step % 2) ? OP_CAS : OP_LOOKUP, lpa, 32'h30 + lane, 32'h50, start, 0));
      end
    end
    settle();
  endtask

  task automatic test_random(int operations);
    logic [31:0] lpas [12];
    $display("test: %0d random operations on twelve entries of banks 8 and 9", operations);
    for (int entry = 0; entry < 12; entry++)
      lpas[entry] = lpa_in_bank((entry < 6) ? 8 : 9, 24'h00e000 + 24'h100 * (entry % 3), (entry % 6) / 3);
    for (int step = 0; step < operations; step++) begin
      logic [31:0] lpa = lpas[$urandom_range(11)];
      int choice = $urandom_range(9);
      logic [31:0] small_a = $urandom_range(3);
      logic [31:0] small_b = $urandom_range(3);
      if (choice < 2)
        void'(send($urandom_range(LANES - 1), OP_RESERVE, lpa, small_a, 0, 0));
      else if (choice < 4)
        void'(send(fill_source(lpa), OP_FILL, lpa, small_a, small_b, 0));
      else if (choice < 6)
        void'(send($urandom_range(LANES - 1), OP_LOOKUP, lpa, 0, 0, 0));
      else if (choice < 8)
        void'(send($urandom_range(LANES - 1), OP_CAS, lpa, small_a, small_b, 0));
      else
        send_host(lpa, small_a, 0);
      if (step % 64 == 63) begin
        while (sent.num() > 48)
          @(posedge clk);
      end
    end
    settle();
  endtask

  // Drive a bank host port straight, ignoring host_slot_ok, to trip the slot assertion
  task automatic flood_host_port();
    logic [31:0] lpa = lpa_in_bank(0, 24'h00f000, 0);
    $display("fault: host updates forced into bank 0 every cycle");
    make_valid(0, lpa, 32'h42, 32'h43);
    @(negedge clk);
    force gen_bank[0].u_bank.host_index = lpa[7:0];
    force gen_bank[0].u_bank.host_tag = lpa[31:8];
    force gen_bank[0].u_bank.host_valid = 1'b1;
    repeat (16) @(negedge clk);
    release gen_bank[0].u_bank.host_valid;
    release gen_bank[0].u_bank.host_index;
    release gen_bank[0].u_bank.host_tag;
  endtask

  // Corrupt a valid word behind the bank's back
  task automatic corrupt_memory();
    logic [31:0] lpa = lpa_in_bank(1, 24'h00f100, 0);
    $display("fault: two bits flipped in bank 1 without telling the reference");
    make_valid(0, lpa, 32'h44, 32'h45);
    gen_bank[1].u_bank.u_sram.u_macro.memory[lpa[7:0]] = gen_bank[1].u_bank.u_sram.u_macro.memory[lpa[7:0]] ^ 64'h3;
    send_expect(0, OP_LOOKUP, lpa, 0, 0, 0, 0);
    settle();
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 256; index++) begin
        model_entry[bank][index] = 57'd0;
        model_poison[bank][index] = 0;
      end
      last_cycle[bank] = -10;
    end
    $display("map unit test, LANES=%0d, %0d banks, seed %0d, fault %s", LANES, BANKS, seed, fault);

    // Reset, then wait for the clearing pass
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (250) @(posedge clk);
    if (init_done || hup_ready || bank_req_ready != 0)
      fail("a port opened before the clearing pass ended");
    wait (init_done);
    repeat (4) @(posedge clk);
    if (!hup_ready)
      fail("hup_ready did not rise after the clearing pass");
    $display("test: clearing pass done at cycle %0d", cycle);
    compare_memory("after reset");

    test_rules();
    test_collisions();
    test_back_to_back();
    test_host_burst();
    test_injection();
    test_fan_in();
    test_pressure();
    test_random(20000);

    if (fault == "flood")
      flood_host_port();
    if (fault == "backdoor")
      corrupt_memory();

    settle();
    compare_memory("at the end");

    // Check counts and coverage
    for (int bank = 0; bank < BANKS; bank++) begin
      if (seen_corrected[bank] != expected_corrected[bank] ||
          seen_uncorrectable[bank] != expected_uncorrectable[bank])
        fail($sformatf("bank %0d counted %0d corrected and %0d uncorrectable reads, expected %0d and %0d",
                       bank, seen_corrected[bank], seen_uncorrectable[bank],
                       expected_corrected[bank], expected_uncorrectable[bank]));
    end
    for (int kind = 0; kind < 5; kind++) begin
      for (int entry_class = 0; entry_class < 3; entry_class++) begin
        if (table_hits[kind][entry_class] == 0)
          fail($sformatf("rules table cell op %0d class %0d never exercised", kind, entry_class));
      end
    end
    if (directed.num() != 0)
      fail($sformatf("%0d directed requests never answered", directed.num()));

    $display("      %0d responses, %0d host updates, worst host latency to R %0d cycles",
             responses, host_updates, latency_worst);
    $display("      worst response wait %0d cycles", response_wait_worst);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d failures)", failures);
      $fatal(1, "map unit test failed");
    end
  end

  // Give up on a hang
  initial begin
    #400000;
    $display("FAIL (timeout)");
    $fatal(1, "map unit test timed out");
  end

endmodule
