// Relocation lane testbench

`timescale 1ns/1ps

module ginan_lane_tb;

  localparam int LANE       = 5;
  localparam int MAX_BLOCKS = 32;
  localparam int PAGES      = 1024;

  // Page outcomes
  localparam int PAGE_NEW       = 0;
  localparam int PAGE_HIT       = 1;
  localparam int PAGE_IN_CMD    = 2;
  localparam int PAGE_COPIED    = 3;
  localparam int PAGE_DEFER_DUE = 4;
  localparam int PAGE_CANCEL_DUE = 5;
  localparam int PAGE_COMMITTED = 6;
  localparam int PAGE_CANCELLED = 7;
  localparam int PAGE_DEFERRED  = 8;
  localparam int PAGE_STALE     = 9;

  // Map cache entry states
  localparam int ENTRY_RESERVED = 1;
  localparam int ENTRY_VALID    = 2;

  typedef struct {
    int          due;
    int          op;
    bit [31:0]   lpa;
    bit [31:0]   ppa_a;
    bit [31:0]   ppa_b;
    bit [13:0]   id;
  } bank_op_t;

  typedef struct {
    int        state;
    bit [31:0] generation;
    bit [31:0] ppa;
  } entry_t;

  typedef struct {
    int        due;
    bit [31:0] lpa;
    bit [31:0] generation;
  } fill_t;

  typedef struct {
    int        due;
    bit [28:0] line;
    bit [31:0] generation;
  } line_t;

  typedef struct {
    int        due;
    int        slot;
    bit [31:0] destination;
  } completion_t;

  // Settings
  int blocks;
  int perf;
  int round_trip;
  int dram_latency;
  int cycle;
  int errors;

  // Victim data
  bit [21:0]  block_number [MAX_BLOCKS];
  bit [1:0]   block_victim [MAX_BLOCKS];
  bit [1023:0] block_bitmap [MAX_BLOCKS];
  bit [31:0]  block_lpa    [MAX_BLOCKS][PAGES];
  bit [31:0]  dram_ppa     [bit [31:0]];
  int         page_of_lpa  [bit [31:0]];
  int         window_sequence [MAX_BLOCKS][4];

  // Scoreboard
  int         outcome      [MAX_BLOCKS*PAGES];
  int         reserves     [MAX_BLOCKS*PAGES];
  bit [31:0]  destination  [MAX_BLOCKS*PAGES];
  bit         block_done   [MAX_BLOCKS];
  int         slot_block   [16];
  localparam int RECORDS = 64;
  int         command_page [RECORDS][2];
  int         command_two  [RECORDS];
  int         command_open [RECORDS];
  int         command_answers [RECORDS];
  int         commands_open;
  int         next_record;
  int         page_record [int];
  bit         tag_open   [16];
  int         tag_record [16];
  int         commands_peak;
  entry_t     cache        [bit [31:0]];
  bit         evict_after_reserve [bit [31:0]];
  int         fills_pending [bit [31:0]];

  // Counters
  longint     retired_total;
  int         swaps_seen;
  int         cancels_seen;
  int         defers_seen;
  int         swaps_expected;
  int         cancels_expected;
  int         defers_expected;
  int         waits_seen;
  int         stale_seen;
  int         blocks_finished;
  int         window_requests;
  int         window_start [$];

  // Clock and reset
  bit clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst;
  logic         init_done;
  logic         bm_wr_valid;
  logic [5:0]   bm_wr_addr;
  logic [255:0] bm_wr_data;
  logic         blk_valid;
  wire          blk_ready;
  logic [3:0]   blk_slot;
  logic [21:0]  blk_number;
  logic [1:0]   blk_victim;
  wire          done_valid;
  wire  [3:0]   done_slot;
  wire  [1:0]   done_victim;
  wire          win_valid;
  logic         win_ready;
  wire  [21:0]  win_block;
  wire  [1:0]   win_index;
  logic         rm_valid;
  wire          rm_ready;
  logic [255:0] rm_data;
  wire          ml_valid;
  logic         ml_ready;
  wire  [28:0]  ml_line;
  wire  [31:0]  ml_generation;
  logic         ml_done;
  wire          bank_req_valid;
  logic         bank_req_ready;
  wire  [111:0] bank_req_data;
  logic         bank_rsp_valid;
  logic [81:0]  bank_rsp_data;
  wire          cmd_valid;
  logic         cmd_ready;
  wire  [95:0]  cmd_data;
  logic         cmp_valid;
  logic [3:0]   cmp_slot;
  logic [31:0]  cmp_ppa;
  wire          dq_valid;
  logic         dq_ready;
  wire  [1:0]   dq_kind;
  wire  [31:0]  dq_lpa;
  wire  [31:0]  dq_ppa;
  wire  [4:0]   retire_count;
  wire          swap_event;
  wire          cancel_event;
  wire          defer_event;

  ginan_lane dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_done      (init_done),
    .lane_number    (4'(LANE)),
    .bm_wr_valid    (bm_wr_valid),
    .bm_wr_addr     (bm_wr_addr),
    .bm_wr_data     (bm_wr_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_slot       (blk_slot),
    .blk_number     (blk_number),
    .blk_victim     (blk_victim),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_victim    (done_victim),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_block      (win_block),
    .win_index      (win_index),
    .rm_valid       (rm_valid),
    .rm_ready       (rm_ready),
    .rm_data        (rm_data),
    .ml_valid       (ml_valid),
    .ml_ready       (ml_ready),
    .ml_line        (ml_line),
    .ml_generation  (ml_generation),
    .ml_done        (ml_done),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_data  (bank_req_data),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmp_valid      (cmp_valid),
    .cmp_slot       (cmp_slot),
    .cmp_ppa        (cmp_ppa),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_kind        (dq_kind),
    .dq_lpa         (dq_lpa),
    .dq_ppa         (dq_ppa),
    .dq_in_flight   (1'b0),
    .retire_count   (retire_count),
    .swap_event     (swap_event),
    .cancel_event   (cancel_event),
    .defer_event    (defer_event)
  );

  function automatic void fail(string message);
    $display("FAIL  cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors > 20)
      $fatal(1, "FAIL  too many errors");
  endfunction

  function automatic int chance(int percent);
    return (perf == 0) && ($urandom_range(99, 0) < percent);
  endfunction

  function automatic bit [31:0] victim_ppa(int page_id);
    return {block_number[page_id / PAGES], 10'(page_id % PAGES)};
  endfunction

  function automatic int final_outcome(int value);
    return (value == PAGE_COMMITTED) || (value == PAGE_CANCELLED) || (value == PAGE_DEFERRED) || (value == PAGE_STALE);
  endfunction

  function automatic int bank_of(bit [31:0] lpa);
    return int'((lpa[7:0] ^ lpa[15:8]) % 16);
  endfunction

  // Build the victim blocks
  task automatic build_blocks();
    bit [31:0] lpa;
    bit [31:0] base;
    int        pattern;
    int        page;
    for (int b = 0; b < blocks; b++) begin
      block_number[b] = 22'(b * 97 + 22'h0123 + (b << 12));
      block_victim[b] = 2'(b % 3);
      for (int w = 0; w < 4; w++) begin
        pattern = perf ? 0 : $urandom_range(5, 0);
        // Start most runs off a line boundary so that lines straddle beats
        base    = {$urandom(), 8'h00} + 32'($urandom_range(7, 0));
        for (int p = 0; p < 256; p++) begin
          page = w * 256 + p;
          case (pattern)
            0, 1, 2: block_bitmap[b][page] = 1'($urandom_range(1, 0));
            3:       block_bitmap[b][page] = 1'b0;
            4:       block_bitmap[b][page] = 1'b1;
            default: block_bitmap[b][page] = ($urandom_range(9, 0) == 0);
          endcase
          // Keep most LPAs in runs so map lines are shared
          lpa = (pattern == 2) ? $urandom() : base + 32'(p);
          while (block_bitmap[b][page] && page_of_lpa.exists(lpa))
            lpa = $urandom();
          block_lpa[b][page] = block_bitmap[b][page] ? lpa : $urandom();
          if (block_bitmap[b][page]) begin
            page_of_lpa[lpa] = b * PAGES + page;
            dram_ppa[lpa]    = chance(8) ? {2'b11, 30'($urandom())} : {block_number[b], 10'(page)};
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 12;
    if (!$value$plusargs("perf=%d", perf))
      perf = 0;
    if (!$value$plusargs("round_trip=%d", round_trip))
      round_trip = 0;
    if (!$value$plusargs("latency=%d", dram_latency))
      dram_latency = 100;
    if (blocks > MAX_BLOCKS)
      blocks = MAX_BLOCKS;
    errors = 0;
    build_blocks();
    $display("lane bench: %0d blocks, perf %0d, round trip %0d, DRAM latency %0d", blocks, perf, round_trip, dram_latency);
  end

  // Reset and init
  always @(posedge clk) begin
    cycle     <= cycle + 1;
    rst       <= (cycle < 8);
    init_done <= (cycle > 20);
  end

  initial begin
    cycle = 0;
    rst   = 1'b1;
    init_done = 1'b0;
  end

  // Fill engine: stage bitmaps and assign blocks
  int stage_block;
  int stage_step;
  int stage_slot;
  bit slot_free [16];
  int slots_allowed;

  initial begin
    stage_block = 0;
    stage_step  = 0;
    slots_allowed = 5;
    for (int s = 0; s < 16; s++) begin
      slot_free[s]  = 1'b1;
      slot_block[s] = -1;
    end
    bm_wr_valid = 1'b0;
    blk_valid   = 1'b0;
  end

  always @(posedge clk) begin
    bm_wr_valid <= 1'b0;
    if (init_done && stage_block < blocks) begin
      if (stage_step == 0) begin
        stage_slot = -1;
        for (int s = 0; s < slots_allowed; s++)
          if (slot_free[(s * 3 + stage_block) % 16] && stage_slot < 0)
            stage_slot = (s * 3 + stage_block) % 16;
        if (stage_slot >= 0) begin
          slot_free[stage_slot] = 1'b0;
          stage_step = 1;
        end
      end else if (stage_step <= 4) begin
        if (!chance(30)) begin
          bm_wr_valid <= 1'b1;
          bm_wr_addr  <= {4'(stage_slot), 2'(stage_step - 1)};
          bm_wr_data  <= block_bitmap[stage_block][256*(stage_step-1) +: 256];
          stage_step = stage_step + 1;
        end
      end else if (stage_step == 5) begin
        blk_valid  <= 1'b1;
        blk_slot   <= 4'(stage_slot);
        blk_number <= block_number[stage_block];
        blk_victim <= block_victim[stage_block];
        stage_step = 6;
      end else if (blk_valid && blk_ready) begin
        blk_valid <= 1'b0;
        slot_block[stage_slot] = stage_block;
        stage_block = stage_block + 1;
        stage_step  = 0;
      end
    end
  end

  // Fill engine: window requests and reverse-map beats
  int fill_block;
  int fill_window;
  int beat_next;
  int beat_time;
  bit window_open;
  int expected_block;
  int expected_window;

  initial begin
    window_open     = 1'b0;
    expected_block  = 0;
    expected_window = 0;
    win_ready       = 1'b0;
    rm_valid        = 1'b0;
    window_requests = 0;
  end

  always @(posedge clk) begin
    win_ready <= !window_open && (perf != 0 || !chance(40));
    if (win_valid && win_ready) begin
      if (window_open)
        fail("window requested while the last one is still filling");
      if (expected_block >= blocks || win_block != block_number[expected_block] || win_index != 2'(expected_window))
        fail($sformatf("window request for block %h window %0d out of order", win_block, win_index));
      fill_block  = expected_block;
      fill_window = expected_window;
      window_sequence[fill_block][fill_window] = window_requests;
      window_start.push_back(cycle);
      window_requests = window_requests + 1;
      window_open = 1'b1;
      beat_next   = 0;
      beat_time   = cycle + (perf ? dram_latency : $urandom_range(dram_latency + 20, 10));
      expected_window = expected_window + 1;
      if (expected_window == 4) begin
        expected_window = 0;
        expected_block  = expected_block + 1;
      end
    end

    if (rm_valid && rm_ready) begin
      rm_valid <= 1'b0;
      beat_next = beat_next + 1;
      beat_time = beat_time + 8 + (perf ? 0 : $urandom_range(6, 0));
      if (beat_next == 32)
        window_open = 1'b0;
    end else if (window_open && !rm_valid && cycle >= beat_time) begin
      rm_valid <= 1'b1;
      for (int j = 0; j < 8; j++)
        rm_data[32*j +: 32] <= block_lpa[fill_block][fill_window*256 + beat_next*8 + j];
    end
  end

  // Fill engine: map lines
  line_t lines [$];
  fill_t late_fills [$];

  initial begin
    ml_ready = 1'b0;
    ml_done  = 1'b0;
  end

  // Read an entry without creating it
  function automatic entry_t entry_of(bit [31:0] lpa);
    entry_t none;
    none.state      = 0;
    none.generation = 32'd0;
    none.ppa        = 32'd0;
    if (cache.exists(lpa))
      return cache[lpa];
    return none;
  endfunction

  task automatic apply_fill(bit [31:0] lpa, bit [31:0] generation);
    entry_t entry;
    fills_pending[lpa] = fills_pending[lpa] - 1;
    entry = entry_of(lpa);
    if (entry.state == ENTRY_RESERVED && entry.generation == generation) begin
      cache[lpa].state = ENTRY_VALID;
      cache[lpa].ppa   = dram_ppa.exists(lpa) ? dram_ppa[lpa] : $urandom();
    end
  endtask

  always @(posedge clk) begin
    line_t     entry;
    fill_t     late;
    bit [31:0] lpa;
    int        found;

    ml_ready <= perf != 0 || !chance(30);
    ml_done  <= 1'b0;

    if (ml_valid && ml_ready) begin
      if (ml_generation != {4'(LANE), 1'b1, 27'(window_requests - 1)})
        fail($sformatf("map-line generation %h, expected sequence %0d", ml_generation, window_requests - 1));
      found = 0;
      for (int p = 0; p < 256; p++) begin
        if (block_bitmap[fill_block][fill_window*256 + p] && block_lpa[fill_block][fill_window*256 + p][31:3] == ml_line)
          found = 1;
      end
      if (!found)
        fail($sformatf("map line %h holds no valid page of the filling window", ml_line));
      entry.due        = cycle + (perf ? dram_latency : $urandom_range(dram_latency, dram_latency / 5));
      entry.line       = ml_line;
      entry.generation = ml_generation;
      if (lines.size() > 0 && lines[$].due > entry.due)
        entry.due = lines[$].due;
      lines.push_back(entry);
    end

    if (lines.size() > 0 && lines[0].due <= cycle) begin
      entry = lines.pop_front();
      for (int j = 0; j < 8; j++) begin
        lpa = {entry.line, 3'(j)};
        fills_pending[lpa] = fills_pending.exists(lpa) ? fills_pending[lpa] + 1 : 1;
        if (chance(5)) begin
          late.due        = cycle + $urandom_range(900, 50);
          late.lpa        = lpa;
          late.generation = entry.generation;
          late_fills.push_back(late);
        end else begin
          bank_enter(3, lpa, entry.generation, 32'd0, 14'd0);
        end
      end
      ml_done <= 1'b1;
    end

    for (int i = late_fills.size() - 1; i >= 0; i--) begin
      if (late_fills[i].due <= cycle) begin
        apply_fill(late_fills[i].lpa, late_fills[i].generation);
        late_fills.delete(i);
      end
    end
  end

  // Map banks
  bank_op_t bank_queue [16][$];
  int       bank_last  [16];
  bit [81:0] responses [$];

  initial begin
    bank_req_ready = 1'b0;
    bank_rsp_valid = 1'b0;
    for (int k = 0; k < 16; k++)
      bank_last[k] = 0;
  end

  task automatic bank_execute(bank_op_t op);
    int        page_id;
    int        slot;
    int        half;
    bit [1:0]  result;
    bit [31:0] ppa;
    bit [31:0] victim;
    bit        present;
    entry_t    entry;

    present = cache.exists(op.lpa);
    entry   = entry_of(op.lpa);
    page_id = page_of_lpa.exists(op.lpa) ? page_of_lpa[op.lpa] : -1;
    result  = 2'd0;
    ppa     = 32'd0;

    case (op.op)
      2: begin
        if (page_id < 0) begin
          fail($sformatf("reserve of LPA %h that no valid page holds", op.lpa));
        end else begin
          reserves[page_id] = reserves[page_id] + 1;
          if (op.ppa_a != {4'(LANE), 1'b1, 27'(window_sequence[page_id / PAGES][(page_id % PAGES) / 256])})
            fail($sformatf("reserve generation %h for page %0d", op.ppa_a, page_id));
        end
        if (!present) begin
          cache[op.lpa].state      = ENTRY_RESERVED;
          cache[op.lpa].generation = op.ppa_a;
          cache[op.lpa].ppa        = op.ppa_a;
          if (chance(3))
            evict_after_reserve[op.lpa] = 1'b1;
        end
        if (evict_after_reserve.exists(op.lpa)) begin
          cache.delete(op.lpa);
          evict_after_reserve.delete(op.lpa);
        end
        // Answer the reserve, which lets the lane request its map line
        responses.push_back({op.id, 2'd2, 2'd0, op.lpa, 32'd0});
      end

      0: begin
        if (page_id < 0) begin
          fail($sformatf("lookup of LPA %h that no valid page holds", op.lpa));
        end else begin
          if (op.id[7:0] != 8'(page_id % 256))
            fail($sformatf("lookup id %h for page %0d", op.id, page_id));
          if (outcome[page_id] != PAGE_NEW)
            fail($sformatf("lookup of page %0d after its answer", page_id));
          victim = victim_ppa(page_id);
          if (entry.state == ENTRY_VALID) begin
            result = 2'd0;
            ppa    = entry.ppa;
            if (ppa == victim) begin
              outcome[page_id] = PAGE_HIT;
            end else begin
              outcome[page_id] = PAGE_STALE;
              stale_seen = stale_seen + 1;
            end
          end else if (entry.state == ENTRY_RESERVED) begin
            result     = 2'd2;
            waits_seen = waits_seen + 1;
            if (!fills_pending.exists(op.lpa) || fills_pending[op.lpa] == 0)
              fail($sformatf("lookup of page %0d waits on a reservation that no fill will complete", page_id));
          end else begin
            result = 2'd1;
            outcome[page_id] = PAGE_DEFER_DUE;
            defers_expected  = defers_expected + 1;
          end
        end
        responses.push_back({op.id, 2'd0, result, op.lpa, ppa});
      end

      1: begin
        // Find the command by the victim page, because the id names a tracker entry
        half = int'(op.id[0]);
        page_id = -1;
        for (int b = 0; b < blocks; b++)
          if (block_number[b] == op.ppa_a[31:10])
            page_id = b * PAGES + int'(op.ppa_a[9:0]);
        slot = page_record.exists(page_id) ? page_record[page_id] : -1;
        if (op.id[9:8] != 2'b01 || slot < 0 || command_open[slot] == 0 || command_page[slot][half] != page_id) begin
          fail($sformatf("compare-and-swap with id %h for no open command", op.id));
        end else begin
          if (op.lpa != block_lpa[page_id / PAGES][page_id % PAGES])
            fail($sformatf("compare-and-swap LPA %h for page %0d", op.lpa, page_id));
          if (op.ppa_a != victim_ppa(page_id))
            fail($sformatf("compare-and-swap victim %h for page %0d", op.ppa_a, page_id));
          if (op.ppa_b != destination[page_id])
            fail($sformatf("compare-and-swap destination %h, expected %h", op.ppa_b, destination[page_id]));
          if (outcome[page_id] != PAGE_COPIED)
            fail($sformatf("compare-and-swap of page %0d in state %0d", page_id, outcome[page_id]));
          if (entry.state == ENTRY_VALID && entry.ppa == op.ppa_a) begin
            cache[op.lpa].ppa = op.ppa_b;
            result = 2'd0;
            outcome[page_id] = PAGE_COMMITTED;
            swaps_expected   = swaps_expected + 1;
          end else if (entry.state == ENTRY_VALID) begin
            result = 2'd3;
            outcome[page_id] = PAGE_CANCEL_DUE;
            cancels_expected = cancels_expected + 1;
          end else begin
            result = 2'd1;
            outcome[page_id] = PAGE_DEFER_DUE;
            defers_expected  = defers_expected + 1;
          end
          command_answers[slot] = command_answers[slot] + 1;
          if (command_answers[slot] == command_two[slot] + 1) begin
            command_open[slot] = 0;
            commands_open      = commands_open - 1;
          end
        end
        responses.push_back({op.id, 2'd1, result, op.lpa, 32'd0});
      end

      3: begin
        apply_fill(op.lpa, op.ppa_a);
      end

      default: begin
        fail($sformatf("bank operation %0d", op.op));
      end
    endcase
  endtask

  // Queue an operation at its bank, in order behind the ones already there
  task automatic bank_enter(int kind, bit [31:0] lpa, bit [31:0] ppa_a, bit [31:0] ppa_b, bit [13:0] id);
    bank_op_t op;
    int       bank;
    op.op    = kind;
    op.lpa   = lpa;
    op.ppa_a = ppa_a;
    op.ppa_b = ppa_b;
    op.id    = id;
    bank     = bank_of(lpa);
    op.due   = cycle + (perf ? 10 : $urandom_range(20, 6));
    if (op.due <= bank_last[bank])
      op.due = bank_last[bank] + 1;
    bank_last[bank] = op.due;
    bank_queue[bank].push_back(op);
  endtask

  always @(posedge clk) begin
    bank_op_t op;

    bank_req_ready <= perf != 0 || !chance(20);

    if (bank_req_valid && bank_req_ready) begin
      if (bank_req_data[13:10] != 4'(LANE))
        fail($sformatf("request id %h names another lane", bank_req_data[13:0]));
      if (bank_req_data[111:110] == 2'd3)
        fail("lane sent a fill");
      bank_enter(int'(bank_req_data[111:110]), bank_req_data[109:78], bank_req_data[77:46], bank_req_data[45:14], bank_req_data[13:0]);
    end

    for (int k = 0; k < 16; k++) begin
      if (bank_queue[k].size() > 0 && bank_queue[k][0].due <= cycle) begin
        op = bank_queue[k].pop_front();
        bank_execute(op);
      end
    end

    bank_rsp_valid <= 1'b0;
    if (responses.size() > 0) begin
      bank_rsp_valid <= 1'b1;
      bank_rsp_data  <= responses.pop_front();
    end
  end

  // Copy back end
  completion_t completions [$];
  bit [31:0]   next_destination;

  initial begin
    cmd_ready        = 1'b0;
    cmp_valid        = 1'b0;
    next_destination = 32'h4000_0000;
    commands_open    = 0;
    commands_peak    = 0;
    next_record      = 0;
    for (int s = 0; s < RECORDS; s++)
      command_open[s] = 0;
    for (int t = 0; t < 16; t++)
      tag_open[t] = 0;
  end

  task automatic take_command(bit [95:0] data);
    int          tag;
    int          slot;
    int          two;
    int          page_id [2];
    completion_t done;
    bit [31:0]   source [2];

    tag       = int'(data[91:88]);
    slot      = next_record;
    two       = int'(data[87]);
    source[0] = data[86:55];
    source[1] = data[54:23];
    if (data[95:92] != 4'(LANE))
      fail($sformatf("command tag %h names another lane", data[95:88]));
    if (data[22:0] != 23'd0)
      fail("command low bits not zero");
    if (!two && source[1] != 32'd0)
      fail("one-page command with a second source");
    if (tag_open[tag])
      fail($sformatf("command on tag %0d before its completion", tag));
    if (command_open[slot] != 0)
      fail($sformatf("more than %0d commands open", RECORDS));
    next_record = (next_record + 1) % RECORDS;
    for (int h = 0; h <= two; h++) begin
      page_id[h] = -1;
      for (int b = 0; b < blocks; b++)
        if (block_number[b] == source[h][31:10])
          page_id[h] = b * PAGES + int'(source[h][9:0]);
      if (page_id[h] < 0) begin
        fail($sformatf("command source %h in no victim block", source[h]));
        return;
      end
      if (outcome[page_id[h]] != PAGE_HIT)
        fail($sformatf("page %0d copied in state %0d", page_id[h], outcome[page_id[h]]));
      outcome[page_id[h]]     = PAGE_IN_CMD;
      destination[page_id[h]] = next_destination + 32'(h);
      command_page[slot][h]   = page_id[h];
      page_record[page_id[h]] = slot;
      // Let the host rewrite or evict some entries before the commit
      if (chance(8) && cache.exists(block_lpa[page_id[h] / PAGES][page_id[h] % PAGES]))
        cache[block_lpa[page_id[h] / PAGES][page_id[h] % PAGES]].ppa = {2'b10, 30'($urandom())};
      else if (chance(5))
        cache.delete(block_lpa[page_id[h] / PAGES][page_id[h] % PAGES]);
    end
    if (two && page_id[0] / PAGES != page_id[1] / PAGES)
      fail("command pages of two blocks");
    command_two[slot]     = two;
    command_open[slot]    = 1;
    command_answers[slot] = 0;
    commands_open = commands_open + 1;
    if (commands_open > commands_peak)
      commands_peak = commands_open;
    if (commands_open > 20)
      fail("more than 20 commands open");
    tag_open[tag]    = 1;
    tag_record[tag]  = slot;
    done.due         = cycle + (round_trip > 0 ? round_trip : $urandom_range(250, 30));
    done.slot        = tag;
    done.destination = next_destination;
    completions.push_back(done);
    next_destination = next_destination + 32'd2;
  endtask

  always @(posedge clk) begin
    cmd_ready <= perf != 0 || !chance(40);
    if (cmd_valid && cmd_ready)
      take_command(cmd_data);

    cmp_valid <= 1'b0;
    for (int i = 0; i < completions.size(); i++) begin
      if (completions[i].due <= cycle) begin
        cmp_valid <= 1'b1;
        cmp_slot  <= 4'(completions[i].slot);
        cmp_ppa   <= completions[i].destination;
        tag_open[completions[i].slot] = 0;
        for (int h = 0; h <= command_two[tag_record[completions[i].slot]]; h++)
          outcome[command_page[tag_record[completions[i].slot]][h]] = PAGE_COPIED;
        completions.delete(i);
        break;
      end
    end
  end

  // Deferred queue
  int dq_hold;

  initial begin
    dq_ready = 1'b0;
    dq_hold  = 0;
  end

  always @(posedge clk) begin
    int page_id;

    if (dq_hold > 0)
      dq_hold = dq_hold - 1;
    else if (chance(1))
      dq_hold = $urandom_range(300, 50);
    dq_ready <= perf != 0 || (dq_hold == 0 && !chance(30));

    if (dq_valid && dq_ready) begin
      page_id = page_of_lpa.exists(dq_lpa) ? page_of_lpa[dq_lpa] : -1;
      if (page_id < 0) begin
        fail($sformatf("deferred LPA %h of no valid page", dq_lpa));
      end else if (dq_kind == 2'd0) begin
        if (outcome[page_id] != PAGE_DEFER_DUE)
          fail($sformatf("page %0d deferred in state %0d", page_id, outcome[page_id]));
        if (dq_ppa != victim_ppa(page_id))
          fail($sformatf("deferred PPA %h for page %0d", dq_ppa, page_id));
        outcome[page_id] = PAGE_DEFERRED;
      end else if (dq_kind == 2'd1) begin
        if (outcome[page_id] != PAGE_CANCEL_DUE)
          fail($sformatf("page %0d cancelled in state %0d", page_id, outcome[page_id]));
        if (dq_ppa != destination[page_id])
          fail($sformatf("cancelled copy at %h, expected %h", dq_ppa, destination[page_id]));
        outcome[page_id] = PAGE_CANCELLED;
      end else begin
        fail($sformatf("deferred-queue kind %0d", dq_kind));
      end
    end
  end

  // Block done and counters
  int finish_cycle;

  initial begin
    retired_total   = 0;
    blocks_finished = 0;
    swaps_seen      = 0;
    cancels_seen    = 0;
    defers_seen     = 0;
    swaps_expected  = 0;
    cancels_expected = 0;
    defers_expected = 0;
    waits_seen      = 0;
    stale_seen      = 0;
    finish_cycle    = 0;
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_done[b] = 1'b0;
    for (int i = 0; i < MAX_BLOCKS * PAGES; i++) begin
      outcome[i]  = PAGE_NEW;
      reserves[i] = 0;
    end
  end

  always @(posedge clk) begin
    int b;
    int open_pages;

    if (!rst) begin
      retired_total = retired_total + longint'(retire_count);
      swaps_seen    = swaps_seen + int'(swap_event);
      cancels_seen  = cancels_seen + int'(cancel_event);
      defers_seen   = defers_seen + int'(defer_event);
    end

    if (done_valid) begin
      b = slot_block[done_slot];
      if (b < 0) begin
        fail($sformatf("done for empty slot %0d", done_slot));
      end else begin
        if (block_done[b])
          fail($sformatf("second done for block %0d", b));
        if (done_victim != block_victim[b])
          fail($sformatf("done victim %0d for block %0d", done_victim, b));
        open_pages = 0;
        for (int p = 0; p < PAGES; p++)
          if (block_bitmap[b][p] && !final_outcome(outcome[b * PAGES + p]))
            open_pages = open_pages + 1;
        if (open_pages != 0)
          fail($sformatf("block %0d done with %0d valid pages open", b, open_pages));
        block_done[b] = 1'b1;
        blocks_finished = blocks_finished + 1;
        slot_block[done_slot] = -1;
        slot_free[done_slot]  = 1'b1;
        if (blocks_finished % 4 == 0 || blocks_finished == blocks)
          $display("  cycle %0d: %0d of %0d blocks done, %0d pages retired", cycle, blocks_finished, blocks, retired_total);
      end
    end

    if (blocks_finished == blocks && finish_cycle == 0)
      finish_cycle = cycle;
  end

  // Final checks
  always @(posedge clk) begin
    int valid_pages;
    int open_pages;
    int bad_reserves;

    if ((finish_cycle != 0 && cycle == finish_cycle + 100) || cycle == 600000) begin
      if (finish_cycle == 0)
        fail($sformatf("only %0d of %0d blocks done", blocks_finished, blocks));
      valid_pages  = 0;
      open_pages   = 0;
      bad_reserves = 0;
      for (int b = 0; b < blocks; b++)
        for (int p = 0; p < PAGES; p++)
          if (block_bitmap[b][p]) begin
            valid_pages = valid_pages + 1;
            if (!final_outcome(outcome[b * PAGES + p]))
              open_pages = open_pages + 1;
            if (reserves[b * PAGES + p] != 1)
              bad_reserves = bad_reserves + 1;
          end
      if (open_pages != 0)
        fail($sformatf("%0d valid pages never resolved", open_pages));
      if (bad_reserves != 0)
        fail($sformatf("%0d valid pages not reserved exactly once", bad_reserves));
      if (retired_total != longint'(blocks * PAGES))
        fail($sformatf("retired %0d pages, expected %0d", retired_total, blocks * PAGES));
      if (swaps_seen != swaps_expected || cancels_seen != cancels_expected || defers_seen != defers_expected)
        fail($sformatf("events swap %0d/%0d cancel %0d/%0d defer %0d/%0d", swaps_seen, swaps_expected,
                       cancels_seen, cancels_expected, defers_seen, defers_expected));
      if (commands_open != 0)
        fail($sformatf("%0d commands still open", commands_open));
      $display("  valid pages %0d: swapped %0d, cancelled %0d, deferred %0d, stale %0d, lookups waited %0d",
               valid_pages, swaps_seen, cancels_seen, defers_seen, stale_seen, waits_seen);
      $display("  tracker peak %0d commands, %0d windows", commands_peak, window_requests);
      if (window_requests > 4) begin
        $display("  window period %0d cycles (windows 2 to %0d), %0d cycles a window overall",
                 (window_start[window_requests - 1] - window_start[1]) / (window_requests - 2), window_requests,
                 (finish_cycle - window_start[0]) / window_requests);
        $display("  %0.3f pages retired a cycle", real'(blocks * PAGES) / real'(finish_cycle - window_start[0]));
      end
      if (errors == 0)
        $display("PASS  ginan_lane_tb");
      else
        $display("FAIL  ginan_lane_tb with %0d errors", errors);
      $finish;
    end
  end

endmodule
