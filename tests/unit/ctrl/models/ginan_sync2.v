// Two-flop synchronizer with random resolution

module ginan_sync2 (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg sampled;
  reg stage1;
  reg stage2;

  // Let an input that changed in the last cycle resolve to its old value half
  // of the time, as a metastable first stage can. The next edge then takes it.
  always @(posedge clk) begin
    sampled <= d;
    if (d == sampled || $urandom % 2 == 0)
      stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
