// SRAM 64 words of 256 bits

module ginan_sram_64x256 (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          ce,
  input  wire          we,
  input  wire [5:0]  addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  wire macro_clk;

  // Clock the macro only on an access
  ginan_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
