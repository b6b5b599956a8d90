// Credit link receiver

module ginan_link_receive #(
  parameter WIDTH          = 32,
  parameter DEPTH          = 2,
  parameter INPUT_REGISTER = 1
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             credit,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  localparam POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT_BITS   = $clog2(DEPTH + 1);

  localparam integer            LAST_INDEX = DEPTH - 1;
  localparam [POINTER_BITS-1:0] LAST       = LAST_INDEX[POINTER_BITS-1:0];

  wire             push;
  wire [WIDTH-1:0] push_data;

  // Register the transfer at the pin when the link enters the block
  // The register has no reset, because the sender's valid flag is reset.
  generate
    if (INPUT_REGISTER != 0) begin : gen_input_register
      reg             in_valid_port_q;
      reg [WIDTH-1:0] in_data_port_q;

      always @(posedge clk) begin
        in_valid_port_q <= in_valid;
        in_data_port_q  <= in_data;
      end

      assign push      = in_valid_port_q;
      assign push_data = in_data_port_q;
    end else begin : gen_input_direct
      assign push      = in_valid;
      assign push_data = in_data;
    end
  endgenerate

  reg [WIDTH-1:0]        storage [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0]   count;
  reg                    credit_port_q;

  wire full = (count == DEPTH[COUNT_BITS-1:0]);
  wire pop  = out_valid && out_ready;

  assign out_valid = (count != {COUNT_BITS{1'b0}});
  assign out_data  = storage[read_pointer];
  assign credit    = credit_port_q;

  // Write the free slot on every cycle it is free
  // Only the pointer moves on a push, so the late valid flag from the far
  // side of the link drives a few flops rather than every storage bit.
  always @(posedge clk) begin
    if (!full)
      storage[write_pointer] <= push_data;
  end

  // Move the pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      count         <= {COUNT_BITS{1'b0}};
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      count <= count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  // Return a credit for every entry that leaves
  always @(posedge clk) begin
    if (rst)
      credit_port_q <= 1'b0;
    else
      credit_port_q <= pop;
  end

  // Check that the sender kept to its credits, from a reset held over two
  // clock edges on, as in the sender
  reg reset_before = 1'b0;
  reg reset_seen   = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before)
      reset_seen <= 1'b1;
    if (!rst && reset_seen)
      assert (!push || !full);
  end

endmodule
