// Ginan-GC reset X check

`timescale 1ns/1ps

module ginan_gc_xcheck_tb;

  localparam real CLK_PERIOD   = 0.833;
  localparam real PCLK_PERIOD  = 10.0;
  localparam int  REPORT_LIMIT = 10;

  // Clocks, with clk out of phase with pclk
  logic clk = 1'b0;
  logic pclk = 1'b0;
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    #1.0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  logic         rst_n;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [3:0]   axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  wire          axi_rready;
  logic         hup_valid;
  wire          hup_ready;
  logic [63:0]  hup_data;
  logic [575:0] wbus_in;
  wire  [575:0] wbus_out;
  wire          cpy_valid;
  wire  [95:0]  cpy_data;
  logic         cpy_credit;
  wire          cpy_link_up;
  logic         cmp_valid;
  wire          cmp_ready;
  logic [39:0]  cmp_data;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  ginan_gc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .hup_valid   (hup_valid),
    .hup_ready   (hup_ready),
    .hup_data    (hup_data),
    .wbus_in     (wbus_in),
    .wbus_out    (wbus_out),
    .cpy_valid   (cpy_valid),
    .cpy_data    (cpy_data),
    .cpy_credit  (cpy_credit),
    .cpy_link_up (cpy_link_up),
    .cmp_valid   (cmp_valid),
    .cmp_ready   (cmp_ready),
    .cmp_data    (cmp_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Options
  bit unknown_data;
  int clk_cycles;
  int reset_periods;
  real RESET_LENGTH;
  initial begin
    unknown_data = $test$plusargs("unknown_data");

    if (!$value$plusargs("cycles=%d", clk_cycles))
      clk_cycles = 3600;
  end

  // Fill a data input: random, or X in the unknown-data case
  function automatic logic [575:0] idle_data(int width);
    logic [575:0] value;
    if (unknown_data)
      return 'x;
    for (int word = 0; word < 18; word++)
      value[32 * word +: 32] = $urandom;
    return value & ((576'd1 << width) - 1);
  endfunction

  // Control outputs
  wire [7:0] controls = {hup_ready, cpy_valid, cpy_link_up, cmp_ready,
                         axi_arvalid, axi_rready, apb_pready, apb_pslverr};
  string control_names [8] = '{"hup_ready", "cpy_valid", "cpy_link_up", "cmp_ready",
                               "axi_arvalid", "axi_rready", "apb_pready", "apb_pslverr"};

  // Data outputs and their valids
  wire       apb_read_valid = apb_psel && apb_penable && apb_pready && !apb_pwrite;
  wire [4:0] data_unknown = {$isunknown(cpy_data), $isunknown({axi_arid, axi_araddr, axi_arlen}),
                             $isunknown(apb_prdata), $isunknown(wbus_out), $isunknown(scan_out)};
  wire [4:0] data_valid = {cpy_valid, axi_arvalid, apb_read_valid, 2'b00};
  wire [4:0] data_has_valid = 5'b11100;
  string data_names [5] = '{"cpy_data", "axi_ar*", "apb_prdata", "wbus_out", "scan_out"};

  // Checks on every clock edge once both resets are released
  bit released;
  int edges_checked;
  int control_faults;
  int data_faults;
  int data_idle_unknown [5];
  int control_unknown [8];

  task automatic check_outputs(string edge_name);
    if (!released)
      return;
    edges_checked++;

    for (int index = 0; index < 8; index++) begin
      if ($isunknown(controls[7 - index])) begin
        control_unknown[index]++;
        control_faults++;
        if (control_faults <= REPORT_LIMIT)
          $display("xcheck: %0t ps, %s: %s is %b", $realtime, edge_name, control_names[index], controls[7 - index]);
      end
    end

    for (int index = 0; index < 5; index++) begin
      if (!data_unknown[4 - index])
        continue;
      if (data_has_valid[4 - index] && data_valid[4 - index] === 1'b1) begin
        data_faults++;
        if (data_faults <= REPORT_LIMIT)
          $display("xcheck: %0t ps, %s: %s is unknown while its valid is high", $realtime, edge_name, data_names[index]);
      end else begin
        data_idle_unknown[index]++;
      end
    end
  endtask

  always @(posedge clk)  check_outputs("clk rise");
  always @(negedge clk)  check_outputs("clk fall");
  always @(posedge pclk) check_outputs("pclk rise");
  always @(negedge pclk) check_outputs("pclk fall");

  // Host updates, one at a time once hup_ready is up
  int host_updates;
  always @(posedge clk) begin
    if (released) begin
      if (hup_valid && hup_ready === 1'b1) begin
        host_updates++;
        hup_valid <= 1'b0;
        hup_data  <= idle_data(64);
      end else if (!hup_valid && hup_ready === 1'b1 && $urandom_range(3) == 0) begin
        hup_valid <= 1'b1;
        hup_data  <= {$urandom, $urandom};
      end else if (!hup_valid) begin
        hup_data  <= idle_data(64);
      end
    end
  end

  // Credits after link-up, well under the 255 the counter holds
  int credits_granted;
  always @(posedge clk) begin
    cpy_credit <= 1'b0;
    if (released && cpy_link_up === 1'b1 && credits_granted < 32 && $urandom_range(7) == 0) begin
      cpy_credit <= 1'b1;
      credits_granted++;
    end
  end

  // Idle inputs with no handshake of their own
  always @(posedge clk) begin
    if (released) begin
      wbus_in   <= idle_data(576);
      axi_rid   <= idle_data(4);
      axi_rdata <= idle_data(256);
      axi_rresp <= idle_data(2);
      axi_rlast <= idle_data(1);
      cmp_data  <= idle_data(40);
    end
  end

  // Run one APB transfer, waiting up to 50 pclk cycles for pready
  int apb_transfers;
  int apb_errors;
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : idle_data(32);
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < 50) begin
      waited++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1)
      $display("xcheck: %0t ps, APB transfer to 0x%03h got no pready in 50 pclk cycles", $realtime, address);
    apb_transfers++;
    if (apb_pslverr === 1'b1)
      apb_errors++;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= idle_data(12);
    apb_pwrite  <= idle_data(1);
    apb_pwdata  <= idle_data(32);
  endtask

  // Stimulus
  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = idle_data(12);
    apb_pwrite  = idle_data(1);
    apb_pwdata  = idle_data(32);
    axi_arready = 1'b1;
    axi_rvalid  = 1'b0;
    axi_rid     = idle_data(4);
    axi_rdata   = idle_data(256);
    axi_rresp   = idle_data(2);
    axi_rlast   = idle_data(1);
    hup_valid   = 1'b0;
    hup_data    = idle_data(64);
    wbus_in     = idle_data(576);
    cpy_credit  = 1'b0;
    cmp_valid   = 1'b0;
    cmp_data    = idle_data(40);
    scan_en     = 1'b0;
    scan_in     = 32'd0;
    if (!$value$plusargs("reset_periods=%d", reset_periods))
      reset_periods = 4;
    RESET_LENGTH = reset_periods * PCLK_PERIOD;
    $display("xcheck: %s data inputs, presetn held for %0.1f ns and rst_n 8 clk cycles longer, %0d clk cycles after release",
             unknown_data ? "unknown" : "known", RESET_LENGTH, clk_cycles);

    // Hold both resets for their minimum, as at power-up
    #(RESET_LENGTH);
    presetn = 1'b1;
    #(8 * CLK_PERIOD);
    rst_n   = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0t ps", $realtime);

    // Run APB traffic on pclk while the clk side runs
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_transfer(1'b0, 12'h000, 32'd0);
        apb_transfer(1'b0, 12'h008, 32'd0);
        apb_transfer(1'b1, 12'h020, 32'h1234_5600);
        apb_transfer(1'b0, 12'h020, 32'd0);
        apb_transfer(1'b1, 12'h004, 32'd0);
        apb_transfer(1'b0, 12'hffc, 32'd0);
        forever begin
          repeat ($urandom_range(3)) @(posedge pclk);
          apb_transfer(1'b0, 12'h008, 32'd0);
        end
      end
      begin
        for (int cycle = 1; cycle <= clk_cycles; cycle++) begin
          @(posedge clk);
          if (cycle % 1000 == 0)
            $display("xcheck: %0d clk cycles, %0d edges checked, %0d control faults", cycle, edges_checked, control_faults);
        end
      end
    join_any
    disable fork;

    // Summary
    $display("xcheck: %0d edges checked, %0d host updates, %0d credits, %0d APB transfers (%0d with pslverr)",
             edges_checked, host_updates, credits_granted, apb_transfers, apb_errors);
    for (int index = 0; index < 8; index++)
      $display("xcheck: control %s unknown at %0d edges", control_names[index], control_unknown[index]);
    for (int index = 0; index < 5; index++)
      $display("xcheck: data %s unknown at %0d edges %s", data_names[index], data_idle_unknown[index],
               data_has_valid[4 - index] ? "while its valid was low" : "(no valid, reported only)");
    if (cpy_link_up !== 1'b1 || hup_ready !== 1'b1 || cmp_ready !== 1'b1) begin
      $display("xcheck: the engine did not come out of reset (link %b, hup_ready %b, cmp_ready %b)",
               cpy_link_up, hup_ready, cmp_ready);
      control_faults++;
    end
    if (control_faults || data_faults) begin
      $display("XCHECK FAIL: %0d control faults, %0d data faults", control_faults, data_faults);
      $error("unknown outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
