// Map entry SEC-DED encoder

module ginan_secded_encode (
  input  wire [56:0] data,
  output wire [63:0] codeword
);

  // Give data bit i the i-th six-bit column that is not a power of two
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

  localparam [56:0] MASK0 = check_mask(0);
  localparam [56:0] MASK1 = check_mask(1);
  localparam [56:0] MASK2 = check_mask(2);
  localparam [56:0] MASK3 = check_mask(3);
  localparam [56:0] MASK4 = check_mask(4);
  localparam [56:0] MASK5 = check_mask(5);

  wire [5:0] check;

  // Hamming check bits
  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);

  // Overall parity makes the whole word even
  assign codeword = {^{check, data}, check, data};

endmodule
