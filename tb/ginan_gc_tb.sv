// Ginan-GC top-level testbench
`timescale 1ns/1ps
module ginan_gc_tb;
  import ginan_gc_model::*;

  localparam int PAGES_PER_VICTIM = 65536;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_HEAP_LO = 12'h010;
  localparam bit [11:0] ADDR_HEAP_HI = 12'h014;
  localparam bit [11:0] ADDR_HEAP_COUNT = 12'h018;
  localparam bit [11:0] ADDR_BLOCKLIST_LO = 12'h020;
  localparam bit [11:0] ADDR_BLOCKLIST_HI = 12'h024;
  localparam bit [11:0] ADDR_BITMAP_LO = 12'h028;
  localparam bit [11:0] ADDR_BITMAP_HI = 12'h02C;
  localparam bit [11:0] ADDR_REVMAP_LO = 12'h030;
  localparam bit [11:0] ADDR_REVMAP_HI = 12'h034;
  localparam bit [11:0] ADDR_MAPTABLE_LO = 12'h038;
  localparam bit [11:0] ADDR_MAPTABLE_HI = 12'h03C;
  localparam bit [11:0] ADDR_CREDITS = 12'h040;
  localparam bit [11:0] ADDR_RETIRED = 12'h050;
  localparam bit [11:0] ADDR_SWAPPED = 12'h054;
  localparam bit [11:0] ADDR_CANCELLED = 12'h058;
  localparam bit [11:0] ADDR_DEFERRED = 12'h05C;
  localparam bit [11:0] ADDR_CORRECTED = 12'h060;
  localparam bit [11:0] ADDR_UNCORRECTABLE = 12'h064;
  localparam bit [11:0] ADDR_VICTIMS_DONE = 12'h068;
  localparam bit [11:0] ADDR_DEFQ_STATUS = 12'h070;
  localparam bit [11:0] ADDR_DEFQ_LPA = 12'h074;
  localparam bit [11:0] ADDR_DEFQ_PPA = 12'h078;
  localparam bit [11:0] ADDR_INJECT_ADDR = 12'h080;
  localparam bit [11:0] ADDR_INJECT_CTRL = 12'h084;
  localparam bit [11:0] ADDRESSES_SHOWN[7] = '{12'h008, 12'h018, 12'h040, 12'h050, 12'h05C, 12'h068, 12'h070};

  // Clocks and resets
  real clk_period;
  real pclk_period;
  real pclk_start;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Ports
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic hup_valid;
  logic hup_ready;
  logic [63:0] hup_data;
  logic [575:0] wbus_in;
  logic [575:0] wbus_out;
  logic cpy_valid;
  logic [95:0] cpy_data;
  logic cpy_credit;
  logic cpy_link_up;
  logic cmp_valid;
  logic cmp_ready;
  logic [39:0] cmp_data;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  string test_name;
  int unsigned seed;
  longint unsigned watchdog_cycles;
  int victim_target;
  int host_period;
  bit [9:0] finished[$];
  bit [9:0] used_superblocks[$];
  int expected_corrected;
  int expected_uncorrectable;
  bit [8:0] expected_sticky;
  int directed_count;
  int deferred_polls;
  int full_polls;
  int pops;
  longint unsigned pop_cycles;
  bit quiet_firmware;
  bit quiet_transfer;

  ginan_gc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .hup_valid(hup_valid),
    .hup_ready(hup_ready),
    .hup_data(hup_data),
    .wbus_in(wbus_in),
    .wbus_out(wbus_out),
    .cpy_valid(cpy_valid),
    .cpy_data(cpy_data),
    .cpy_credit(cpy_credit),
    .cpy_link_up(cpy_link_up),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_data(cmp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ginan_gc_tb_dram u_dram (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  ginan_gc_tb_backend u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .cpy_valid(cpy_valid),
    .cpy_data(cpy_data),
    .cpy_credit(cpy_credit),
    .cpy_link_up(cpy_link_up),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_data(cmp_data)
  );

  ginan_gc_tb_host u_host (
    .clk(clk),
    .rst_n(rst_n),
    .hup_valid(hup_valid),
    .hup_ready(hup_ready),
    .hup_data(hup_data)
  );

  ginan_gc_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Settings from the command line
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.833;
    end
    if (!$value$plusargs("victims=%d", victim_target)) begin
      victim_target = 4;
    end
    if (!$value$plusargs("host_period=%d", host_period)) begin
      host_period = 4;
    end
    void'($urandom(seed));
    reset_settings(seed);
    cycle = 0;
    pclk_period = 10.0 + 0.001 * $urandom_range(7);
    pclk_start = 0.001 * $urandom_range(9999);
    watchdog_cycles = 400000;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_sticky = '0;
    directed_count = 0;
    deferred_polls = 0;
    full_polls = 0;
    pops = 0;
    pop_cycles = 0;
    quiet_firmware = 0;
    quiet_transfer = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    presetn = 0;
    wbus_in = '0;
  end

  // Core clock, split into whole picoseconds so that the period is exact
  initial begin
    clk = 0;
    #0.001;
    forever begin
      #(clk_period - $floor(clk_period * 500.0) / 1000.0) clk = 1;
      #($floor(clk_period * 500.0) / 1000.0) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #0.002;
    #(pclk_start);
    forever begin
      #(pclk_period / 2.0) pclk = 1;
      #(pclk_period / 2.0) pclk = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // Pass-through bus, checked every cycle
  logic [575:0] wbus_delay_1;
  logic [575:0] wbus_delay_2;
  longint unsigned wbus_cycles;
  initial begin
    wbus_delay_1 = '0;
    wbus_delay_2 = '0;
    wbus_cycles = 0;
  end

  always @(posedge clk) begin
    wbus_cycles++;
    if (wbus_cycles > 2) begin
      assert (wbus_out === wbus_delay_2)
      else bench_error($sformatf("wbus_out is not wbus_in of two cycles before (bits %0d differ)",
                                 $countones(wbus_out ^ wbus_delay_2)));
    end
    wbus_delay_2 <= wbus_delay_1;
    wbus_delay_1 <= wbus_in;
    for (int i = 0; i < 18; i++) begin
      wbus_in[32*i +: 32] <= $urandom();
    end
  end

  // Port rules around the core reset
  int reset_low_cycles;
  int cycles_since_reset;
  bit link_was_up;
  initial begin
    reset_low_cycles = 0;
    cycles_since_reset = 0;
    link_was_up = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      cycles_since_reset = 0;
      link_was_up = 0;
    end else begin
      reset_low_cycles = 0;
      cycles_since_reset++;
    end
    if (reset_low_cycles > 6 && (hup_ready || cmp_ready || axi_rready || axi_arvalid || cpy_valid || cpy_link_up)) begin
      bench_error($sformatf("in reset: hup_ready %0d cmp_ready %0d axi_rready %0d axi_arvalid %0d cpy_valid %0d cpy_link_up %0d",
                            hup_ready, cmp_ready, axi_rready, axi_arvalid, cpy_valid, cpy_link_up));
    end
    if (rst_n && cycles_since_reset <= 256 && (hup_ready || cpy_link_up || axi_arvalid || cpy_valid)) begin
      bench_error($sformatf("%0d cycles after reset, before the map cache can be clear: hup_ready %0d cpy_link_up %0d",
                            cycles_since_reset, hup_ready, cpy_link_up));
    end
    if (rst_n && link_was_up && !cpy_link_up) begin
      bench_error("cpy_link_up fell outside a reset");
    end
    if (rst_n && cpy_link_up) begin
      link_was_up = 1;
    end
  end

  // Watchdog, scaled for fewer lanes
  function automatic longint unsigned watchdog_limit();
    return watchdog_cycles * 8 / longint'(lane_count);
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit()) begin
      bench_error($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
    if (error_count > error_limit) begin
      finish_run();
    end
  end

  task automatic finish_run();
    $display("test %s, seed %0d: %0d cycles, %0d commands, %0d completions, %0d AXI requests, %0d host updates",
             test_name, seed, cycle, u_backend.commands, u_backend.completions, u_dram.requests, host_update_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset sequences at the minimum lengths
  task automatic core_reset();
    rst_n <= 0;
    #(4.0 * pclk_period + 8.0 * clk_period);
    rst_n <= 1;
  endtask

  task automatic apb_reset();
    presetn <= 0;
    #(4.0 * pclk_period);
    presetn <= 1;
  endtask

  task automatic both_resets();
    rst_n <= 0;
    presetn <= 0;
    #(4.0 * pclk_period);
    presetn <= 1;
    #(8.0 * clk_period);
    rst_n <= 1;
  endtask

  // Start a new core epoch after a core reset
  task automatic after_core_reset();
    start_epoch();
    finished.delete();
    expected_order.delete();
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_sticky = '0;
  endtask

  // Wait for the map cache clear and check the ports that it opens
  task automatic wait_init();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_apb.read(ADDR_STATUS);
      status = u_apb.read_data;
      polls++;
      if (polls > 40) begin
        bench_error("STATUS.init_done never rose after reset");
        finish_run();
      end
    end while (u_apb.error_response || u_apb.aborted || !status[0]);
    wait_cycles(4);
    if (!hup_ready || !cmp_ready || !cpy_link_up) begin
      bench_error($sformatf("after init: hup_ready %0d cmp_ready %0d cpy_link_up %0d", hup_ready, cmp_ready,
                            cpy_link_up));
    end
    $display("init done at cycle %0d", cycle);
  endtask

  task automatic program_bases();
    u_apb.write_ok(ADDR_BLOCKLIST_LO, blocklist_base[31:0]);
    u_apb.write_ok(ADDR_BLOCKLIST_HI, {24'b0, blocklist_base[39:32]});
    u_apb.write_ok(ADDR_BITMAP_LO, bitmap_base[31:0]);
    u_apb.write_ok(ADDR_BITMAP_HI, {24'b0, bitmap_base[39:32]});
    u_apb.write_ok(ADDR_REVMAP_LO, revmap_base[31:0]);
    u_apb.write_ok(ADDR_REVMAP_HI, {24'b0, revmap_base[39:32]});
    u_apb.write_ok(ADDR_MAPTABLE_LO, maptable_base[31:0]);
    u_apb.write_ok(ADDR_MAPTABLE_HI, {24'b0, maptable_base[39:32]});
    u_apb.expect_read(ADDR_BLOCKLIST_LO, blocklist_base[31:0], '1, "BLOCKLIST_BASE lo");
    u_apb.expect_read(ADDR_MAPTABLE_HI, {24'b0, maptable_base[39:32]}, '1, "MAPTABLE_BASE hi");
  endtask

  // Take the lane count from ID, since the bench cannot set the parameter
  task automatic read_lanes();
    bit [31:0] id;
    u_apb.read_ok(ADDR_ID, id);
    if (id[31:16] != 16'h6c01 || id[15:8] != 2 * id[7:0] || id[7:0] < 1 || id[7:0] > 10) begin
      bench_error($sformatf("ID reads %08h", id));
      finish_run();
    end
    lane_count = int'(id[7:0]);
    window_cache.delete();
    $display("ID: %0d lanes, %0d banks", lane_count, id[15:8]);
  endtask

  // Reset everything from a random start and bring the engine up
  task automatic bring_up();
    wait_cycles(2 + $urandom_range(20));
    both_resets();
    after_core_reset();
    wait_init();
    read_lanes();
    program_bases();
  endtask

  function automatic bit [9:0] fresh_superblock();
    bit [9:0] superblock;
    bit taken;
    do begin
      superblock = 10'($urandom_range(1023));
      taken = 0;
      foreach (used_superblocks[i]) begin
        taken |= used_superblocks[i] == superblock;
      end
    end while (taken);
    used_superblocks.push_back(superblock);
    return superblock;
  endfunction

  function automatic bit [63:0] candidate(bit [9:0] superblock, int age, int valid, int invalid);
    return {4'b0, 17'(invalid), 17'(valid), 16'(age), superblock};
  endfunction

  function automatic bit [63:0] random_candidate(bit [9:0] superblock);
    return candidate(superblock, 1 + $urandom_range(65534), 1 + $urandom_range(40000), 1 + $urandom_range(40000));
  endfunction

  task automatic insert(bit [63:0] entry);
    u_apb.write_ok(ADDR_HEAP_LO, entry[31:0]);
    u_apb.write_ok(ADDR_HEAP_HI, entry[63:32]);
  endtask

  // Insert victims in a random order and predict the extraction order
  task automatic insert_victims(bit [63:0] entries[$]);
    bit [63:0] ranked[$];
    ranked = entries;
    sort_candidates(ranked);
    foreach (ranked[i]) begin
      expected_order.push_back(ranked[i][9:0]);
    end
    entries.shuffle();
    foreach (entries[i]) begin
      insert(entries[i]);
    end
  endtask

  // Insert candidates in the given order and predict the extraction order
  task automatic insert_in_order(bit [63:0] entries[$]);
    bit [63:0] ranked[$];
    ranked = entries;
    sort_candidates(ranked);
    foreach (ranked[i]) begin
      expected_order.push_back(ranked[i][9:0]);
    end
    foreach (entries[i]) begin
      insert(entries[i]);
    end
  endtask

  // Pop one deferred entry if there is one
  task automatic pop_deferred(output int entries);
    bit [31:0] status;
    bit [31:0] lpa;
    deferred_entry_t entry;
    longint unsigned start;
    longint unsigned seen;
    start = cycle;
    u_apb.read_ok(ADDR_DEFQ_STATUS, status);
    seen = cycle;
    entries = int'(status[4:0]);
    deferred_polls++;
    full_polls += entries == 16;
    if (entries > 16) begin
      bench_error($sformatf("DEFQ_STATUS reports %0d entries", entries));
    end
    if (entries > 0) begin
      u_apb.read_ok(ADDR_DEFQ_LPA, lpa);
      u_apb.read_ok(ADDR_DEFQ_PPA, entry.ppa);
      pops++;
      pop_cycles += cycle - start;
      entry.kind = status[9:8];
      entry.lpa = lpa;
      deferred_popped.push_back(entry);
      if (entry.kind == 2'd2) begin
        finished.push_back(lpa[9:0]);
        $display("firmware: superblock %0d done at cycle %0d", lpa[9:0], cycle);
        check_done_after_copies(lpa[9:0], seen);
      end else if (entry.kind == 2'd3) begin
        bench_error($sformatf("deferred entry of kind 3 (LPA %08h)", lpa));
      end
    end
  endtask

  // Firmware loop until the given number of victims is done, then the cycle of that poll
  task automatic serve_until_done(int target, int limit, output longint unsigned done_cycle);
    int entries;
    bit [31:0] done;
    longint unsigned start;
    start = cycle;
    done_cycle = 0;

    // Fewer lanes take proportionally longer
    limit = limit * 8 / lane_count;
    forever begin
      if (quiet_firmware) begin
        quiet_transfer = 1;
        u_apb.read(ADDR_VICTIMS_DONE);
        quiet_transfer = 0;
        continue;
      end
      pop_deferred(entries);
      if (entries == 0) begin
        done_cycle = cycle;
        u_apb.read_ok(ADDR_VICTIMS_DONE, done);
        if (int'(done) >= target && finished.size() >= target) begin
          break;
        end
      end
      if (cycle - start > longint'(limit)) begin
        bench_error($sformatf("only %0d of %0d victims done after %0d cycles", finished.size(), target, limit));
        show_state();
        finish_run();
      end
    end
  endtask

  // Print what the partners see, to help find a stall
  task automatic show_state();
    bit [31:0] value;
    $display("state: axi_rready %0d axi_arvalid %0d hup_ready %0d cmp_ready %0d cpy_link_up %0d credits held %0d",
             axi_rready, axi_arvalid, hup_ready, cmp_ready, cpy_link_up, u_backend.credits_held);
    $display("state: %0d beats waiting in DRAM, %0d commands out, %0d held, last AXI request at cycle %0d",
             u_dram.waiting_beats(), u_backend.outstanding_count, u_backend.held.size(), u_dram.last_request_cycle);
    $display("state: axi_rvalid %0d with ID %0h, beats waiting by ID%s", axi_rvalid, axi_rid, u_dram.waiting_by_id());
    foreach (ADDRESSES_SHOWN[i]) begin
      u_apb.read(ADDRESSES_SHOWN[i]);
      $display("state: register %03h reads %08h", ADDRESSES_SHOWN[i], u_apb.read_data);
    end
  endtask

  // Let the copies and host updates settle and empty the deferred queue
  task automatic settle();
    int entries;
    int waited;
    u_host.period = 0;
    waited = 0;
    while (u_backend.outstanding_count > 0 || u_backend.held.size() > 0 || u_host.waiting.size() > 0) begin
      wait_cycles(16);
      waited += 16;
      if (waited > 20000) begin
        bench_error($sformatf("%0d copy commands never completed", u_backend.outstanding_count));
        break;
      end
    end
    wait_cycles(100);
    do begin
      pop_deferred(entries);
    end while (entries > 0);
  endtask

  // Compare the counters with the model and the back end
  task automatic check_counters();
    u_apb.expect_read(ADDR_RETIRED, PAGES_PER_VICTIM * finished.size(), '1, "RETIRED");
    u_apb.expect_read(ADDR_SWAPPED, expected_swapped, '1, "SWAPPED");
    u_apb.expect_read(ADDR_CANCELLED, expected_cancelled, '1, "CANCELLED");
    u_apb.expect_read(ADDR_DEFERRED, expected_deferred, '1, "DEFERRED");
    u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED");
    u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE");
    u_apb.expect_read(ADDR_VICTIMS_DONE, finished.size(), '1, "VICTIMS_DONE");
    u_apb.expect_read(ADDR_CREDITS, u_backend.credits_held, '1, "CREDITS");
    u_apb.expect_read(ADDR_DEFQ_STATUS, 0, 32'h1F, "DEFQ_STATUS");
    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b000101}, 32'h1FF, "STATUS");
  endtask

  task automatic check_epoch();
    settle();
    check_victims(finished);
    check_counters();
  endtask

  // Directed pages
  function automatic bit [31:0] directed_lpa();
    directed_count++;
    return {20'hA5000 + 20'(directed_count * 3), 12'(directed_count * 7)};
  endfunction

  function automatic bit [31:0] add_page(bit [9:0] superblock, int index, int page, bit [31:0] lpa,
                                         int allowed, bit owner);
    bit [31:0] ppa;
    ppa = {victim_block(superblock, 6'(index)), 10'(page)};
    page_valid_override[ppa] = 1;
    page_lpa_override[ppa] = lpa;
    if (owner) begin
      lpa_owner_override[lpa] = ppa;
      directed_map[lpa] = ppa;
    end
    if (allowed != 0) begin
      allowed_override[ppa] = allowed;
    end
    window_cache.delete();
    return ppa;
  endfunction

  function automatic bit [31:0] plain_page(bit [9:0] superblock, int index, int page);
    return add_page(superblock, index, page, directed_lpa(), 1 << OUT_SWAP, 1);
  endfunction

  function automatic bit [7:0] bank_of(bit [31:0] lpa);
    return 8'((lpa[7:0] ^ lpa[15:8]) % (2 * lane_count));
  endfunction

  // Run one victim that is already described, with firmware serving the queue
  task automatic run_one(bit [9:0] superblock, int limit);
    longint unsigned done_cycle;
    insert_victims('{candidate(superblock, 100, 100, 100)});
    serve_until_done(finished.size() + 1, limit, done_cycle);
  endtask

  // Hold an LPA-run workload to max_deferred_percent and min_rate where they are given
  task automatic check_lpa_bounds(real deferred_percent, real rate);
    real max_deferred_percent;
    real min_rate;
    max_deferred_percent = 100.0;
    min_rate = 0.0;
    void'($value$plusargs("max_deferred_percent=%f", max_deferred_percent));
    void'($value$plusargs("min_rate=%f", min_rate));
    if (deferred_percent > max_deferred_percent || rate < min_rate) begin
      bench_error($sformatf("runs of %0d LPAs: %0.1f%% of valid pages deferred and %0.3f pages a cycle, against at most %0.1f%% and at least %0.3f",
                            lpa_run, deferred_percent, rate, max_deferred_percent, min_rate));
    end
  endtask

  // Sustained workload, LPAs in runs or scattered
  task automatic test_workload(bit scattered_mode);
    bit [63:0] entries[$];
    int victim_cycles;
    longint unsigned done_cycle;
    bit [31:0] retired;
    bit [31:0] deferred;
    real rate;
    real min_rate;
    real deferred_percent;
    int valid_pages;
    scattered = scattered_mode;
    void'($value$plusargs("lpa_run=%d", lpa_run));
    if (lpa_run < 0 || lpa_run > 256 || (lpa_run & (lpa_run - 1)) != 0) begin
      bench_error($sformatf("lpa_run=%0d is not a power of two up to 256", lpa_run));
      finish_run();
    end

    // Scattered LPAs are bound by the read channel, and LPA runs by firmware popping the pages that
    // cache conflicts defer, so allow more per victim
    if ((scattered_mode || lpa_run > 0) && !$test$plusargs("victims=")) begin
      victim_target = 1;
    end
    victim_cycles = lpa_run > 0 ? 2000000 : (scattered_mode ? 100000 : 70000);
    watchdog_cycles = longint'(victim_cycles * victim_target + 30000);
    bring_up();

    // Insert the victims, the first two with equal scores
    for (int i = 0; i < victim_target; i++) begin
      entries.push_back(random_candidate(fresh_superblock()));
    end
    if (victim_target >= 2) begin
      entries[1] = candidate(entries[1][9:0], int'(entries[0][25:10]), int'(entries[0][42:26]),
                             int'(entries[0][59:43]));
    end
    insert_victims(entries);
    valid_pages = 0;
    foreach (entries[i]) begin
      valid_pages += victim_valid_pages(entries[i][9:0]);
    end
    u_apb.expect_read(ADDR_HEAP_COUNT, victim_target, '1, "HEAP_COUNT");
    u_apb.expect_read(ADDR_STATUS, 32'h1, 32'h1F, "STATUS before run");

    // Start the host stream and the engine
    foreach (entries[i]) begin
      u_host.victim_superblocks.push_back(entries[i][9:0]);
    end
    u_host.victim_percent = 12;
    u_host.period = host_period;
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    u_apb.expect_read(ADDR_STATUS, 32'h2, 32'h2, "STATUS.busy");
    serve_until_done(victim_target, victim_cycles * victim_target, done_cycle);
    u_apb.read_ok(ADDR_RETIRED, retired);
    rate = real'(retired) / real'(done_cycle - u_dram.first_request_cycle);
    $display("%0d pages retired in %0d cycles, %0d host updates, %0d cycles with hup_ready low",
             retired, done_cycle - u_dram.first_request_cycle, u_host.sent, u_host.refused_cycles);
    if (lpa_run > 0) begin
      u_apb.read_ok(ADDR_DEFERRED, deferred);
      deferred_percent = 100.0 * real'(deferred) / real'(valid_pages);
      $display("FIGURE retired_pages_per_cycle_lpa_runs %0.3f", rate);
      $display("FIGURE deferred_pages_per_cycle_lpa_runs %0.4f", real'(deferred) / real'(done_cycle - u_dram.first_request_cycle));
      $display("FIGURE deferred_percent_lpa_runs %0.1f", deferred_percent);
      $display("runs of %0d LPAs: %0d pages deferred of %0d valid, %0d deferred-queue pops at %0.1f cycles each, queue full at %0d of %0d polls",
               lpa_run, deferred, valid_pages, pops, real'(pop_cycles) / real'(pops > 0 ? pops : 1), full_polls,
               deferred_polls);
      check_lpa_bounds(deferred_percent, rate);
    end else if (scattered_mode) begin
      $display("FIGURE retired_pages_per_cycle_scattered %0.3f", rate);
      if (lane_count == 8 && (rate < 1.2 || rate > 2.4)) begin
        bench_error($sformatf("scattered rate %0.3f is far from the predicted 1.6 to 1.8 pages a cycle", rate));
      end
    end else begin
      $display("FIGURE retired_pages_per_cycle %0.3f", rate);
      if ($value$plusargs("min_rate=%f", min_rate) && rate < min_rate) begin
        bench_error($sformatf("%0.3f pages a cycle is below the target of %0.3f", rate, min_rate));
      end
    end
    u_apb.write_ok(ADDR_CTRL, 32'h0);
    check_epoch();
  endtask

  // Bank collisions: a host update swept around the lookup (kinds 0 to 2) and the commit (kinds 1
  // and 2) of a directed page. Kind 0 writes the page's own entry, kind 1 a valid entry at another
  // index of the bank, kind 2 the page's index with another tag.
  localparam int COLLISION_LOOKUPS = 32;
  localparam int COLLISION_CASES = 48;
  bit [31:0] collision_page[COLLISION_CASES];
  bit [31:0] collision_lpa[COLLISION_CASES];
  bit [31:0] collision_update[COLLISION_CASES];
  bit [31:0] collision_value[COLLISION_CASES];
  int collision_kind[COLLISION_CASES];
  int collision_offset[COLLISION_CASES];
  bit collision_sent[COLLISION_CASES];
  bit collision_released[COLLISION_CASES];

  function automatic bit [31:0] other_index_lpa(bit [31:0] lpa);
    bit [31:0] other;
    for (int d = 1; d < 256; d++) begin
      other = {lpa[31:8], lpa[7:0] ^ 8'(d)};
      if (bank_of(other) == bank_of(lpa)) begin
        return other;
      end
    end
    return lpa;
  endfunction

  // Describe the pages, the held lines and commands, and the updates of every case
  task automatic collision_setup(bit [9:0] first_victim, bit [9:0] second_victim);
    bit at_commit;
    int n;
    int index;
    int page;
    bit [31:0] lpa;
    for (int i = 0; i < COLLISION_CASES; i++) begin
      at_commit = i >= COLLISION_LOOKUPS;
      n = at_commit ? i - COLLISION_LOOKUPS : i;
      index = 48 + n % 16;
      page = at_commit ? 600 + 2 * n : 20 + 256 * (n / 16) + 2 * (n % 16);
      collision_kind[i] = (!at_commit && n < 16) ? 0 : 1 + n % 2;
      collision_offset[i] = at_commit ? n / 2 - 4 : (n < 16 ? 3 * n - 6 : 6 * ((n - 16) / 2) - 6);
      collision_sent[i] = 0;
      collision_released[i] = 0;
      lpa = directed_lpa();
      collision_lpa[i] = lpa;
      case (collision_kind[i])
        0: begin
          // A copy looked up before the update lands must be cancelled, else the page is dropped
          collision_page[i] = add_page(first_victim, index, page, lpa, (1 << OUT_DROPPED) | (1 << OUT_CANCEL), 1);
          collision_update[i] = lpa;
          collision_value[i] = add_page(second_victim, index, page, lpa, 1 << OUT_SWAP, 0);
        end
        1: begin
          collision_page[i] = add_page(first_victim, index, page, lpa, 1 << OUT_SWAP, 1);
          collision_update[i] = other_index_lpa(lpa);
          void'(add_page(first_victim, index, page + 1, collision_update[i], 0, 1));
          collision_value[i] = add_page(second_victim, index, page + 1, collision_update[i], 1 << OUT_SWAP, 0);
        end
        default: begin
          collision_page[i] = add_page(first_victim, index, page, lpa, 1 << OUT_SWAP, 1);
          collision_update[i] = lpa ^ 32'h0100_0000;
          collision_value[i] = {HOST_SALT, 26'(i)};
        end
      endcase
      if (at_commit || collision_kind[i] == 0) begin
        u_backend.hold_page.push_back(collision_page[i]);
      end
      if (!at_commit) begin
        u_dram.hold_line.push_back(lpa[31:3]);
      end
    end
  endtask

  // Send one case's host update around the release of its map line
  task automatic collision_at_lookup(int i);
    bit [28:0] line;
    line = collision_lpa[i][31:3];
    while (!u_dram.line_waiting(line)) begin
      @(posedge clk);
    end
    if (collision_offset[i] <= 0) begin
      u_host.push(collision_update[i], collision_value[i]);
      wait_cycles(-collision_offset[i]);
      u_dram.release_line(line);
    end else begin
      u_dram.release_line(line);
      wait_cycles(collision_offset[i]);
      u_host.push(collision_update[i], collision_value[i]);
    end
    collision_sent[i] = 1;
    $display("collision: kind %0d, host update %0d cycles after map line %08h at cycle %0d", collision_kind[i],
             collision_offset[i], {line, 3'b0}, cycle);
  endtask

  // Release held commands: lookup cases once their update has been taken for 8 cycles, commit cases
  // around their own host update
  task automatic collision_commits();
    bit [31:0] update;
    while (finished.size() == 0) begin
      for (int i = 0; i < COLLISION_CASES; i++) begin
        if (collision_released[i] || !u_backend.is_held(collision_page[i])) begin
          continue;
        end
        update = collision_update[i];
        if (i < COLLISION_LOOKUPS) begin
          if (collision_sent[i] && host_first_cycle.exists(update) && cycle >= host_first_cycle[update] + 8) begin
            u_backend.release_page(collision_page[i], 0);
            collision_released[i] = 1;
          end
        end else begin
          $display("collision: kind %0d, host update %0d cycles after the completion of page %08h",
                   collision_kind[i], collision_offset[i], collision_page[i]);
          if (collision_offset[i] <= 0) begin
            u_host.push(update, collision_value[i]);
            wait_cycles(-collision_offset[i]);
            u_backend.release_page(collision_page[i], 0);
          end else begin
            u_backend.release_page(collision_page[i], 0);
            wait_cycles(collision_offset[i]);
            u_host.push(update, collision_value[i]);
          end
          collision_sent[i] = 1;
          collision_released[i] = 1;
        end
      end
      @(posedge clk);
    end
  endtask

  // Report how the lookup sweep fell, and require it to straddle the lookup
  task automatic collision_report();
    int copied;
    string text;
    copied = 0;
    text = "";
    for (int i = 0; i < 16; i++) begin
      text = {text, copy_count.exists(collision_page[i]) ? " C" : " D"};
      copied += copy_count.exists(collision_page[i]);
      if (!collision_sent[i] || !collision_released[i] && copy_count.exists(collision_page[i])) begin
        bench_error($sformatf("collision case %0d never ran", i));
      end
    end
    $display("collision: same entry, offsets -6 to 39 by 3, copied (C) or dropped (D):%s", text);
    if (copied == 0 || copied == 16) begin
      bench_error("the lookup sweep does not straddle the lookup; move its offsets");
    end
    for (int i = 16; i < COLLISION_CASES; i++) begin
      if (!collision_sent[i]) begin
        bench_error($sformatf("collision case %0d never ran", i));
      end
    end
  endtask

  // Hold copies until every lane has all 16 tracker slots out, then release them. Lane 0's last command
  // comes while the released ones commit, so it takes a tracker entry beyond the 16 tags. Hold it for
  // 2000 cycles, far longer than the rest of the victim takes, so that a victim reported done without it
  // is popped while it is still out.
  task automatic check_tracker_slots(bit [31:0] late_page);
    int per_lane[16];
    bit full;
    longint unsigned deadline;
    deadline = cycle + 40000;
    do begin
      wait_cycles(16);
      foreach (per_lane[l]) begin
        per_lane[l] = 0;
      end
      foreach (u_backend.held[i]) begin
        per_lane[u_backend.held[i].tag[7:4]]++;
      end
      full = 1;
      for (int l = 0; l < lane_count; l++) begin
        full &= per_lane[l] == 16;
      end
    end while (!full && cycle < deadline);
    for (int l = 0; l < lane_count; l++) begin
      if (per_lane[l] != 16) begin
        bench_error($sformatf("lane %0d holds %0d commands, expected all 16 tracker slots", l, per_lane[l]));
      end
    end
    $display("race: every lane holds 16 commands at cycle %0d", cycle);
    u_backend.hold_page.delete();
    u_backend.hold_page.push_back(late_page);
    while (u_backend.held.size() > 0) begin
      u_backend.release_page(u_backend.held[0].first, 0);
    end

    // Release lane 0's last command late
    while (!u_backend.is_held(late_page) && cycle < deadline) begin
      @(posedge clk);
    end
    if (!u_backend.is_held(late_page)) begin
      bench_error($sformatf("no copy command for page %08h after the tracker slots were released", late_page));
    end
    u_backend.release_page(late_page, 2000);
    $display("race: completion of page %08h held for 2000 cycles from cycle %0d", late_page, cycle);
  endtask

  // Requests that meet on one map entry
  task automatic test_race();
    bit [9:0] first_victim;
    bit [9:0] second_victim;
    bit [31:0] sweep_page[16];
    bit [31:0] sweep_lpa[16];
    bit [31:0] sweep_target[16];
    bit [31:0] lonely_lpa;
    bit [31:0] lonely;
    bit [31:0] lonely_destination;
    bit [31:0] shared_lpa;
    bit [31:0] twin_lpa;
    bit [31:0] twin_first;
    bit [31:0] twin_second;
    bit [31:0] evicted_lpa;
    bit [31:0] forward_lpa;
    bit [31:0] forward_page;
    bit [31:0] filler_lpa;
    bit forward_done;
    bit sweep_done[16];
    bit twin_updated;
    bit twin_released;
    bit [31:0] slot_pages[$];
    bit [31:0] late_page;
    int last_block;
    int handled;
    int offset;
    longint unsigned done_cycle;
    sparse = 1;
    watchdog_cycles = 150000;
    bring_up();
    first_victim = fresh_superblock();
    second_victim = fresh_superblock();

    // Host update against commit, swept over 16 offsets
    for (int k = 0; k < 16; k++) begin
      sweep_lpa[k] = directed_lpa();
      sweep_page[k] = add_page(first_victim, 16 + k, 37 + 64 * k, sweep_lpa[k], 0, 1);
      sweep_target[k] = add_page(second_victim, 16 + k, 100 + k, sweep_lpa[k], 1 << OUT_SWAP, 0);
      u_backend.hold_page.push_back(sweep_page[k]);
      sweep_done[k] = 0;
    end

    // Host update of an uncached LPA in the cached entry's slot
    lonely_lpa = directed_lpa();
    lonely = add_page(first_victim, 40, 500, lonely_lpa, 1 << OUT_SWAP, 1);
    lonely_destination = add_page(second_victim, 41, 300, lonely_lpa, 1 << OUT_SWAP, 0);
    u_backend.destination_override[lonely] = lonely_destination;

    // One LPA in two lanes, so that one reservation is kept and one fill is dropped
    shared_lpa = directed_lpa();
    void'(add_page(first_victim, 2, 77, shared_lpa, 1 << OUT_SWAP, 1));
    void'(add_page(first_victim, 3, 78, shared_lpa, 1 << OUT_DROPPED, 0));

    // Two commits to one entry
    twin_lpa = directed_lpa();
    twin_first = add_page(first_victim, 0, 10, twin_lpa, 1 << OUT_CANCEL, 1);
    twin_second = add_page(first_victim, 8, 20, twin_lpa, 1 << OUT_SWAP, 0);
    u_backend.hold_page.push_back(twin_first);
    u_backend.hold_page.push_back(twin_second);
    twin_updated = 0;
    twin_released = 0;

    // A later reservation in the window evicts an earlier one
    evicted_lpa = directed_lpa();
    void'(add_page(first_victim, 5, 3, evicted_lpa, 1 << OUT_LOOKUP_DEFER, 1));
    void'(add_page(first_victim, 5, 200, evicted_lpa ^ 32'h1000, 1 << OUT_SWAP, 1));

    // Update one entry twice, with two updates of other entries in its bank between and one after, so
    // that the second update finds the first in the write buffer. Keep the burst short, because
    // hup_ready falls after a few more and lets the buffer drain.
    forward_lpa = directed_lpa();
    forward_page = add_page(first_victim, 44, 600, forward_lpa, 1 << OUT_SWAP, 1);
    u_backend.hold_page.push_back(forward_page);
    forward_done = 0;

    collision_setup(first_victim, second_victim);
    for (int i = 0; i < COLLISION_LOOKUPS; i++) begin
      fork
        automatic int case_index = i;
        collision_at_lookup(case_index);
      join_none
    end

    insert_victims('{candidate(first_victim, 100, 100, 100)});
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    fork
      collision_commits();
      begin
        handled = 0;
        while (handled < 18) begin
          if (!forward_done && u_backend.is_held(forward_page)) begin
            u_host.push(forward_lpa, {HOST_SALT, 26'h77});
            for (int k = 1; k <= 3; k++) begin
              filler_lpa = {8'hC3, 16'h0, 8'(bank_of(forward_lpa) + 2 * lane_count * k)};
              if (filler_lpa[7:0] == forward_lpa[7:0]) begin
                filler_lpa[7:0] += 8'(2 * lane_count * 4);
              end
              u_host.push(filler_lpa, {HOST_SALT, 26'(k)});
              if (k == 2) begin
                u_host.push(forward_lpa, forward_page);
              end
            end
            $display("race: %0d host updates around LPA %08h in bank %0d", u_host.waiting.size(), forward_lpa,
                     bank_of(forward_lpa));
            while (u_host.waiting.size() > 0) begin
              @(posedge clk);
            end
            wait_cycles(30);
            u_backend.release_page(forward_page, 0);
            forward_done = 1;
            handled++;
          end
          @(posedge clk);
          for (int k = 0; k < 16; k++) begin
            if (!sweep_done[k] && u_backend.is_held(sweep_page[k])) begin
              offset = k - 8;
              $display("race: host update %0d cycles after the completion of page %08h", offset, sweep_page[k]);
              if (offset <= 0) begin
                u_host.push(sweep_lpa[k], sweep_target[k]);
                wait_cycles(-offset);
                u_backend.release_page(sweep_page[k], 0);
              end else begin
                u_backend.release_page(sweep_page[k], 0);
                wait_cycles(offset);
                u_host.push(sweep_lpa[k], sweep_target[k]);
              end
              sweep_done[k] = 1;
              handled++;
            end
          end
          if (!twin_updated && u_backend.is_held(twin_first)) begin
            u_host.push(twin_lpa, twin_second);
            twin_updated = 1;
          end
          if (!twin_released && u_backend.is_held(twin_second)) begin
            u_backend.release_page(twin_first, 0);
            u_backend.release_page(twin_second, 0);
            twin_released = 1;
            handled++;
          end
        end
      end
      serve_until_done(1, 100000, done_cycle);
    join
    settle();
    collision_report();

    // Send the uncached update, then run the victim that reads every result back. The last window of
    // each lane's last block holds enough held copies to need all of its tracker slots, and two
    // commands more.
    for (int l = 0; l < lane_count; l++) begin
      last_block = l + lane_count * ((63 - l) / lane_count);
      for (int i = 0; i < 36; i++) begin
        slot_pages.push_back(plain_page(second_victim, last_block, 800 + 3 * i));
        u_backend.hold_page.push_back(slot_pages[slot_pages.size() - 1]);
      end
      if (l == 0) begin
        late_page = slot_pages[slot_pages.size() - 1];
      end
    end
    u_host.push(lonely_lpa ^ 32'h2000, {HOST_SALT, 26'h1234});
    wait_cycles(50);
    fork
      run_one(second_victim, 100000);
      check_tracker_slots(late_page);
    join
    check_epoch();
  endtask

  // Entry of one bank and index in the single-bit sweep. Each LPA has a map line of its own, because
  // a fill word of a shared line could read and correct the entry before its commit does.
  function automatic bit [31:0] sweep_entry_lpa(int bank, int index);
    bit [31:0] lpa;
    for (int upper = 0; upper < 256; upper++) begin
      lpa = {8'hE7, 8'(index), 8'(upper), 8'(index)};
      if (bank_of(lpa) == bank) begin
        return lpa;
      end
    end
    return lpa;
  endfunction

  // Store one page's entry again with its own victim page and one bit inverted
  task automatic inject_single(bit [31:0] page, bit [31:0] lpa, int position, ref bit [12:0] armed_address);
    bit [12:0] address;
    address = {bank_of(lpa)[4:0], lpa[7:0]};
    if (address != armed_address) begin
      u_apb.write_ok(ADDR_INJECT_ADDR, {19'b0, address});
      armed_address = address;
    end
    u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, 1'b0, 6'b0, 6'(position), 1'b1});
    u_host.push(lpa, page);
    expected_corrected++;
  endtask

  // Release a held command once its host updates have been taken and stored
  task automatic release_after_updates(bit [31:0] page);
    while (u_host.waiting.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    u_backend.release_page(page, 0);
  endtask

  // A single-bit error at each of the 64 stored bits in every bank, so that every syndrome occurs in
  // every decoder. The commit that reads the entry must correct it and still swap.
  task automatic sweep_single_errors();
    int banks;
    bit [9:0] superblock;
    bit [31:0] lpa;
    bit [31:0] page;
    bit [31:0] first;
    bit [31:0] second;
    bit two;
    bit found;
    int idle;
    int entries;
    bit taken[bit [31:0]];
    bit [31:0] sweep_lpas[$];
    bit [31:0] lpa_of_sweep[bit [31:0]];
    int position_of[bit [31:0]];
    bit [12:0] armed_address;
    bit [31:0] corrected;
    bit [31:0] corrected_before;
    bit [31:0] uncorrectable_before;
    int remaining;
    longint unsigned done_cycle;
    banks = 2 * lane_count;
    superblock = fresh_superblock();
    for (int bank = 0; bank < banks; bank++) begin
      for (int position = 0; position < 64; position++) begin
        lpa = sweep_entry_lpa(bank, position);
        page = add_page(superblock, position, 64 * bank + 5, lpa, 1 << OUT_SWAP, 1);
        lpa_of_sweep[page] = lpa;
        position_of[page] = position;
        sweep_lpas.push_back(lpa);
        u_backend.hold_page.push_back(page);
      end
    end
    armed_address = '1;
    idle = 0;
    insert_victims('{candidate(superblock, 100, 100, 100)});
    remaining = banks * 64;

    // Take the held commands in order, one or two pages each
    while (remaining > 0 && cycle < watchdog_limit()) begin
      found = 0;
      foreach (u_backend.held[i]) begin
        if (!taken.exists(u_backend.held[i].first)) begin
          first = u_backend.held[i].first;
          second = u_backend.held[i].second;
          two = u_backend.held[i].two;
          found = 1;
          break;
        end
      end
      // Drain the deferred queue when no command comes, because a lane waits while it is full
      if (!found) begin
        @(posedge clk);
        idle++;
        if (idle % 1000 == 0) begin
          do begin
            pop_deferred(entries);
          end while (entries > 0);
        end
        continue;
      end
      idle = 0;
      taken[first] = 1;
      inject_single(first, lpa_of_sweep[first], position_of[first], armed_address);
      remaining--;
      if (two) begin
        inject_single(second, lpa_of_sweep[second], position_of[second], armed_address);
        remaining--;
      end
      fork
        automatic bit [31:0] held_page = first;
        release_after_updates(held_page);
      join_none
      if (remaining % 128 == 0) begin
        $display("ecc: %0d of %0d single-bit errors injected at cycle %0d", banks * 64 - remaining, banks * 64, cycle);
      end
    end
    serve_until_done(finished.size() + 1, 200000, done_cycle);
    u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1, "INJECT_CTRL.arm after the sweep");
    u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED after the single-bit sweep");
    u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE after the single-bit sweep");
    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b0}, 32'h1C0, "STATUS sticky bits after the single-bit sweep");

    // Update every swept entry twice in a row, so that the second update takes the first from the
    // bank pipeline. The corrected entries were written back clean, and nothing was injected, so the
    // counters must not move.
    u_apb.read_ok(ADDR_CORRECTED, corrected_before);
    u_apb.read_ok(ADDR_UNCORRECTABLE, uncorrectable_before);
    foreach (sweep_lpas[i]) begin
      u_host.push(sweep_lpas[i], {HOST_SALT, 26'(2 * i)});
      u_host.push(sweep_lpas[i], {HOST_SALT, 26'(2 * i + 1)});
      if (i % 64 == 63) begin
        while (u_host.waiting.size() > 0) begin
          @(posedge clk);
        end
      end
    end
    wait_cycles(50);

    // Read every entry once more, one bank after another, so that a bad stored word is seen
    for (int index = 0; index < 64; index++) begin
      for (int bank = 0; bank < banks; bank++) begin
        u_host.push(sweep_lpas[64 * bank + index], {HOST_SALT, 26'(4096 + 64 * bank + index)});
      end
    end
    while (u_host.waiting.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(50);
    u_apb.read_ok(ADDR_CORRECTED, corrected);
    if (corrected != corrected_before) begin
      bench_error($sformatf("CORRECTED moved from %0d to %0d over %0d forwarded host updates with no error",
                            corrected_before, corrected, 2 * sweep_lpas.size()));
    end
    u_apb.expect_read(ADDR_UNCORRECTABLE, uncorrectable_before, '1, "UNCORRECTABLE after forwarded host updates");
    $display("ecc: %0d single-bit errors in %0d banks corrected by cycle %0d, CORRECTED %0d", banks * 64, banks,
             cycle, corrected);
  endtask

  // Send host updates to entries of the single-bit sweep in one bank, back to back, and let them drain
  task automatic burst_updates(int bank, int positions[$], ref int serial);
    foreach (positions[i]) begin
      u_host.push(sweep_entry_lpa(bank, positions[i]), {HOST_SALT, 26'(16 * serial + i)});
    end
    serial++;
    while (u_host.waiting.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(30);
  endtask

  // Bursts of host updates through each bank's write buffer, with an injection armed on entry 0 of the
  // single-bit sweep. A burst of ten from its first write is the longest that reaches a bank with no gap.
  task automatic sweep_buffer_bursts();
    int positions[$];
    int serial;
    bit [31:0] entry_lpa;
    serial = 0;
    for (int bank = 0; bank < 2 * lane_count; bank++) begin
      entry_lpa = sweep_entry_lpa(bank, 0);
      u_apb.write_ok(ADDR_INJECT_ADDR, {19'b0, 5'(bank), entry_lpa[7:0]});

      // Write the same index in every other bank first, which must leave the injection armed
      u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, 1'b0, 6'b0, 6'(bank), 1'b1});
      for (int other = 0; other < 2 * lane_count; other++) begin
        if (other != bank) begin
          u_host.push(sweep_entry_lpa(other, 0), {HOST_SALT, 26'(16 * serial + other)});
        end
      end
      burst_updates(bank, '{}, serial);
      u_apb.expect_read(ADDR_INJECT_CTRL, 32'h1, 32'h1,
                        $sformatf("INJECT_CTRL.arm after writes of entry 0 in the banks other than %0d", bank));

      // Update entry 0 twice with 0 to 8 other entries between. A trailing update keeps the bank busy, so
      // that the second update finds the first in W or in buffer slots 0 to 5, and without it (8 between)
      // the first is being drained. The first stores the injected bit, and the second must overwrite it.
      for (int between = 0; between <= 8; between++) begin
        positions = '{0};
        for (int i = 1; i <= between; i++) begin
          positions.push_back(i);
        end
        positions.push_back(0);
        if (between < 8) begin
          positions.push_back(9);
        end
        u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, 1'b0, 6'b0, 6'(7 * between + bank), 1'b1});
        burst_updates(bank, positions, serial);
        u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1,
                          $sformatf("INJECT_CTRL.arm after a burst in bank %0d", bank));
        burst_updates(bank, '{0}, serial);
        u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1,
                          $sformatf("CORRECTED after entry 0 of bank %0d was updated twice with %0d writes between",
                                    bank, between));
      end

      // Put entry 0 at each place of a burst of ten, so that the buffer drains it from each depth. Only
      // entry 0 may take the injected bit, and the next update of it corrects the bit.
      for (int place = 0; place < 10; place++) begin
        positions = '{};
        for (int i = 1; i < 10; i++) begin
          positions.push_back(i);
        end
        positions.insert(place, 0);
        u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, 1'b0, 6'b0, 6'(5 * place + bank), 1'b1});
        burst_updates(bank, positions, serial);
        u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1,
                          $sformatf("INJECT_CTRL.arm after a burst in bank %0d with entry 0 at place %0d", bank,
                                    place));
        burst_updates(bank, '{0}, serial);
        expected_corrected++;
        u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1,
                          $sformatf("CORRECTED after entry 0 of bank %0d was drained from place %0d of ten",
                                    bank, place));
      end
      $display("ecc: write-buffer bursts in bank %0d done at cycle %0d", bank, cycle);
    end
  endtask

  // Error injection in every field, on the lookup and on the commit
  task automatic test_ecc();
    int bit_a[10] = '{5, 40, 56, 60, 3, 33, 56, 57, 9, 9};
    int bit_b[10] = '{0, 0, 0, 0, 17, 50, 61, 63, 0, 20};
    bit [9:0] superblock;
    bit [31:0] lpa;
    bit [31:0] ppa;
    bit is_double;
    bit on_commit;
    int allowed;
    longint unsigned done_cycle;
    sparse = 1;
    watchdog_cycles = 650000;
    // Keep DRAM reads short, because each case runs a whole victim
    if (!$test$plusargs("latency_max=")) begin
      u_dram.latency_min = 4;
      u_dram.latency_max = 12;
    end
    bring_up();
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    sweep_single_errors();
    sweep_buffer_bursts();
    for (int c = 0; c < 10; c++) begin
      is_double = bit_b[c] != 0;
      on_commit = c >= 8;
      superblock = fresh_superblock();
      lpa = directed_lpa();
      if (on_commit) begin
        allowed = is_double ? (1 << OUT_COMMIT_DEFER) : (1 << OUT_CANCEL);
      end else begin
        allowed = is_double ? (1 << OUT_LOOKUP_DEFER) : (1 << OUT_SWAP);
      end
      ppa = add_page(superblock, c % 8, 40 + c, lpa, allowed, 1);
      void'(plain_page(superblock, 9 + c, 700));
      $display("ecc: case %0d, bits %0d and %0d, %s, page %08h in bank %0d index %0d", c, bit_a[c], bit_b[c],
               on_commit ? "commit" : "lookup", ppa, bank_of(lpa), lpa[7:0]);
      if (c == 2) begin
        u_dram.error_beats = 1;
        expected_sticky[8] = 1;
      end
      if (!on_commit) begin
        u_apb.write_ok(ADDR_INJECT_ADDR, {19'b0, bank_of(lpa)[4:0], lpa[7:0]});
        u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, is_double, 6'(bit_b[c]), 6'(bit_a[c]), 1'b1});
        u_apb.expect_read(ADDR_INJECT_CTRL, 32'h1, 32'h1, "INJECT_CTRL.arm before use");
        run_one(superblock, 60000);
      end else begin
        u_backend.hold_page.push_back(ppa);
        insert_victims('{candidate(superblock, 100, 100, 100)});
        while (!u_backend.is_held(ppa) && cycle < watchdog_limit()) begin
          wait_cycles(1);
        end

        // Corrupt the host update that lands between the lookup and the commit
        u_apb.write_ok(ADDR_INJECT_ADDR, {19'b0, bank_of(lpa)[4:0], lpa[7:0]});
        u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, is_double, 6'(bit_b[c]), 6'(bit_a[c]), 1'b1});
        u_host.push(lpa, {HOST_SALT, 26'(c)});
        wait_cycles(30);
        u_backend.release_page(ppa, 0);
        serve_until_done(finished.size() + 1, 60000, done_cycle);
      end
      u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1, "INJECT_CTRL.arm after use");
      if (is_double) begin
        expected_uncorrectable++;
        expected_sticky[6] = 1;
      end else begin
        expected_corrected++;
      end
      u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED");
      u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE");
      u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b0}, 32'h1C0, "STATUS sticky bits");
    end
    check_epoch();

    // Clear the sticky bits
    u_apb.write_ok(ADDR_STATUS, 32'h140);
    expected_sticky = '0;
    u_apb.expect_read(ADDR_STATUS, 32'h5, 32'h1FF, "STATUS after write-one-to-clear");
  endtask

  // Credits, link-up and a full deferred queue
  task automatic test_credit();
    bit [9:0] first_victim;
    bit [9:0] second_victim;
    bit [31:0] status;
    bit [31:0] lpa;
    bit [31:0] cancel_lpa[10];
    bit [31:0] cancel_page[10];
    int entries;
    longint unsigned done_cycle;
    sparse = 1;
    watchdog_cycles = 150000;
    u_backend.grant_enable = 0;
    fork
      bring_up();
      begin
        wait (!rst_n);
        wait (rst_n);
        u_backend.grant_once = 3;
      end
    join
    if (u_backend.credits_before_link != 3) begin
      bench_error($sformatf("%0d credit pulses before cpy_link_up, expected 3", u_backend.credits_before_link));
    end
    u_apb.expect_read(ADDR_CREDITS, 0, '1, "CREDITS after pulses before link-up");

    // No credit, then one, then two
    first_victim = fresh_superblock();
    for (int i = 0; i < 40; i++) begin
      void'(plain_page(first_victim, i % 8, 3 + 50 * (i / 8)));
    end
    insert_victims('{candidate(first_victim, 100, 100, 100)});
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(4000);
    if (u_backend.commands != 0) begin
      bench_error($sformatf("%0d copy commands with no credit", u_backend.commands));
    end
    u_backend.grant_once = 1;
    wait_cycles(400);
    if (u_backend.commands != 1) begin
      bench_error($sformatf("%0d copy commands for one credit", u_backend.commands));
    end
    u_apb.expect_read(ADDR_CREDITS, 0, '1, "CREDITS after one command");
    u_backend.grant_once = 2;
    wait_cycles(400);
    if (u_backend.commands != 3) begin
      bench_error($sformatf("%0d copy commands for three credits", u_backend.commands));
    end
    // Keep the pool small, but above the one held command of every lane
    u_backend.pool = lane_count + 4;
    u_backend.grant_enable = 1;
    serve_until_done(1, 60000, done_cycle);

    // Fill the deferred queue and stop popping it
    second_victim = fresh_superblock();
    for (int i = 0; i < 20; i++) begin
      lpa = directed_lpa();
      void'(add_page(second_victim, i % 8, 1 + 8 * (i / 8), lpa, 1 << OUT_LOOKUP_DEFER, 1));
      void'(add_page(second_victim, i % 8, 200 + i / 8, lpa ^ 32'h1000, 1 << OUT_SWAP, 1));
    end

    // One copy per lane, scanned before the queue fills and cancelled while it is full
    for (int i = 0; i < lane_count; i++) begin
      cancel_lpa[i] = directed_lpa();
      cancel_page[i] = add_page(second_victim, i, 600, cancel_lpa[i], 1 << OUT_CANCEL, 1);
      u_backend.hold_page.push_back(cancel_page[i]);
    end
    insert_victims('{candidate(second_victim, 100, 100, 100)});
    do begin
      wait_cycles(200);
      u_apb.read_ok(ADDR_DEFQ_STATUS, status);
    end while (status[4:0] < 16 && cycle < watchdog_limit() - 20000);
    wait_cycles(3000);
    u_apb.expect_read(ADDR_DEFQ_STATUS, 16, 32'h1F, "DEFQ_STATUS while full");
    u_apb.expect_read(ADDR_STATUS, 32'h12, 32'h12, "STATUS busy and queue not empty");
    u_apb.expect_read(ADDR_VICTIMS_DONE, 1, '1, "VICTIMS_DONE while the queue is full");

    // Let every lane reach its next deferred page and wait with it
    wait_cycles(12000);
    u_apb.expect_read(ADDR_DEFQ_STATUS, 16, 32'h1F, "DEFQ_STATUS before the cancelled commits");
    for (int i = 0; i < lane_count; i++) begin
      if (!u_backend.is_held(cancel_page[i])) begin
        bench_error($sformatf("no copy command for page %08h before the queue filled", cancel_page[i]));
      end
      u_host.push(cancel_lpa[i], {HOST_SALT, 26'(i + 40)});
    end
    wait_cycles(30);
    for (int i = 0; i < lane_count; i++) begin
      u_backend.release_page(cancel_page[i], 0);
    end
    wait_cycles(1000);
    u_apb.expect_read(ADDR_DEFQ_STATUS, 16, 32'h1F, "DEFQ_STATUS after the cancelled commits");
    $display("credit: deferred queue full at cycle %0d, popping again", cycle);
    serve_until_done(2, 60000, done_cycle);
    check_epoch();
  endtask

  // One point of the reset sweep over an APB transfer
  task automatic sweep_point(int kind, real offset, bit [31:0] pattern);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [63:0] entry;
    bit swept_ok;
    bit swept_error;
    bit swept_aborted;
    bit first_ok;
    u_apb.read_ok(ADDR_HEAP_COUNT, count_before);
    entry = random_candidate(10'($urandom_range(1023)));
    u_apb.write_ok(ADDR_HEAP_LO, entry[31:0]);
    fork
      begin
        u_apb.write(ADDR_HEAP_HI, entry[63:32]);
        swept_ok = !u_apb.error_response && !u_apb.aborted;
        swept_error = u_apb.error_response;
        swept_aborted = u_apb.aborted;
      end
      begin
        wait (apb_psel === 1'b1);
        #(offset);
        case (kind)
          0: core_reset();
          1: apb_reset();
          default: both_resets();
        endcase
      end
    join

    // Access in the first cycle after the reset ends
    u_apb.write(ADDR_INJECT_ADDR, pattern);
    first_ok = !u_apb.error_response && !u_apb.aborted;
    if (!first_ok && (kind == 1 || u_apb.aborted)) begin
      bench_error($sformatf("first access after reset kind %0d at %0.3f ns failed", kind, offset));
    end
    u_apb.expect_read(ADDR_INJECT_ADDR, first_ok ? pattern : 32'h0, 32'h1FFF, "INJECT_ADDR after reset");
    u_apb.read_ok(ADDR_HEAP_COUNT, count_after);

    // Check that the swept insert ran at most once
    if (kind == 0) begin
      if (swept_aborted) begin
        bench_error($sformatf("transfer aborted by a core reset at %0.3f ns", offset));
      end
      if (count_after != 0) begin
        bench_error($sformatf("heap holds %0d after a core reset at %0.3f ns", count_after, offset));
      end
    end else if (kind == 1) begin
      if (swept_ok && count_after != count_before + 1) begin
        bench_error($sformatf("insert answered OKAY but heap went %0d to %0d, APB reset at %0.3f ns",
                              count_before, count_after, offset));
      end
      if (count_after != count_before && count_after != count_before + 1) begin
        bench_error($sformatf("heap went %0d to %0d, APB reset at %0.3f ns", count_before, count_after, offset));
      end
      if (swept_error) begin
        bench_error($sformatf("insert ended with apb_pslverr, APB reset at %0.3f ns", offset));
      end
    end else if (count_after != 0) begin
      bench_error($sformatf("heap holds %0d after both resets at %0.3f ns", count_after, offset));
    end
    if (kind != 1) begin
      after_core_reset();
      wait_init();
    end
  endtask

  // Each reset swept over the cycles of an APB transfer
  task automatic test_reset_sweep();
    realtime start;
    real duration;
    real step;
    int points;
    bit [63:0] entry;
    if (!$value$plusargs("reset_step_ns=%f", step)) begin
      step = 1.5 * clk_period;
    end
    watchdog_cycles = 600000;
    bring_up();
    entry = random_candidate(10'd1);
    u_apb.write_ok(ADDR_HEAP_LO, entry[31:0]);
    wait (apb_psel === 1'b0);
    fork
      u_apb.write_ok(ADDR_HEAP_HI, entry[63:32]);
      begin
        wait (apb_psel === 1'b1);
        start = $realtime;
        wait (apb_psel === 1'b0);
        duration = $realtime - start;
      end
    join
    $display("reset sweep: an insert takes %0.1f ns, step %0.3f ns", duration, step);
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (real offset = 0.0; offset < duration + pclk_period; offset += step) begin
        sweep_point(kind, offset, 32'(points * 13 + 1));
        points++;
      end
      $display("reset sweep: kind %0d done at cycle %0d, %0d points", kind, cycle, points);
    end
  endtask

  // Registers right after a core reset
  task automatic check_reset_values();
    u_apb.expect_read(ADDR_CTRL, 0, '1, "CTRL after reset");
    u_apb.expect_read(ADDR_HEAP_COUNT, 0, '1, "HEAP_COUNT after reset");
    u_apb.expect_read(ADDR_RETIRED, 0, '1, "RETIRED after reset");
    u_apb.expect_read(ADDR_SWAPPED, 0, '1, "SWAPPED after reset");
    u_apb.expect_read(ADDR_VICTIMS_DONE, 0, '1, "VICTIMS_DONE after reset");
    u_apb.expect_read(ADDR_DEFQ_STATUS, 0, '1, "DEFQ_STATUS after reset");
    u_apb.expect_read(ADDR_BITMAP_LO, 0, '1, "BITMAP_BASE after reset");
    u_apb.expect_read(ADDR_STATUS, 32'h5, 32'h1FF, "STATUS after reset");
    u_apb.expect_read(ADDR_CREDITS, u_backend.credits_held, '1, "CREDITS after reset");
  endtask

  // Start traffic and hit it with a reset at a random cycle
  task automatic reset_in_traffic(int kind);
    bit [63:0] entries[$];
    bit [31:0] id;
    entries.push_back(random_candidate(fresh_superblock()));
    entries.push_back(random_candidate(fresh_superblock()));
    insert_victims(entries);
    u_host.victim_superblocks.delete();
    u_host.victim_superblocks.push_back(entries[0][9:0]);
    u_host.victim_superblocks.push_back(entries[1][9:0]);
    u_host.period = host_period;
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(2000 + $urandom_range(6000));
    $display("reset: kind %0d at cycle %0d with %0d commands out", kind, cycle, u_backend.outstanding_count);
    if (kind == 0) begin
      fork
        core_reset();
        begin
          u_apb.read(ADDR_ID);
          if (!u_apb.error_response) begin
            bench_error("APB read during a core reset did not end with apb_pslverr");
          end
        end
      join
    end else begin
      both_resets();
    end
    u_apb.read(ADDR_CTRL);
    if (!u_apb.error_response && u_apb.read_data != 0) begin
      bench_error($sformatf("CTRL reads %08h in the first access after reset", u_apb.read_data));
    end
    after_core_reset();
    wait_init();
    check_reset_values();
    program_bases();
  endtask

  // Resets in mid-traffic, then a full run that must refill the cleared cache
  task automatic test_reset_traffic();
    bit [9:0] superblock;
    longint unsigned done_cycle;
    valid_percent = 25;
    watchdog_cycles = 260000;
    bring_up();
    u_host.victim_percent = 12;
    for (int kind = 0; kind < 2; kind++) begin
      reset_in_traffic(kind);
      superblock = used_superblocks[used_superblocks.size() - 2];
      insert_victims('{candidate(superblock, 100, 100, 100)});
      u_host.victim_superblocks.delete();
      u_host.victim_superblocks.push_back(superblock);
      u_host.period = host_period;
      u_apb.write_ok(ADDR_CTRL, 32'h1);
      if (kind == 0) begin
        fork
          serve_until_done(1, 80000, done_cycle);
          begin
            wait_cycles(2000 + $urandom_range(4000));
            quiet_firmware = 1;
            wait (quiet_transfer && apb_psel === 1'b1);
            #(0.01 * $urandom_range(6000));
            $display("reset: APB reset alone at cycle %0d", cycle);
            apb_reset();
            quiet_firmware = 0;
          end
        join
      end else begin
        serve_until_done(1, 80000, done_cycle);
      end
      u_apb.write_ok(ADDR_CTRL, 32'h0);
      check_epoch();
    end
  endtask

  // Registers, errors and a full heap
  task automatic test_apb();
    bit [11:0] read_only[] = '{ADDR_ID, ADDR_HEAP_COUNT, ADDR_CREDITS, ADDR_RETIRED, ADDR_SWAPPED, ADDR_CANCELLED,
                               ADDR_DEFERRED, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_VICTIMS_DONE,
                               ADDR_DEFQ_STATUS, ADDR_DEFQ_LPA, ADDR_DEFQ_PPA};
    bit [11:0] unmapped[] = '{12'h00C, 12'h01C, 12'h044, 12'h048, 12'h04C, 12'h06C, 12'h07C, 12'h088,
                              12'h08C, 12'h100, 12'h7F0, 12'hFFC};
    bit [11:0] read_write[] = '{ADDR_BLOCKLIST_LO, ADDR_BLOCKLIST_HI, ADDR_BITMAP_LO, ADDR_BITMAP_HI,
                                ADDR_REVMAP_LO, ADDR_REVMAP_HI, ADDR_MAPTABLE_LO, ADDR_MAPTABLE_HI,
                                ADDR_INJECT_ADDR, ADDR_INJECT_CTRL, ADDR_CTRL};
    bit [31:0] read_write_mask[] = '{32'hFFFF_FF00, 32'hFF, 32'hFFFF_FF80, 32'hFF, 32'hFFFF_FFE0, 32'hFF,
                                     32'hFFFF_FFE0, 32'hFF, 32'h1FFF, 32'h3FFF, 32'h1};
    bit [31:0] refused_blocklist[] = '{32'hFFFF_FFE0, 32'h1234_5601, 32'h0000_0040, 32'h0000_0080,
                                       32'h0000_0F80, 32'h0000_0FE0};
    bit [31:0] refused_bitmap[] = '{32'hFFFF_FFE0, 32'h89AB_CD01, 32'h0000_0020, 32'h0000_0040,
                                    32'h0000_0F40, 32'h0000_0FC0};
    bit [63:0] entries[$];
    bit [63:0] extra;
    bit [31:0] previous;
    bit [31:0] pattern;
    int heap_rounds;
    if (!$value$plusargs("heap_rounds=%d", heap_rounds)) begin
      heap_rounds = 4;
    end
    sparse = 1;
    watchdog_cycles = 400000;
    u_backend.grant_enable = 0;

    // Start both tables one burst below a 4 KB boundary, so that every 16th block list and every 32nd
    // bitmap ends on one
    blocklist_base = 40'h01_0000_0F00;
    bitmap_base = 40'h02_0000_0F80;
    bring_up();

    // Reset values
    u_apb.expect_read(ADDR_CTRL, 0, '1, "CTRL");
    u_apb.expect_read(ADDR_STATUS, 32'h5, '1, "STATUS");
    u_apb.expect_read(ADDR_HEAP_COUNT, 0, '1, "HEAP_COUNT");
    u_apb.expect_read(ADDR_CREDITS, 0, '1, "CREDITS");
    for (bit [11:0] address = ADDR_RETIRED; address <= ADDR_VICTIMS_DONE; address += 4) begin
      u_apb.expect_read(address, 0, '1, $sformatf("counter %03h", address));
    end
    u_apb.expect_read(ADDR_DEFQ_STATUS, 0, '1, "DEFQ_STATUS");
    u_apb.expect_read(ADDR_DEFQ_PPA, 0, '1, "DEFQ_PPA of an empty queue");
    u_apb.expect_read(ADDR_INJECT_ADDR, 0, '1, "INJECT_ADDR");
    u_apb.expect_read(ADDR_INJECT_CTRL, 0, '1, "INJECT_CTRL");

    // Read-write registers keep their bits and no others
    foreach (read_write[i]) begin
      for (int round = 0; round < 3; round++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'h0 : $urandom());
        pattern = pattern & read_write_mask[i];
        if (round == 0) begin
          pattern = read_write_mask[i];
        end
        u_apb.write_ok(read_write[i], pattern);
        u_apb.expect_read(read_write[i], pattern, '1, $sformatf("register %03h", read_write[i]));
      end
      u_apb.write_ok(read_write[i], 32'h0);
    end
    program_bases();

    // Accept block-list bases on 256 bytes and bitmap bases on 128 bytes
    u_apb.write_ok(ADDR_BLOCKLIST_LO, 32'h0000_1100);
    u_apb.expect_read(ADDR_BLOCKLIST_LO, 32'h0000_1100, '1, "BLOCKLIST_BASE lo on 256 bytes");
    u_apb.write_ok(ADDR_BITMAP_LO, 32'h0000_1080);
    u_apb.expect_read(ADDR_BITMAP_LO, 32'h0000_1080, '1, "BITMAP_BASE lo on 128 bytes");
    program_bases();
    u_apb.expect_read(ADDR_BITMAP_LO, bitmap_base[31:0], '1, "BITMAP_BASE lo");

    // Refuse any finer base, and keep the last refused values for the victims below. A refused
    // write that took effect would move their reads off the model's tables, and across 4 KB.
    foreach (refused_blocklist[i]) begin
      u_apb.expect_error(1, ADDR_BLOCKLIST_LO, refused_blocklist[i]);
      u_apb.expect_read(ADDR_BLOCKLIST_LO, blocklist_base[31:0], '1,
                        $sformatf("BLOCKLIST_BASE lo after refusing %08h", refused_blocklist[i]));
    end
    foreach (refused_bitmap[i]) begin
      u_apb.expect_error(1, ADDR_BITMAP_LO, refused_bitmap[i]);
      u_apb.expect_read(ADDR_BITMAP_LO, bitmap_base[31:0], '1,
                        $sformatf("BITMAP_BASE lo after refusing %08h", refused_bitmap[i]));
    end
    u_apb.expect_read(ADDR_BLOCKLIST_HI, {24'b0, blocklist_base[39:32]}, '1, "BLOCKLIST_BASE hi after the refusals");
    u_apb.expect_read(ADDR_BITMAP_HI, {24'b0, bitmap_base[39:32]}, '1, "BITMAP_BASE hi after the refusals");
    $display("apb: %0d block-list and %0d bitmap bases refused by cycle %0d", refused_blocklist.size(),
             refused_bitmap.size(), cycle);

    // Error responses leave the registers alone
    foreach (read_only[i]) begin
      u_apb.read_ok(read_only[i], previous);
      u_apb.expect_error(1, read_only[i], ~previous);
      if (read_only[i] != ADDR_DEFQ_PPA) begin
        u_apb.expect_read(read_only[i], previous, '1, $sformatf("read-only %03h after a write", read_only[i]));
      end
    end
    u_apb.expect_error(0, ADDR_HEAP_LO, 0);
    u_apb.expect_error(0, ADDR_HEAP_HI, 0);
    foreach (unmapped[i]) begin
      u_apb.expect_error(0, unmapped[i], 0);
      u_apb.expect_error(1, unmapped[i], $urandom());
    end
    u_apb.expect_read(ADDR_HEAP_COUNT, 0, '1, "HEAP_COUNT after error responses");

    // Fill the heap, then insert once more
    for (int i = 0; i < 1024; i++) begin
      entries.push_back(random_candidate(10'(i)));
    end
    entries[7] = candidate(10'd7, 65535, 1, 131071);
    entries[3] = candidate(10'd3, 65535, 1, 131071);
    insert_victims(entries);
    u_apb.expect_read(ADDR_HEAP_COUNT, 1024, '1, "HEAP_COUNT when full");
    u_apb.expect_read(ADDR_STATUS, 32'h9, 32'h8D, "STATUS when full");
    extra = random_candidate(10'd5);
    u_apb.write_ok(ADDR_HEAP_LO, extra[31:0]);
    u_apb.expect_error(1, ADDR_HEAP_HI, extra[63:32]);
    u_apb.expect_read(ADDR_HEAP_COUNT, 1024, '1, "HEAP_COUNT after a refused insert");
    u_apb.expect_read(ADDR_STATUS, 32'h89, 32'h1FF, "STATUS after a refused insert");

    // Write-one-to-clear touches only its own bit
    u_apb.write_ok(ADDR_STATUS, 32'h0);
    u_apb.expect_read(ADDR_STATUS, 32'h89, 32'h1FF, "STATUS after writing zero");
    u_apb.write_ok(ADDR_STATUS, 32'h3F);
    u_apb.expect_read(ADDR_STATUS, 32'h89, 32'h1FF, "STATUS after writing read-only bits");
    u_apb.write_ok(ADDR_STATUS, 32'h80);
    u_apb.expect_read(ADDR_STATUS, 32'h09, 32'h1FF, "STATUS after clearing bit 7");

    // The two best candidates leave first, the tie to the lower superblock
    if (expected_order[0] != 10'd3 || expected_order[1] != 10'd7) begin
      bench_error("the model does not rank the tied pair first");
    end
    u_apb.write_ok(ADDR_CTRL, 32'h1);
    while (victims_read < 2 && cycle < watchdog_limit() - 50000) begin
      wait_cycles(1);
    end
    wait_cycles(200);
    u_apb.expect_read(ADDR_HEAP_COUNT, 1022, '1, "HEAP_COUNT after two extractions");
    u_apb.expect_read(ADDR_STATUS, 32'h2, 32'h0E, "STATUS while running");
    u_apb.write_ok(ADDR_CTRL, 32'h0);

    // Take the best two of several small heaps, so that the first removal sifts down through four
    // children in different orders. Shorten the DRAM latency, because the second block list is read
    // only well into the first victim.
    u_dram.latency_min = 20;
    u_dram.latency_max = 24;
    u_dram.gap_percent = 0;
    u_dram.arready_percent = 100;
    for (int round = 0; round < heap_rounds; round++) begin
      core_reset();
      after_core_reset();
      wait_init();
      program_bases();
      entries.delete();
      for (int i = 0; i < 6; i++) begin
        entries.push_back(random_candidate(10'(64 + 8 * round + i)));
      end
      insert_victims(entries);
      u_apb.write_ok(ADDR_CTRL, 32'h1);
      while (victims_read < 2 && cycle < watchdog_limit() - 20000) begin
        wait_cycles(1);
      end
      if (victims_read < 2) begin
        bench_error($sformatf("only %0d victims taken from a heap of 6 in round %0d", victims_read, round));
      end
    end
    $display("apb: best two of %0d heaps taken in rank order by cycle %0d", heap_rounds, cycle);

    // Heaps of 21 inserted in rank order down the tree, so that each candidate stays where it was
    // inserted. The best child of the root moves to each of the four places in turn, and in the last
    // round it ties with the first child and wins on its lower superblock number.
    for (int best = 0; best < 4; best++) begin
      core_reset();
      after_core_reset();
      wait_init();
      program_bases();
      entries.delete();
      for (int node = 0; node < 21; node++) begin
        entries.push_back(tree_candidate(best, node));
      end
      insert_in_order(entries);
      u_apb.write_ok(ADDR_CTRL, 32'h1);
      while (victims_read < 2 && cycle < watchdog_limit() - 20000) begin
        wait_cycles(1);
      end
      if (victims_read < 2) begin
        bench_error($sformatf("only %0d victims taken from a heap of 21 with the best child at %0d", victims_read,
                              best));
      end
      $display("apb: heap of 21 with the best child of the root at place %0d, superblock %0d taken second", best,
               expected_order[1]);
    end
  endtask

  // One node of a heap of 21 whose best child of the root is at the given place
  function automatic bit [63:0] tree_candidate(int best, int node);
    bit [9:0] superblock;
    int place;
    int distance;
    int ratio;
    superblock = 10'(200 + 32 * best + (best == 3 ? 20 - node : node));
    if (node == 0) begin
      return candidate(superblock, 60000, 100, 100);
    end
    if (node <= 4) begin
      place = node - 1;
      distance = (place - best + 4) % 4;
      if (best == 3 && place == 0) begin
        distance = 0;
      end
      ratio = 1 + place % 2;
      return candidate(superblock, (40000 - 3000 * distance) / ratio, 1000 + 111 * place,
                       ratio * (1000 + 111 * place));
    end
    place = (node - 5) % 4;
    distance = (place - best - (node - 5) / 4 - 1 + 8) % 4;
    return candidate(superblock, 20000 - 2000 * distance - 100 * ((node - 5) / 4), 500 + 13 * place,
                     500 + 13 * place);
  endfunction

  initial begin
    #0.5;
    if (test_name != "workload" && test_name != "scattered") begin
      u_dram.gap_percent = 20;
      u_dram.arready_percent = 80;
    end
    void'($value$plusargs("gap_percent=%d", u_dram.gap_percent));
    void'($value$plusargs("arready_percent=%d", u_dram.arready_percent));
    void'($value$plusargs("latency_min=%d", u_dram.latency_min));
    void'($value$plusargs("latency_max=%d", u_dram.latency_max));
    void'($value$plusargs("round_trip_min=%d", u_backend.round_trip_min));
    void'($value$plusargs("round_trip_max=%d", u_backend.round_trip_max));
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
             pclk_period, pclk_start);
    case (test_name)
      "workload": test_workload(0);
      "scattered": test_workload(1);
      "race": test_race();
      "ecc": test_ecc();
      "credit": test_credit();
      "reset_sweep": test_reset_sweep();
      "reset_traffic": test_reset_traffic();
      "apb": test_apb();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
