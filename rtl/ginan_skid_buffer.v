// Two-entry skid buffer

module ginan_skid_buffer #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             spare_valid;
  reg             spare_free;
  reg [WIDTH-1:0] spare_data;

  wire take = in_valid && in_ready;
  wire move = !out_valid || out_ready;
  wire spare_next = move ? 1'b0 : (spare_valid || take);

  // Refill the output register
  always @(posedge clk) begin
    if (move)
      out_data <= spare_valid ? spare_data : in_data;
  end

  // Park an entry that arrives while the output is held
  // Load the spare on every cycle it is empty, so that the late valid and
  // ready ports stay off this enable. A copy of in_ready drives the enable,
  // because in_ready itself may drive an output port.
  always @(posedge clk) begin
    if (spare_free)
      spare_data <= in_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
      spare_free  <= 1'b0;
    end else begin
      if (move)
        out_valid <= spare_valid || take;
      spare_valid <= spare_next;
      in_ready    <= !spare_next;
      spare_free  <= !spare_next;
    end
  end

endmodule
