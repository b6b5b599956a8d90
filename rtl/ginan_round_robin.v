// Round-robin arbiter

module ginan_round_robin #(
  parameter N = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [N-1:0] request,
  input  wire         advance,
  output wire [N-1:0] grant
);

  reg  [N-1:0]   last;
  wire [2*N-1:0] doubled;
  wire [2*N-1:0] first;
  wire [N-1:0]   priority_mask;

  // Mask off requesters at or below the last grant
  assign priority_mask = ~((last << 1) - {{(N-1){1'b0}}, 1'b1}) & ~last;

  // Take the first request above the last grant, else wrap
  assign doubled = {request, request & priority_mask};
  assign first   = doubled & ~(doubled - {{(2*N-1){1'b0}}, 1'b1});
  assign grant   = first[N-1:0] | first[2*N-1:N];

  always @(posedge clk) begin
    if (rst)
      last <= {1'b1, {(N-1){1'b0}}};
    else if (advance && |request)
      last <= grant;
  end

endmodule
