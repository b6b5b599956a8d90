// SRAM 256 words of 32 bits

module ginan_sram_256x32 (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          ce,
  input  wire          we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  wire macro_clk;

  // Clock the macro only on an access
  ginan_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
