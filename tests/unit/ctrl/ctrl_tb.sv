// Control unit testbench
`timescale 1ps/1ps

module ctrl_tb;

  localparam LANES = 8;
  localparam BANKS = 2 * LANES;

  localparam CLK_HIGH   = 416;
  localparam CLK_LOW    = 417;
  localparam PCLK_HALF  = 5000;
  localparam PCLK       = 2 * PCLK_HALF;

  // Minimum reset lengths (ps), which a plusarg can shorten to show what breaks
  int RST_N_MINIMUM   = 3 * PCLK;
  int PRESETN_MINIMUM = 3 * PCLK;

  initial begin
    void'($value$plusargs("rst_n_length=%d", RST_N_MINIMUM));
    void'($value$plusargs("presetn_length=%d", PRESETN_MINIMUM));
  end

  // The respin's register file, whose STATUS bit 5 flags corrected reads
  bit respin = $test$plusargs("respin");
  logic [31:0] corrected_bit = 0;

  initial begin
    if (respin)
      corrected_bit = 32'h20;
  end

  localparam WAIT_LIMIT = 200;

  // Register addresses
  localparam A_ID            = 12'h000;
  localparam A_CTRL          = 12'h004;
  localparam A_STATUS        = 12'h008;
  localparam A_HEAP_LO       = 12'h010;
  localparam A_HEAP_HI       = 12'h014;
  localparam A_HEAP_COUNT    = 12'h018;
  localparam A_BLOCKLIST_LO  = 12'h020;
  localparam A_BLOCKLIST_HI  = 12'h024;
  localparam A_BITMAP_LO     = 12'h028;
  localparam A_BITMAP_HI     = 12'h02C;
  localparam A_REVMAP_LO     = 12'h030;
  localparam A_REVMAP_HI     = 12'h034;
  localparam A_MAPTABLE_LO   = 12'h038;
  localparam A_MAPTABLE_HI   = 12'h03C;
  localparam A_CREDITS       = 12'h040;
  localparam A_RETIRED       = 12'h050;
  localparam A_DEFQ_STATUS   = 12'h070;
  localparam A_DEFQ_LPA      = 12'h074;
  localparam A_DEFQ_PPA      = 12'h078;
  localparam A_INJECT_ADDR   = 12'h080;
  localparam A_INJECT_CTRL   = 12'h084;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] lpa;
    logic [31:0] ppa;
  } entry_t;

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s read %08h, expected %08h", what, actual, expected));
  endtask

  // Clocks with a random phase
  logic clk = 0;
  logic pclk = 0;
  int unsigned clk_phase;
  int unsigned pclk_phase;

  initial begin
    clk_phase = 1 + $urandom % (CLK_HIGH + CLK_LOW);
    #(clk_phase);
    forever begin
      clk = 1;
      #(CLK_HIGH);
      clk = 0;
      #(CLK_LOW);
    end
  end

  initial begin
    pclk_phase = 1 + $urandom % PCLK;
    #(pclk_phase);
    forever begin
      pclk = 1;
      #(PCLK_HALF);
      pclk = 0;
      #(PCLK_HALF);
    end
  end

  // Design under test
  logic        rst_n = 0;
  logic        presetn = 0;
  wire         rst;
  wire         prst;

  logic [11:0] apb_paddr = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire         request;
  wire  [11:0] request_address;
  wire         request_write;
  wire  [31:0] request_data;
  wire         bridge_reset;
  wire         acknowledge;
  wire  [31:0] response_data;
  wire         response_error;
  wire         bridge_reset_seen;

  logic        init_done;
  wire         run;
  wire  [39:0] blocklist_base;
  wire  [39:0] bitmap_base;
  wire  [39:0] revmap_base;
  wire  [39:0] maptable_base;
  wire         ins_valid;
  logic        ins_ready;
  wire  [63:0] ins_entry;
  logic        ins_full;
  logic [10:0] heap_count;
  wire         heap_full;
  logic        victim_busy = 0;
  logic        victim_done = 0;
  logic [9:0]  victim_superblock = 0;
  logic        axi_error = 0;
  logic [7:0]  credits = 0;
  logic [LANES*5-1:0] retire_count = 0;
  logic [LANES-1:0]   swap_event = 0;
  logic [LANES-1:0]   cancel_event = 0;
  logic [LANES-1:0]   defer_event = 0;
  logic [BANKS-1:0]   corrected_event = 0;
  logic [BANKS-1:0]   uncorrectable_event = 0;
  logic [BANKS-1:0]   inject_done = 0;
  wire         inject_arm;
  wire  [4:0]  inject_bank;
  wire  [7:0]  inject_index;
  wire  [63:0] inject_mask;

  logic [LANES-1:0]    dq_valid = 0;
  wire  [LANES-1:0]    dq_ready;
  logic [LANES*2-1:0]  dq_kind = 0;
  logic [LANES*32-1:0] dq_lpa = 0;
  logic [LANES*32-1:0] dq_ppa = 0;
  wire         defq_pop;
  wire  [4:0]  defq_count;
  wire         defq_empty;
  wire         defq_full;
  wire  [1:0]  defq_kind;
  wire  [31:0] defq_lpa;
  wire  [31:0] defq_ppa;

  logic [575:0] wbus_in = 0;
  wire  [575:0] wbus_out;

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

  ginan_apb_bridge u_bridge (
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
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .bridge_reset      (bridge_reset),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_reset        (rst),
    .bridge_reset_seen (bridge_reset_seen)
  );

  ginan_register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .apb_request         (request),
    .apb_address         (request_address),
    .apb_write           (request_write),
    .apb_write_data      (request_data),
    .bridge_reset        (bridge_reset),
    .apb_acknowledge     (acknowledge),
    .apb_read_data       (response_data),
    .apb_error           (response_error),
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
    .heap_empty          (heap_count == 0),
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
  ) u_queue (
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
    .full              (defq_full),
    .head_kind         (defq_kind),
    .head_lpa          (defq_lpa),
    .head_ppa          (defq_ppa)
  );

  ginan_pass_bus u_pass_bus (
    .clk      (clk),
    .wbus_in  (wbus_in),
    .wbus_out (wbus_out)
  );

  // Map cache clearing stand-in
  int init_cycles;

  always @(posedge clk) begin
    if (rst) begin
      init_cycles <= 0;
      init_done   <= 0;
    end else if (init_cycles < 256) begin
      init_cycles <= init_cycles + 1;
    end else begin
      init_done <= 1;
    end
  end

  // Heap stand-in
  int heap_capacity = 1024;
  bit heap_stall = 0;
  logic [63:0] heap_entries[$];

  assign heap_full = (heap_count >= heap_capacity);

  // Report a refusal the cycle after the handshake, as the victim selector does
  always @(posedge clk) begin
    ins_full <= 0;
    if (rst) begin
      heap_count <= 0;
      ins_ready  <= 0;
      heap_entries.delete();
    end else begin
      ins_ready <= !heap_stall && ($urandom % 3 != 0);
      if (ins_valid && ins_ready && heap_full) begin
        ins_full <= 1;
      end else if (ins_valid && ins_ready) begin
        heap_count <= heap_count + 1;
        heap_entries.push_back(ins_entry);
      end
    end
  end

  // Count every execution by its unique data
  int executions[logic [31:0]];

  function automatic int execution_count(logic [31:0] value);
    return executions.exists(value) ? executions[value] : 0;
  endfunction

  function automatic bit is_unique(logic [31:0] value);
    return value[31:24] == 8'hA5;
  endfunction

  always @(posedge clk) begin
    if (u_registers.write_strobe && u_registers.register_code != 5'd4 && is_unique(u_registers.access_data))
      executions[u_registers.access_data] = execution_count(u_registers.access_data) + 1;
    if (ins_valid && ins_ready && is_unique(ins_entry[63:32]))
      executions[ins_entry[63:32]] = execution_count(ins_entry[63:32]) + 1;
  end

  // Event sources
  bit events_on = 0;
  logic [BANKS-1:0] corrected_extra = 0;
  logic [BANKS-1:0] uncorrectable_extra = 0;
  longint expected_counts[7];

  always @(posedge clk) begin
    logic [LANES*5-1:0] retire;
    logic [LANES-1:0]   swap;
    logic [LANES-1:0]   cancel;
    logic [LANES-1:0]   defer;
    logic [BANKS-1:0]   corrected;
    logic [BANKS-1:0]   uncorrectable;
    retire        = '0;
    swap          = '0;
    cancel        = '0;
    defer         = '0;
    corrected     = '0;
    uncorrectable = '0;
    if (events_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        retire[lane*5 +: 5] = ($urandom % 4 == 0) ? 5'($urandom) : 5'd0;
        swap[lane]          = ($urandom % 3 == 0);
        cancel[lane]        = ($urandom % 5 == 0);
        defer[lane]         = ($urandom % 4 == 0);
        expected_counts[0] += retire[lane*5 +: 5];
        expected_counts[1] += swap[lane];
        expected_counts[2] += cancel[lane];
        expected_counts[3] += defer[lane];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        corrected[bank]     = ($urandom % 6 == 0);
        uncorrectable[bank] = ($urandom % 40 == 0);
        expected_counts[4] += corrected[bank];
        expected_counts[5] += uncorrectable[bank];
      end
    end
    retire_count        <= retire;
    swap_event          <= swap;
    cancel_event        <= cancel;
    defer_event         <= defer;
    corrected_event     <= corrected | corrected_extra;
    uncorrectable_event <= uncorrectable | uncorrectable_extra;
    corrected_extra     = '0;
    uncorrectable_extra = '0;
  end

  // Deferred-queue pushers
  entry_t lane_waiting[LANES][$];
  entry_t lane_pushed[LANES][$];
  logic [9:0] victims_waiting[$];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dq_valid[lane] && dq_ready[lane]) begin
        lane_pushed[lane].push_back(lane_waiting[lane].pop_front());
      end
      if (lane_waiting[lane].size() > 0) begin
        dq_valid[lane]           <= 1;
        dq_kind[lane*2 +: 2]     <= lane_waiting[lane][0].kind;
        dq_lpa[lane*32 +: 32]    <= lane_waiting[lane][0].lpa;
        dq_ppa[lane*32 +: 32]    <= lane_waiting[lane][0].ppa;
      end else begin
        dq_valid[lane] <= 0;
      end
    end
  end

  // Pass-through bus
  logic [575:0] wbus_history[2];
  int wbus_cycles = 0;

  always @(posedge clk) begin
    wbus_history[1] <= wbus_history[0];
    wbus_history[0] <= wbus_in;
    wbus_in <= {18{$urandom}};
    wbus_cycles <= wbus_cycles + 1;
  end

  always @(negedge clk) begin
    if (wbus_cycles > 4 && wbus_out !== wbus_history[1])
      fail("wbus_out is not wbus_in delayed by two cycles");
  end

  // APB master, driven and sampled on the falling pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted   = 0;
    error     = 0;
    read_data = 'x;
    @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %03h had no apb_pready in %0d cycles", address, WAIT_LIMIT));
        aborted = 1;
        break;
      end
      @(negedge pclk);
    end
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, read_data, error, aborted);
    checks++;
    if (error || aborted)
      fail($sformatf("write of %08h to %03h ended with error %0d, aborted %0d", data, address, error, aborted));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(0, address, 0, data, error, aborted);
    checks++;
    if (error || aborted)
      fail($sformatf("read of %03h ended with error %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("register %03h", address), data, expected);
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error, aborted);
    checks++;
    if (!error || aborted)
      fail($sformatf("%s of %03h did not end with apb_pslverr", write ? "write" : "read", address));
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Power-up with both resets together
  task automatic power_up();
    rst_n   = 0;
    presetn = 0;
    fork
      #(RST_N_MINIMUM) rst_n = 1;
      #(PRESETN_MINIMUM) presetn = 1;
    join
    wait (init_done === 1'b1);
    #(3 * PCLK);
    checks++;
    if ($isunknown({apb_pready, apb_pslverr, request, acknowledge, bridge_reset, dq_ready, ins_valid,
                    inject_arm, run, defq_count}))
      fail("control signals are unknown after power-up");
  endtask

  task automatic check_registers();
    logic [31:0] data;
    $display("registers: read and write every register");
    apb_expect(A_ID, {16'h6c01, 8'(BANKS), 8'(LANES)});
    apb_expect(A_CTRL, 0);
    apb_write(A_CTRL, 32'hFFFF_FFFF);
    apb_expect(A_CTRL, 1);
    checks++;
    if (run !== 1'b1)
      fail("CTRL.run did not reach the run output");
    apb_write(A_CTRL, 0);
    apb_expect(A_CTRL, 0);

    for (int base = 0; base < 4; base++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [39:0] value;
      low  = $urandom;
      high = $urandom;
      if (base == 0)
        low[7:0] = 8'd0;
      if (base == 1)
        low[6:0] = 7'd0;
      apb_write(A_BLOCKLIST_LO + 8 * base, low);
      apb_write(A_BLOCKLIST_HI + 8 * base, high);
      apb_expect(A_BLOCKLIST_LO + 8 * base, low);
      apb_expect(A_BLOCKLIST_HI + 8 * base, {24'd0, high[7:0]});
      case (base)
        0: value = blocklist_base;
        1: value = bitmap_base;
        2: value = revmap_base;
        default: value = maptable_base;
      endcase
      checks++;
      if (value !== {high[7:0], low})
        fail($sformatf("base %0d output is %010h", base, value));

      // Refuse a block-list or bitmap base off its burst alignment
      if (base < 2) begin
        apb_expect_error(1, A_BLOCKLIST_LO + 8 * base);
        apb_expect(A_BLOCKLIST_LO + 8 * base, low);
      end
    end

    credits = 8'd77;
    apb_expect(A_CREDITS, 77);

    $display("registers: pslverr on unmapped, read-only and write-only access");
    apb_expect_error(0, 12'h00C);
    apb_expect_error(1, 12'h044);
    apb_expect_error(0, 12'h001);
    apb_expect_error(0, 12'hFFC);
    apb_expect_error(0, A_HEAP_LO);
    apb_expect_error(0, A_HEAP_HI);
    apb_expect_error(1, A_ID);
    apb_expect_error(1, A_HEAP_COUNT);
    apb_expect_error(1, A_CREDITS);
    apb_expect_error(1, A_DEFQ_PPA);
    for (int counter = 0; counter < 7; counter++)
      apb_expect_error(1, A_RETIRED + 4 * counter);
    apb_expect(A_ID, {16'h6c01, 8'(BANKS), 8'(LANES)});
    apb_expect(A_CTRL, 0);

    $display("registers: error injection");
    apb_write(A_INJECT_ADDR, {19'd0, 5'd13, 8'hA5});
    apb_write(A_INJECT_CTRL, {18'd0, 1'b1, 6'd63, 6'd5, 1'b1});
    apb_expect(A_INJECT_ADDR, {19'd0, 5'd13, 8'hA5});
    apb_expect(A_INJECT_CTRL, {18'd0, 1'b1, 6'd63, 6'd5, 1'b1});
    checks++;
    if (inject_arm !== 1 || inject_bank !== 13 || inject_index !== 8'hA5
        || inject_mask !== ((64'd1 << 5) | (64'd1 << 63)))
      fail($sformatf("inject outputs arm %0b bank %0d index %02h mask %016h",
                     inject_arm, inject_bank, inject_index, inject_mask));
    @(posedge clk);
    inject_done[13] <= 1;
    @(posedge clk);
    inject_done[13] <= 0;
    apb_expect(A_INJECT_CTRL, {18'd0, 1'b1, 6'd63, 6'd5, 1'b0});
    checks++;
    if (inject_arm !== 0)
      fail("inject_arm did not clear on inject_done");
    apb_write(A_INJECT_CTRL, {18'd0, 1'b0, 6'd0, 6'd17, 1'b1});
    checks++;
    if (inject_mask !== (64'd1 << 17))
      fail($sformatf("single-bit inject mask %016h", inject_mask));
    apb_write(A_INJECT_CTRL, 0);
  endtask

  task automatic check_status_and_counters();
    logic [31:0] data;
    $display("status: init_done, busy, heap and sticky bits");
    victim_busy = 1;
    apb_expect(A_STATUS, 32'h0000_0007);
    victim_busy = 0;

    @(negedge clk);
    axi_error = 1;
    uncorrectable_extra[3] = 1;
    corrected_extra[7] = 1;
    @(negedge clk);
    axi_error = 0;
    expected_counts[4] += 1;
    expected_counts[5] += 1;
    clk_cycles(8);
    apb_expect(A_STATUS, 32'h0000_0145 | corrected_bit);
    apb_write(A_STATUS, 32'h0000_0020);
    apb_expect(A_STATUS, 32'h0000_0145);
    apb_write(A_STATUS, 32'h0000_0040);
    apb_expect(A_STATUS, 32'h0000_0105);
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'h0000_0005);

    $display("heap: insert path, count and refusal when full");
    heap_capacity = 3;
    for (int entry = 0; entry < 3; entry++) begin
      apb_write(A_HEAP_LO, 32'h1000 + entry);
      apb_write(A_HEAP_HI, 32'h0200_0000 + entry);
    end
    apb_expect(A_HEAP_COUNT, 3);
    apb_expect(A_STATUS, 32'h0000_0009);
    apb_write(A_HEAP_LO, 32'h5555);
    apb_expect_error(1, A_HEAP_HI);
    apb_expect(A_STATUS, 32'h0000_0089);
    apb_write(A_STATUS, 32'h0000_0080);
    apb_expect(A_STATUS, 32'h0000_0009);
    checks++;
    if (heap_entries.size() != 3)
      fail($sformatf("heap stand-in holds %0d entries", heap_entries.size()));
    for (int entry = 0; entry < heap_entries.size() && entry < 3; entry++) begin
      checks++;
      if (heap_entries[entry] !== {32'h0200_0000 + entry, 32'h1000 + entry})
        fail($sformatf("heap entry %0d is %016h", entry, heap_entries[entry]));
    end
    heap_capacity = 1024;

    $display("counters: pipelined sums of many events a cycle");
    @(posedge clk);
    events_on = 1;
    for (int victim = 0; victim < 2; victim++) begin
      clk_cycles(500);
      @(posedge clk);
      victim_done <= 1;
      victim_superblock <= 10'(100 + victim);
      @(posedge clk);
      victim_done <= 0;
      victims_waiting.push_back(10'(100 + victim));
      expected_counts[6] += 1;
    end
    @(posedge clk);
    events_on = 0;
    clk_cycles(8);
    for (int counter = 0; counter < 7; counter++)
      apb_expect(A_RETIRED + 4 * counter, 32'(expected_counts[counter]));
    apb_expect(A_STATUS, 32'h0000_0051 | corrected_bit);
    apb_write(A_STATUS, 32'h0000_0060);
  endtask

  // Cycles at which the register file took a sticky event and a write of one to its bit
  longint unsigned clk_count = 0;
  longint unsigned event_cycle;
  longint unsigned clear_cycle;
  int swept_bit = 6;

  always @(posedge clk) begin
    clk_count++;
    if (u_registers.event_any[swept_bit - 1])
      event_cycle = clk_count;
    if (u_registers.status_write && u_registers.access_data[swept_bit])
      clear_cycle = clk_count;
  end

  // A sticky event swept across the write that clears its bit. An event taken in the cycle of the
  // clear, or later, must leave the bit set. The sweep runs three times, because the slow drift of
  // pclk against clk can move the clear by a cycle between two points and skip its cycle once.
  task automatic sweep_sticky_clear(int status_bit);
    logic [31:0] data;
    int earlier;
    int same;
    int later;
    earlier = 0;
    same = 0;
    later = 0;
    swept_bit = status_bit;
    $display("status: bit %0d against its write-one-to-clear", status_bit);
    for (int point = 0; point < 96; point++) begin
      int delay = point % 32;
      event_cycle = 0;
      clear_cycle = 0;
      fork
        apb_write(A_STATUS, 32'(1) << status_bit);
        begin
          @(negedge pclk);
          clk_cycles(delay);
          @(negedge clk);
          if (status_bit == 5)
            corrected_extra[delay % BANKS] = 1;
          else
            uncorrectable_extra[delay % BANKS] = 1;
          expected_counts[status_bit - 1] += 1;
        end
      join
      clk_cycles(4);
      apb_read(A_STATUS, data);
      checks++;
      if (event_cycle == 0 || clear_cycle == 0) begin
        fail($sformatf("bit %0d, delay %0d: event at cycle %0d, clear at cycle %0d", status_bit, delay,
                       event_cycle, clear_cycle));
      end else begin
        if (event_cycle < clear_cycle)
          earlier++;
        else if (event_cycle == clear_cycle)
          same++;
        else
          later++;
        if (data[status_bit] !== (event_cycle >= clear_cycle))
          fail($sformatf("STATUS bit %0d reads %0b with the event %0d cycles after the clear", status_bit,
                         data[status_bit], int'(event_cycle) - int'(clear_cycle)));
      end
      if (status_bit == 6 && data[5] !== 1'b0)
        fail("an uncorrectable event set STATUS bit 5");
      apb_write(A_STATUS, 32'(1) << status_bit);
    end
    $display("status: bit %0d events taken %0d times before the clear, %0d in its cycle, %0d after", status_bit,
             earlier, same, later);
    checks++;
    if (earlier == 0 || same == 0 || later == 0)
      fail($sformatf("the bit %0d sweep does not cover the clear's cycle", status_bit));
  endtask

  // Pop one entry and check it against what was pushed
  task automatic pop_and_check();
    logic [31:0] status;
    logic [31:0] lpa;
    logic [31:0] ppa;
    int lane;
    apb_read(A_DEFQ_STATUS, status);
    apb_read(A_DEFQ_LPA, lpa);
    apb_read(A_DEFQ_PPA, ppa);
    checks++;
    if (status[4:0] == 0) begin
      fail("deferred queue is empty where an entry was expected");
    end else if (status[9:8] == 2) begin
      if (victims_waiting.size() == 0 || lpa !== {22'd0, victims_waiting[0]} || ppa !== 0)
        fail($sformatf("unexpected victim entry %08h %08h", lpa, ppa));
      else
        void'(victims_waiting.pop_front());
    end else begin
      lane = lpa[31:28];
      if (lane >= LANES || lane_pushed[lane].size() == 0
          || lane_pushed[lane][0] !== {status[9:8], lpa, ppa})
        fail($sformatf("unexpected lane entry kind %0d %08h %08h", status[9:8], lpa, ppa));
      else
        void'(lane_pushed[lane].pop_front());
    end
  endtask

  task automatic queue_entry(int lane, int serial);
    entry_t entry;
    entry.kind = 2'($urandom % 2);
    entry.lpa  = {4'(lane), 28'(serial)};
    entry.ppa  = $urandom;
    lane_waiting[lane].push_back(entry);
  endtask

  task automatic check_deferred_queue();
    logic [31:0] data;
    int pushed;
    $display("deferred queue: victim entries, then lanes round-robin");
    pop_and_check();
    pop_and_check();
    apb_expect(A_DEFQ_STATUS, 0);
    apb_expect(A_DEFQ_PPA, 0);
    apb_expect(A_DEFQ_LPA, 0);

    @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      for (int serial = 0; serial < 3; serial++)
        queue_entry(lane, serial);
    clk_cycles(80);
    $display("deferred queue: full, lanes wait");
    apb_expect(A_DEFQ_STATUS, {22'd0, lane_pushed[0][0].kind, 3'd0, 5'd16});
    apb_expect(A_STATUS, 32'h0000_0011);
    pushed = 0;
    for (int lane = 0; lane < LANES; lane++)
      pushed += lane_pushed[lane].size();
    checks++;
    if (pushed != 16)
      fail($sformatf("%0d entries pushed into a queue of 16", pushed));
    checks++;
    if (lane_pushed[0].size() != 2 || lane_pushed[7].size() != 2)
      fail("lanes were not served round-robin");

    @(posedge clk);
    victim_done <= 1;
    victim_superblock <= 10'd321;
    @(posedge clk);
    victim_done <= 0;
    victims_waiting.push_back(10'd321);

    $display("deferred queue: drain");
    for (int entry = 0; entry < 8 * 3 + 1; entry++)
      pop_and_check();
    apb_expect(A_DEFQ_STATUS, 0);
    apb_expect(A_DEFQ_PPA, 0);
    apb_expect(A_STATUS, 32'h0000_0001);
  endtask

  // Reset cases
  localparam CORE = 0;
  localparam APB  = 1;
  localparam BOTH = 2;

  int unique_serial = 0;
  int outcomes[3][4];

  // Keep the low byte clear, which every base register accepts
  function automatic logic [31:0] next_unique();
    unique_serial++;
    return 32'hA500_0000 + (unique_serial << 8);
  endfunction

  task automatic reset_case(int kind, int offset, int operation);
    logic [31:0] value;
    logic [31:0] after_value;
    logic [31:0] read_data;
    logic [31:0] after_data;
    logic [11:0] address;
    bit write;
    bit error;
    bit aborted;
    bit after_error;
    bit after_aborted;
    int length;
    string name;

    name = (kind == CORE) ? "rst_n" : (kind == APB) ? "presetn" : "both";
    length = (kind == CORE) ? RST_N_MINIMUM : PRESETN_MINIMUM;
    value = next_unique();
    write = (operation != 2);
    address = (operation == 0) ? A_BLOCKLIST_LO : (operation == 1) ? A_HEAP_HI : A_ID;
    heap_stall = (operation == 1) && ($urandom % 2 == 0);

    // Give some registers values that a core reset must clear
    if (kind != APB) begin
      apb_write(A_INJECT_ADDR, 32'h0000_1234);
      apb_write(A_INJECT_CTRL, 32'h0000_2222);
      apb_write(A_CTRL, 1);
      apb_write(A_BLOCKLIST_HI, 32'h5A);
    end

    // Vary the toggle levels at which the reset lands
    if ($urandom % 2 == 0)
      apb_expect(A_ID, {16'h6c01, 8'(BANKS), 8'(LANES)});

    fork
      begin
        apb_transfer(write, address, value, read_data, error, aborted);
      end
      begin
        @(negedge pclk);
        #(offset * PCLK + $urandom % PCLK);
        if (kind != APB)
          rst_n = 0;
        if (kind != CORE)
          presetn = 0;
        if (kind == BOTH) begin
          fork
            #(RST_N_MINIMUM) rst_n = 1;
            #(PRESETN_MINIMUM) presetn = 1;
          join
        end else begin
          #(length);
        end
        rst_n = 1;
        presetn = 1;
        // Keep a stalled heap busy past the reset for a while
        fork
          begin
            #(($urandom % 16) * PCLK);
            heap_stall = 0;
          end
        join_none
      end
    join

    // Access in the first cycle after the reset
    after_value = next_unique();
    apb_transfer(1, A_BITMAP_LO, after_value, after_data, after_error, after_aborted);

    clk_cycles(60);
    outcomes[kind][aborted ? 2 : error ? 1 : 0]++;
    if ($test$plusargs("verbose"))
      $display("  %s at cycle %0d, operation %0d: error %0d, aborted %0d, executions %0d, next access error %0d",
               name, offset, operation, error, aborted, execution_count(value), after_error);
    if (execution_count(value) == 1 && (aborted || error))
      outcomes[kind][3]++;
    checks++;
    if (aborted && kind == CORE)
      fail($sformatf("%s at cycle %0d: transfer aborted by a core reset", name, offset));
    if (!aborted && !error && execution_count(value) != 1 && write)
      fail($sformatf("%s at cycle %0d: transfer reported done after %0d executions", name, offset,
                     execution_count(value)));
    if (execution_count(value) > 1)
      fail($sformatf("%s at cycle %0d: transfer executed %0d times", name, offset, execution_count(value)));
    if (!aborted && !error && !write && read_data !== {16'h6c01, 8'(BANKS), 8'(LANES)})
      fail($sformatf("%s at cycle %0d: read returned %08h", name, offset, read_data));
    if (after_aborted)
      fail($sformatf("%s at cycle %0d: first access after reset aborted", name, offset));
    if (!after_error && execution_count(after_value) != 1)
      fail($sformatf("%s at cycle %0d: first access after reset executed %0d times", name, offset,
                     execution_count(after_value)));
    if (after_error && execution_count(after_value) != 0)
      fail($sformatf("%s at cycle %0d: first access after reset ended with pslverr but executed", name,
                     offset));
    if (kind == APB && after_error)
      fail($sformatf("%s at cycle %0d: first access after an APB reset ended with pslverr", name, offset));

    // A failed write must leave nothing behind
    if (write && operation == 0 && error) begin
      apb_read(A_BLOCKLIST_LO, read_data);
      checks++;
      if (read_data === value)
        fail($sformatf("%s at cycle %0d: write ended with pslverr but took effect", name, offset));
    end

    // Registers are back at their reset values after a core reset
    if (kind != APB) begin
      apb_expect(A_INJECT_ADDR, 0);
      apb_expect(A_INJECT_CTRL, 0);
      apb_expect(A_CTRL, 0);
      apb_expect(A_BLOCKLIST_HI, 0);
    end

    // The interface works again
    wait (init_done === 1'b1);
    value = next_unique();
    apb_write(A_REVMAP_LO, value);
    apb_expect(A_REVMAP_LO, value);
  endtask

  task automatic check_resets();
    string names[3];
    names[CORE] = "rst_n alone";
    names[APB]  = "presetn alone";
    names[BOTH] = "both together";
    for (int kind = CORE; kind <= BOTH; kind++) begin
      $display("resets: %s at the minimum length in each cycle of a transfer", names[kind]);
      for (int offset = 0; offset < 12; offset++)
        for (int operation = 0; operation < 3; operation++)
          reset_case(kind, offset, operation);
      $display("resets: %s gave %0d done, %0d pslverr, %0d aborted, %0d executed before an error or abort",
               names[kind], outcomes[kind][0], outcomes[kind][1], outcomes[kind][2], outcomes[kind][3]);
    end
  endtask

  task automatic check_no_replay();
    checks++;
    foreach (executions[value])
      if (execution_count(value) > 1)
        fail($sformatf("value %08h executed %0d times", value, executions[value]));
  endtask

  initial begin
    $display("ctrl_tb: clk phase %0d ps, pclk phase %0d ps", clk_phase, pclk_phase);
    power_up();
    check_registers();
    check_status_and_counters();
    sweep_sticky_clear(6);
    if (respin)
      sweep_sticky_clear(5);
    check_deferred_queue();
    check_resets();
    check_no_replay();
    if (errors == 0)
      $display("PASS: ctrl_tb, %0d checks", checks);
    else
      $display("FAIL: ctrl_tb, %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("FAIL: ctrl_tb timed out");
    $finish;
  end

endmodule
