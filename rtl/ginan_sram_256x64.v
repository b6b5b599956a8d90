// SRAM 256 words of 64 bits

module ginan_sram_256x64 (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          ce,
  input  wire          we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire macro_clk;

  // Clock the macro only on an access
  ginan_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
