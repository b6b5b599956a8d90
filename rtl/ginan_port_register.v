// Slice port register

module ginan_port_register #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // Capture every cycle, with no reset or enable, so the flop can sit at its pin
  reg [WIDTH-1:0] value_port_q;

  always @(posedge clk) begin
    value_port_q <= d;
  end

  assign q = value_port_q;

endmodule
