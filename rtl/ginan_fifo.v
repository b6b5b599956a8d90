// Register FIFO

module ginan_fifo #(
  parameter WIDTH = 32,
  parameter DEPTH = 4,
  parameter COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   push,
  input  wire [WIDTH-1:0]       push_data,
  input  wire                   pop,
  output wire [WIDTH-1:0]       pop_data,
  output wire                   empty,
  output wire                   full,
  output reg  [COUNT_WIDTH-1:0] count
);

  localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  reg [WIDTH-1:0]         storage [0:DEPTH-1];
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH-1:0] write_pointer;

  wire do_push = push && !full;
  wire do_pop  = pop && !empty;

  assign empty    = (count == 0);
  assign full     = (count == DEPTH);
  assign pop_data = storage[read_pointer];

  // Write the tail
  always @(posedge clk) begin
    if (do_push)
      storage[write_pointer] <= push_data;
  end

  // Move the pointers
  always @(posedge clk) begin
    if (rst) begin
      read_pointer  <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      count         <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (do_push)
        write_pointer <= (write_pointer == DEPTH - 1) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      if (do_pop)
        read_pointer <= (read_pointer == DEPTH - 1) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      if (do_push && !do_pop)
        count <= count + 1'b1;
      else if (do_pop && !do_push)
        count <= count - 1'b1;
    end
  end

endmodule
