// Credit link sender

module ginan_link_send #(
  parameter WIDTH           = 32,
  parameter CREDITS         = 2,
  parameter INPUT_REGISTER  = 1,
  parameter OUTPUT_REGISTER = 1
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             credit,

  output reg              idle
);

  localparam COUNT_BITS = $clog2(CREDITS + 1);

  reg  [COUNT_BITS-1:0] count;
  wire                 credit_back;

  // Register the returned credit at the pin when the link leaves the block
  generate
    if (INPUT_REGISTER != 0) begin : gen_credit_register
      reg credit_port_q;

      always @(posedge clk) begin
        credit_port_q <= credit;
      end

      assign credit_back = credit_port_q;
    end else begin : gen_credit_direct
      assign credit_back = credit;
    end
  endgenerate

  // Count credits
  // The ready flag is registered from the next count, so that the sender's
  // own handshake logic sees a flop.
  wire                  take       = in_valid && in_ready;
  wire [COUNT_BITS-1:0] count_next = count + {{(COUNT_BITS-1){1'b0}}, credit_back} - {{(COUNT_BITS-1){1'b0}}, take};

  always @(posedge clk) begin
    if (rst) begin
      count    <= CREDITS[COUNT_BITS-1:0];
      in_ready <= 1'b0;
      idle     <= 1'b1;
    end else begin
      count    <= count_next;
      in_ready <= (count_next != {COUNT_BITS{1'b0}});
      idle     <= (count_next == CREDITS[COUNT_BITS-1:0]);
    end
  end

  // Output register
  // A sender whose data already comes from registers, such as the crossbar's
  // bank outputs, drives the link straight from them.
  generate
    if (OUTPUT_REGISTER != 0) begin : gen_output_register
      reg             out_valid_port_q;
      reg [WIDTH-1:0] out_data_port_q;

      always @(posedge clk) begin
        if (rst)
          out_valid_port_q <= 1'b0;
        else
          out_valid_port_q <= take;
      end

      always @(posedge clk) begin
        out_data_port_q <= in_data;
      end

      assign out_valid = out_valid_port_q;
      assign out_data  = out_data_port_q;
    end else begin : gen_output_direct
      assign out_valid = take;
      assign out_data  = in_data;
    end
  endgenerate

  // Check that the receiver never returns more credits than it was given
  // The check waits for a reset held over two clock edges, because a netlist
  // that powers up at random returns credit before its first reset, and the
  // reset synchronizer's own power-up can give a one-cycle pulse. Both flags
  // start clear in simulation and nothing reads them, so synthesis drops them.
  reg reset_before = 1'b0;
  reg reset_seen   = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before)
      reset_seen <= 1'b1;
    if (!rst && reset_seen)
      assert (!credit_back || count != CREDITS[COUNT_BITS-1:0] || take);
  end

endmodule
