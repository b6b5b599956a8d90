// Weighted round-robin arbiter

module ginan_weighted_round_robin #(
  parameter N           = 4,
  parameter WEIGHT_BITS = 5,
  parameter WEIGHTS     = {4{5'd1}}
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [N-1:0] request,
  input  wire         advance,
  output wire [N-1:0] grant
);

  wire [N-1:0]           rotated;
  reg  [N-1:0]           current;
  reg  [WEIGHT_BITS-1:0] repeats;
  reg  [WEIGHT_BITS-1:0] weight;
  integer                index;

  // Find the weight of the last grant
  always @(*) begin
    weight = {WEIGHT_BITS{1'b0}};
    for (index = 0; index < N; index = index + 1)
      if (current[index])
        weight = weight | WEIGHTS[index*WEIGHT_BITS +: WEIGHT_BITS];
  end

  // Keep granting the last requester until it has used its weight
  wire hold = |(request & current) && (repeats + 1'b1 < weight);

  ginan_round_robin #(
    .N (N)
  ) u_rotate (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (advance && !hold),
    .grant   (rotated)
  );

  assign grant = hold ? current : rotated;

  always @(posedge clk) begin
    if (rst) begin
      current <= {N{1'b0}};
      repeats <= {WEIGHT_BITS{1'b0}};
    end else if (advance && |request) begin
      if (hold) begin
        repeats <= repeats + 1'b1;
      end else begin
        current <= rotated;
        repeats <= {WEIGHT_BITS{1'b0}};
      end
    end
  end

endmodule
