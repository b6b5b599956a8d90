// Victim selector heap

module ginan_victim_selector (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        ins_valid,
  output wire        ins_ready,
  input  wire [63:0] ins_entry,
  output reg         ins_full,

  input  wire        ext_valid,
  output wire        ext_ready,
  output wire [63:0] ext_entry,
  output reg         ext_done,

  output reg  [10:0] count,
  output wire        empty,
  output wire        full
);

  localparam CAPACITY = 11'd1024;

  localparam IDLE           = 4'd0;
  localparam UP_READ        = 4'd1;
  localparam UP_READ_WAIT   = 4'd2;
  localparam UP_COMPARE     = 4'd3;
  localparam UP_DECIDE      = 4'd4;
  localparam LAST_READ_WAIT = 4'd5;
  localparam LAST_TAKE      = 4'd6;
  localparam DOWN_READ      = 4'd7;
  localparam DOWN_READ_WAIT = 4'd8;
  localparam DOWN_SCAN      = 4'd9;
  localparam DOWN_SCAN_WAIT = 4'd10;
  localparam DOWN_DECIDE    = 4'd11;

  reg  [3:0]  state;
  reg  [63:0] root;
  reg  [63:0] entry;
  reg  [10:0] hole;
  reg  [3:0]  children;
  reg  [1:0]  best;
  reg  [2:0]  scan;

  reg  [3:0]  ram_ce;
  reg         ram_we;
  reg  [7:0]  ram_addr;
  reg  [63:0] ram_wdata;
  wire [63:0] ram_rdata [0:3];

  wire        compare_done;
  wire        compare_above;

  assign empty     = (count == 11'd0);
  assign full      = (count == CAPACITY);
  assign ins_ready = (state == IDLE);
  assign ext_ready = (state == IDLE) && !empty && !ins_valid;
  assign ext_entry = root;

  // Node n > 0 sits in bank (n-1)%4 at address (n-1)/4, so the four
  // children of node i share address i.
  wire [10:0] hole_less     = hole - 11'd1;
  wire [9:0]  parent        = {1'b0, hole_less[10:2]};
  wire [9:0]  parent_less   = parent - 10'd1;
  wire [10:0] count_less    = count - 11'd1;
  wire [10:0] last_less     = count - 11'd2;
  wire [11:0] first_child   = {hole[9:0], 2'b00} + 12'd1;

  // Compare straight from the read data, because a bank holds its output
  // until its next access and none comes before the decision.
  // The parent select is registered from the hole. It is read only in
  // UP_COMPARE and UP_DECIDE, a cycle or more after the hole last moved.
  reg         parent_root;
  reg  [1:0]  parent_bank;

  always @(posedge clk) begin
    parent_root <= (parent == 10'd0);
    parent_bank <= parent_less[1:0];
  end

  wire [63:0] parent_entry  = parent_root ? root : ram_rdata[parent_bank];
  wire [63:0] best_child    = ram_rdata[best];
  wire        scan_finished = scan[2] || !children[scan[1:0]];

  // Find the children below the hole
  wire [3:0] children_present;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_child
      assign children_present[k] = (first_child + k) < {1'b0, count};
    end
  endgenerate

  // Choose the compare operands
  wire        compare_start  = (state == UP_COMPARE) || (state == DOWN_SCAN);
  wire [63:0] compare_first  = (state == UP_COMPARE) ? entry :
                               scan_finished ? best_child : ram_rdata[scan[1:0]];
  wire [63:0] compare_second = (state == UP_COMPARE) ? parent_entry :
                               scan_finished ? entry : best_child;

  ginan_heap_compare u_compare (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (compare_start),
    .first       (compare_first),
    .second      (compare_second),
    .out_valid   (compare_done),
    .first_above (compare_above)
  );

  // Heap state machine
  always @(posedge clk) begin
    ram_ce   <= 4'b0000;
    ram_we   <= 1'b0;
    ins_full <= 1'b0;
    ext_done <= 1'b0;

    if (rst) begin
      state <= IDLE;
      count <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          if (ext_valid && ext_ready) begin
            count <= count_less;
            hole  <= 11'd0;
            if (count == 11'd1) begin
              ext_done <= 1'b1;
            end else begin
              ram_ce[last_less[1:0]] <= 1'b1;
              ram_addr <= last_less[9:2];
              state    <= LAST_READ_WAIT;
            end
          end else if (ins_valid) begin
            if (empty) begin
              root  <= ins_entry;
              count <= 11'd1;
            end else if (full) begin
              ins_full <= 1'b1;
            end else begin
              entry <= ins_entry;
              hole  <= count;
              count <= count + 11'd1;
              state <= UP_READ;
            end
          end
        end

        // Sift up
        UP_READ: begin
          if (parent == 10'd0) begin
            state <= UP_COMPARE;
          end else begin
            ram_ce[parent_less[1:0]] <= 1'b1;
            ram_addr <= parent_less[9:2];
            state    <= UP_READ_WAIT;
          end
        end

        UP_READ_WAIT: begin
          state <= UP_COMPARE;
        end

        UP_COMPARE: begin
          state <= UP_DECIDE;
        end

        UP_DECIDE: begin
          if (compare_done) begin
            ram_ce[hole_less[1:0]] <= 1'b1;
            ram_we   <= 1'b1;
            ram_addr <= hole_less[9:2];
            if (compare_above) begin
              ram_wdata <= parent_entry;
              if (parent == 10'd0) begin
                root  <= entry;
                state <= IDLE;
              end else begin
                hole  <= {1'b0, parent};
                state <= UP_READ;
              end
            end else begin
              ram_wdata <= entry;
              state     <= IDLE;
            end
          end
        end

        // Take the last node as the entry to sift down
        LAST_READ_WAIT: begin
          state <= LAST_TAKE;
        end

        LAST_TAKE: begin
          entry <= ram_rdata[count_less[1:0]];
          state <= DOWN_READ;
        end

        // Sift down
        DOWN_READ: begin
          if (!children_present[0]) begin
            if (hole == 11'd0) begin
              root <= entry;
            end else begin
              ram_ce[hole_less[1:0]] <= 1'b1;
              ram_we    <= 1'b1;
              ram_addr  <= hole_less[9:2];
              ram_wdata <= entry;
            end
            ext_done <= 1'b1;
            state    <= IDLE;
          end else begin
            ram_ce   <= children_present;
            ram_addr <= hole[7:0];
            children <= children_present;
            state    <= DOWN_READ_WAIT;
          end
        end

        DOWN_READ_WAIT: begin
          best  <= 2'd0;
          scan  <= 3'd1;
          state <= DOWN_SCAN;
        end

        DOWN_SCAN: begin
          state <= scan_finished ? DOWN_DECIDE : DOWN_SCAN_WAIT;
        end

        DOWN_SCAN_WAIT: begin
          if (compare_done) begin
            if (compare_above)
              best <= scan[1:0];
            scan  <= scan + 3'd1;
            state <= DOWN_SCAN;
          end
        end

        DOWN_DECIDE: begin
          if (compare_done) begin
            if (compare_above) begin
              if (hole == 11'd0) begin
                root <= best_child;
              end else begin
                ram_ce[hole_less[1:0]] <= 1'b1;
                ram_we    <= 1'b1;
                ram_addr  <= hole_less[9:2];
                ram_wdata <= best_child;
              end
              hole  <= first_child[10:0] + {9'd0, best};
              state <= DOWN_READ;
            end else begin
              if (hole == 11'd0) begin
                root <= entry;
              end else begin
                ram_ce[hole_less[1:0]] <= 1'b1;
                ram_we    <= 1'b1;
                ram_addr  <= hole_less[9:2];
                ram_wdata <= entry;
              end
              ext_done <= 1'b1;
              state    <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Heap banks
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      ginan_sram_256x64 u_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce[k]),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata[k])
      );
    end
  endgenerate

endmodule
