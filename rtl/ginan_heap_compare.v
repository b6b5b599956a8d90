// Heap entry comparator

module ginan_heap_compare (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [63:0] first,
  input  wire [63:0] second,
  output reg         out_valid,
  output reg         first_above
);

  // One 17x17 multiplier serves six steps per compare, three for each side:
  // age * invalid, then the low and the high half of that product times the
  // other entry's valid pages. A step takes three cycles (operands, partial
  // products, sum), so a new compare must wait for the result.

  // Hold both entries
  reg [63:0] first_entry;
  reg [63:0] second_entry;
  reg        lower;

  always @(posedge clk) begin
    if (in_valid) begin
      first_entry  <= first;
      second_entry <= second;
    end
  end

  // Rank the superblock numbers from the held entries, off the input path
  always @(posedge clk) begin
    lower <= first_entry[9:0] < second_entry[9:0];
  end

  // Count the steps
  reg       running;
  reg [2:0] step;
  reg [1:0] phase;

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step    <= 3'd0;
      phase   <= 2'd0;
    end else if (in_valid) begin
      running <= 1'b1;
      step    <= 3'd0;
      phase   <= 2'd0;
    end else if (running) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (phase == 2'd2) begin
        running <= step != 3'd5;
        step    <= step + 3'd1;
      end
    end
  end

  // Pick the operands of this step
  reg  [33:0] product;
  reg  [32:0] benefit;
  reg  [67:0] multiplicand;
  reg  [16:0] multiplier;
  reg  [16:0] next_multiplicand;
  reg  [16:0] next_multiplier;
  reg         operand_valid;
  reg  [2:0]  operand_step;
  wire        second_side = step > 3'd2;
  wire [63:0] own         = second_side ? second_entry : first_entry;
  wire [63:0] other       = second_side ? first_entry : second_entry;

  always @(*) begin
    case (step)
      3'd0, 3'd3: begin
        next_multiplicand = {1'b0, own[25:10]};
        next_multiplier   = own[59:43];
      end
      3'd1, 3'd4: begin
        next_multiplicand = product[16:0];
        next_multiplier   = other[42:26];
      end
      default: begin
        next_multiplicand = {1'b0, benefit[32:17]};
        next_multiplier   = other[42:26];
      end
    endcase
  end

  // Register the operands, one multiplicand copy for each slice to split its load
  always @(posedge clk) begin
    multiplicand <= {4{next_multiplicand}};
    multiplier   <= next_multiplier;
    operand_step <= step;
  end

  // Multiply four slices of the multiplier, then add them
  reg [20:0] partial_first;
  reg [20:0] partial_second;
  reg [20:0] partial_third;
  reg [21:0] partial_fourth;
  reg        partial_valid;
  reg [2:0]  partial_step;
  reg        product_valid;
  reg [2:0]  product_step;

  always @(posedge clk) begin
    partial_first  <= multiplicand[16:0] * multiplier[3:0];
    partial_second <= multiplicand[33:17] * multiplier[7:4];
    partial_third  <= multiplicand[50:34] * multiplier[11:8];
    partial_fourth <= multiplicand[67:51] * multiplier[16:12];
    partial_step   <= operand_step;
    product        <= {13'd0, partial_first} + {9'd0, partial_second, 4'd0} +
                      {5'd0, partial_third, 8'd0} + {partial_fourth, 12'd0};
    product_step   <= partial_step;
  end

  always @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= running && (phase == 2'd0);
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  // Collect the partial products into two scores
  reg [33:0] score_low;
  reg [49:0] first_score;
  reg [49:0] second_score;
  reg        scored;

  always @(posedge clk) begin
    if (product_valid && (product_step == 3'd0 || product_step == 3'd3))
      benefit <= product[32:0];
    if (product_valid && (product_step == 3'd1 || product_step == 3'd4))
      score_low <= product;
    if (product_valid && product_step == 3'd2)
      first_score <= {16'd0, score_low} + {product[32:0], 17'd0};
    if (product_valid && product_step == 3'd5)
      second_score <= {16'd0, score_low} + {product[32:0], 17'd0};
  end

  // Rank, ties to the lower superblock
  always @(posedge clk) begin
    first_above <= (first_score > second_score) || (first_score == second_score && lower);
  end

  always @(posedge clk) begin
    if (rst) begin
      scored    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      scored    <= product_valid && product_step == 3'd5;
      out_valid <= scored;
    end
  end

endmodule
