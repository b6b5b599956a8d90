// Reset synchronizer

module ginan_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire reset
);

  // Invert ahead of the chain so that the synchronized reset leaves a flop
  ginan_sync2 u_sync (
    .clk (clk),
    .d   (~reset_n),
    .q   (reset)
  );

endmodule
