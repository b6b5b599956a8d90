// Map entry SEC-DED decoder

module ginan_secded_decode (
  input  wire [63:0] codeword,
  output wire [56:0] data,
  output wire        single_error,
  output wire        double_error
);

  function [56:0] check_mask;
    input integer check;
    integer value;
    integer position;
    begin
      check_mask = 57'b0;
      position = 0;
      for (value = 3; value < 64; value = value + 1) begin
        if ((value & (value - 1)) != 0) begin
          check_mask[position] = ((value >> check) & 1) != 0;
          position = position + 1;
        end
      end
    end
  endfunction

  function [5:0] column;
    input integer bit_index;
    integer value;
    integer position;
    begin
      column = 6'd0;
      position = 0;
      for (value = 3; value < 64; value = value + 1) begin
        if ((value & (value - 1)) != 0) begin
          if (position == bit_index)
            column = value[5:0];
          position = position + 1;
        end
      end
    end
  endfunction

  localparam [56:0] MASK0 = check_mask(0);
  localparam [56:0] MASK1 = check_mask(1);
  localparam [56:0] MASK2 = check_mask(2);
  localparam [56:0] MASK3 = check_mask(3);
  localparam [56:0] MASK4 = check_mask(4);
  localparam [56:0] MASK5 = check_mask(5);

  wire [56:0] stored = codeword[56:0];
  wire [5:0]  syndrome;
  wire        parity;

  // Syndrome and overall parity
  assign syndrome[0] = codeword[57] ^ (^(stored & MASK0));
  assign syndrome[1] = codeword[58] ^ (^(stored & MASK1));
  assign syndrome[2] = codeword[59] ^ (^(stored & MASK2));
  assign syndrome[3] = codeword[60] ^ (^(stored & MASK3));
  assign syndrome[4] = codeword[61] ^ (^(stored & MASK4));
  assign syndrome[5] = codeword[62] ^ (^(stored & MASK5));
  assign parity      = ^codeword;

  // An odd word has one flipped bit, which may be a check bit or the parity bit
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

  // Flip the data bit that the syndrome names
  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : gen_correct
      assign data[i] = stored[i] ^ (parity && (syndrome == column(i)));
    end
  endgenerate

endmodule
