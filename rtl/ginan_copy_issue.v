// Copy command issue

module ginan_copy_issue #(
  parameter LANES = 8
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              init_done,

  // Commands from the lanes
  input  wire [LANES-1:0]    cmd_valid,
  output wire [LANES-1:0]    cmd_ready,
  input  wire [LANES*96-1:0] cmd_data,

  // Copy link
  output reg               cpy_valid,
  output reg  [95:0]       cpy_data,
  input  wire              cpy_credit,
  output reg               cpy_link_up,

  // Credits held, for the register file
  output reg  [7:0]        credits
);

  reg credit_seen;
  reg issue_allowed;

  // Sample the credit pulse with the link state that the partner saw
  always @(posedge clk) begin
    if (rst) begin
      cpy_link_up <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      cpy_link_up <= cpy_link_up || init_done;
      credit_seen <= cpy_credit && cpy_link_up;
    end
  end

  // Pick a lane
  wire [LANES-1:0] grant;
  wire             issue = issue_allowed && (cmd_valid != {LANES{1'b0}});

  ginan_round_robin #(
    .N (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (cmd_valid),
    .advance (issue),
    .grant   (grant)
  );

  assign cmd_ready = grant & {LANES{issue_allowed}};

  reg [95:0] selected;
  integer l;
  always @(*) begin
    selected = 96'd0;
    for (l = 0; l < LANES; l = l + 1)
      if (grant[l])
        selected = cmd_data[96*l +: 96];
  end

  always @(posedge clk) begin
    if (rst)
      cpy_valid <= 1'b0;
    else
      cpy_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue)
      cpy_data <= selected;
  end

  // Credit count
  wire [7:0] credits_next = credits + {7'd0, credit_seen} - {7'd0, issue};

  always @(posedge clk) begin
    if (rst)
      credits <= 8'd0;
    else
      credits <= credits_next;
  end

  // Credit check on the next count. A metal-only change raises this bound
  // to keep two credits for host writes, so keep it a lone compare.
  wire credit_left = (credits_next > 8'd0);

  always @(posedge clk) begin
    if (rst)
      issue_allowed <= 1'b0;
    else
      issue_allowed <= credit_left;
  end

endmodule
