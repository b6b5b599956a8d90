// Copy issue and completion router testbench

`timescale 1ns/1ps

module ginan_copy_tb;

  localparam int LANES = 8;

  bit clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                rst;
  logic                init_done;
  logic [LANES-1:0]    cmd_valid;
  wire  [LANES-1:0]    cmd_ready;
  logic [LANES*96-1:0] cmd_data;
  wire                 cpy_valid;
  wire  [95:0]         cpy_data;
  logic                cpy_credit;
  wire                 cpy_link_up;
  wire  [7:0]          credits;

  logic                cmp_valid;
  wire                 cmp_ready;
  logic [39:0]         cmp_data;
  wire  [LANES-1:0]    lane_cmp_valid;
  wire  [3:0]          lane_cmp_slot;
  wire  [31:0]         lane_cmp_ppa;
  wire                 drop_event;

  ginan_copy_issue #(
    .LANES (LANES)
  ) u_issue (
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
  ) u_router (
    .clk            (clk),
    .rst            (rst),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .lane_cmp_valid (lane_cmp_valid),
    .lane_cmp_slot  (lane_cmp_slot),
    .lane_cmp_ppa   (lane_cmp_ppa),
    .drop_event     (drop_event)
  );

  int cycle;
  int errors;
  int phase;

  // Phase settings
  int want_commands;
  int credit_percent;
  int credit_burst;
  int send_completions;

  // Scoreboard
  bit [95:0] issued_expected [$];
  bit [39:0] routed_expected [$];
  int        granted;
  int        issued;
  int        served [LANES];
  int        lane_sequence [LANES];
  int        routed;
  int        dropped;

  function automatic void fail(string message);
    $display("FAIL  cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endfunction

  initial begin
    cycle            = 0;
    errors           = 0;
    phase            = 0;
    want_commands    = 0;
    credit_percent   = 0;
    credit_burst     = 0;
    send_completions = 0;
    granted          = 0;
    issued           = 0;
    routed           = 0;
    dropped          = 0;
    rst              = 1'b1;
    init_done        = 1'b0;
    cmd_valid        = '0;
    cpy_credit       = 1'b0;
    cmp_valid        = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      served[l]        = 0;
      lane_sequence[l] = 0;
    end
  end

  // Lane command sources
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < LANES; l++) begin
      if (cmd_valid[l] && cmd_ready[l]) begin
        issued_expected.push_back(cmd_data[96*l +: 96]);
        issued = issued + 1;
        served[l] = served[l] + 1;
        if (issued > granted)
          fail($sformatf("command %0d issued on %0d credits", issued, granted));
      end
      if ((!cmd_valid[l] || cmd_ready[l]) && !rst) begin
        if (want_commands != 0 && (want_commands > 1 || $urandom_range(3, 0) == 0)) begin
          cmd_valid[l] <= 1'b1;
          cmd_data[96*l +: 96] <= {4'(l), 4'($urandom()), 1'b1, 20'(lane_sequence[l]), 67'($urandom())};
          lane_sequence[l] = lane_sequence[l] + 1;
        end else begin
          cmd_valid[l] <= 1'b0;
        end
      end
    end
    if ((cmd_ready & ~cmd_valid) != '0)
      fail("ready to a lane without a command");
    if ($countones(cmd_ready) > 1)
      fail("ready to more than one lane");
  end

  // Copy link
  always @(posedge clk) begin
    bit [95:0] expected;

    if (cpy_credit && cpy_link_up)
      granted = granted + 1;

    if (credit_burst > 0) begin
      cpy_credit   <= 1'b1;
      credit_burst = credit_burst - 1;
    end else begin
      cpy_credit <= ($urandom_range(99, 0) < credit_percent);
    end

    if (cpy_valid) begin
      if (issued_expected.size() == 0) begin
        fail("copy command without a lane handshake");
      end else begin
        expected = issued_expected.pop_front();
        if (cpy_data != expected)
          fail($sformatf("copy data %h, expected %h", cpy_data, expected));
      end
    end

    if (rst && (cpy_valid || cpy_link_up || credits != 8'd0))
      fail("copy link active in reset");
  end

  // Completion link
  always @(posedge clk) begin
    bit [39:0] expected;
    bit [39:0] next;

    if (cmp_valid && cmp_ready) begin
      if (cmp_data[39:36] < LANES)
        routed_expected.push_back(cmp_data);
      else
        dropped = dropped + 1;
    end
    if (!cmp_valid || cmp_ready) begin
      cmp_valid <= 1'b0;
      if (send_completions != 0 && $urandom_range(3, 0) != 0) begin
        next = {$urandom_range(9, 0) == 0 ? 4'($urandom_range(15, LANES)) : 4'($urandom_range(LANES - 1, 0)),
                4'($urandom()), $urandom()};
        cmp_valid <= 1'b1;
        cmp_data  <= next;
      end
    end

    if ($countones(lane_cmp_valid) > 1)
      fail("completion sent to more than one lane");
    if (lane_cmp_valid != '0) begin
      if (routed_expected.size() == 0) begin
        fail("completion routed with none accepted");
      end else begin
        expected = routed_expected.pop_front();
        if (lane_cmp_valid != (LANES'(1) << expected[39:36]) || lane_cmp_slot != expected[35:32] || lane_cmp_ppa != expected[31:0])
          fail($sformatf("completion to lanes %b slot %0d ppa %h, expected %h", lane_cmp_valid, lane_cmp_slot, lane_cmp_ppa, expected));
        routed = routed + 1;
      end
    end
    if (drop_event)
      dropped = dropped - 1;
    if (rst && cmp_ready)
      fail("completion link ready in reset");
  end

  // Test sequence
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int issued_before;

    wait_cycles(6);
    rst = 1'b0;

    $display("copy bench: credits before link up are ignored");
    want_commands = 2;
    credit_burst  = 4;
    wait_cycles(20);
    if (cpy_link_up || credits != 8'd0 || issued != 0)
      fail($sformatf("link up %0d, credits %0d, issued %0d before init", cpy_link_up, credits, issued));

    $display("copy bench: link up, no credit, no issue");
    init_done = 1'b1;
    wait_cycles(3);
    if (!cpy_link_up)
      fail("cpy_link_up not raised after init_done");
    wait_cycles(20);
    if (issued != 0)
      fail("commands issued with zero credits");

    $display("copy bench: three credits give exactly three commands");
    credit_burst = 3;
    wait_cycles(40);
    if (issued != 3 || credits != 8'd0)
      fail($sformatf("issued %0d with credits %0d left, expected 3 and 0", issued, credits));

    $display("copy bench: last credit meets a new credit");
    credit_burst = 1;
    wait_cycles(1);
    credit_burst = 1;
    wait_cycles(30);
    if (issued != 5 || credits != 8'd0)
      fail($sformatf("issued %0d with credits %0d left, expected 5 and 0", issued, credits));

    $display("copy bench: seven credits to eight waiting lanes");
    want_commands = 0;
    wait_cycles(10);
    issued_before = issued;
    credit_burst  = 7;
    wait_cycles(30);
    if (issued - issued_before != 7 || credits != 8'd0)
      fail($sformatf("issued %0d on 7 credits, %0d left", issued - issued_before, credits));
    if (cmd_valid == '0)
      fail("no lane left waiting");

    $display("copy bench: random credits, commands and completions");
    want_commands    = 1;
    credit_percent   = 40;
    send_completions = 1;
    wait_cycles(4000);
    credit_percent   = 0;
    send_completions = 0;
    want_commands    = 2;
    wait_cycles(400);

    if (granted - issued != int'(credits))
      fail($sformatf("credits %0d, granted %0d, issued %0d", credits, granted, issued));
    for (int l = 0; l < LANES; l++)
      if (served[l] < 10)
        fail($sformatf("lane %0d served %0d times", l, served[l]));
    if (issued_expected.size() != 0 || routed_expected.size() != 0 || dropped != 0)
      fail($sformatf("%0d commands, %0d completions and %0d drops not seen", issued_expected.size(), routed_expected.size(), dropped));
    $display("  %0d credits granted, %0d commands issued, %0d completions routed", granted, issued, routed);
    if (errors == 0)
      $display("PASS  ginan_copy_tb");
    else
      $display("FAIL  ginan_copy_tb with %0d errors", errors);
    $finish;
  end

endmodule
