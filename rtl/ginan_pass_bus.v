// Pass-through bus

module ginan_pass_bus (
  input  wire         clk,
  input  wire [575:0] wbus_in,
  output reg  [575:0] wbus_out
);

  reg [575:0] wbus_stage;

  always @(posedge clk) begin
    wbus_stage <= wbus_in;
    wbus_out   <= wbus_stage;
  end

endmodule
