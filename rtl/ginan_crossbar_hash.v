// Map bank hash

module ginan_crossbar_hash #(
  parameter BANKS = 16,
  parameter BANK_BITS = $clog2(BANKS)
) (
  input  wire [15:0]          lpa,
  output wire [BANK_BITS-1:0] bank
);

  wire [7:0]           folded = lpa[7:0] ^ lpa[15:8];
  wire [BANK_BITS-1:0] remainder [0:255];

  // Tabulate the modulo so that a bank count that is not a power of two
  // costs a small lookup rather than a divider.
  genvar value;
  generate
    for (value = 0; value < 256; value = value + 1) begin : gen_table
      localparam integer REMAINDER = value % BANKS;

      assign remainder[value] = REMAINDER[BANK_BITS-1:0];
    end
  endgenerate

  assign bank = remainder[folded];

endmodule
