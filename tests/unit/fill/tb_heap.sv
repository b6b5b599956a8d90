// Victim selector unit test

`timescale 1ns / 1ps

module tb_heap;

  localparam CAPACITY     = 1024;
  localparam RANDOM_STEPS = 6000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  reg         ins_valid = 1'b0;
  reg  [63:0] ins_entry = 64'd0;
  reg         ext_valid = 1'b0;
  wire        ins_ready;
  wire        ins_full;
  wire        ext_ready;
  wire [63:0] ext_entry;
  wire        ext_done;
  wire [10:0] count;
  wire        empty;
  wire        full;

  ginan_victim_selector dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .ins_valid (ins_valid),
    .ins_ready (ins_ready),
    .ins_entry (ins_entry),
    .ins_full  (ins_full),
    .ext_valid (ext_valid),
    .ext_ready (ext_ready),
    .ext_entry (ext_entry),
    .ext_done  (ext_done),
    .count     (count),
    .empty     (empty),
    .full      (full)
  );

  // Reference heap contents and free superblock numbers
  logic [63:0] model [$];
  bit          used [CAPACITY];
  int          errors;
  int          inserts;
  int          extracts;
  int          refusals;
  int          done_pulses;
  int          expected_refusals;
  int          steps;
  int          phase;
  int          cycles;
  bit          expect_full_pulse;

  function automatic bit ranks_above(logic [63:0] a, logic [63:0] b);
    longint unsigned left;
    longint unsigned right;
    left  = 64'(a[25:10]) * 64'(a[59:43]) * 64'(b[42:26]);
    right = 64'(b[25:10]) * 64'(b[59:43]) * 64'(a[42:26]);
    return (left > right) || (left == right && a[9:0] < b[9:0]);
  endfunction

  function automatic int model_top();
    int top;
    top = 0;
    foreach (model[i])
      if (ranks_above(model[i], model[top]))
        top = i;
    return top;
  endfunction

  // Draw fields from a small set half of the time so that equal scores are common
  function automatic logic [63:0] new_entry(int superblock);
    logic [15:0] age;
    logic [16:0] valid_pages;
    logic [16:0] invalid_pages;
    if ($urandom_range(1, 0) == 1) begin
      age           = 16'($urandom_range(4, 1));
      valid_pages   = 17'($urandom_range(4, 1));
      invalid_pages = 17'($urandom_range(4, 0));
    end else begin
      age           = 16'($urandom);
      valid_pages   = 17'($urandom_range(17'h1FFFF, 1));
      invalid_pages = 17'($urandom);
    end
    return {4'd0, invalid_pages, valid_pages, age, 10'(superblock)};
  endfunction

  function automatic int free_superblock();
    int pick;
    pick = $urandom_range(CAPACITY - 1, 0);
    while (used[pick])
      pick = (pick + 1) % CAPACITY;
    return pick;
  endfunction

  task automatic fail(string message);
    $display("FAIL heap: %s (cycle %0d)", message, cycles);
    errors++;
    if (errors > 10)
      $fatal(1, "FAIL heap: too many errors");
  endtask

  // Check status outputs against the model
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst) begin
      if (ins_full && !expect_full_pulse)
        fail("ins_full pulsed without a refused insert");
      if (ext_done)
        done_pulses++;
    end
    if (cycles > 4000000)
      $fatal(1, "FAIL heap: timeout");
  end

  // Issue inserts and extracts and check every extracted entry
  always @(posedge clk) begin
    if (rst) begin
      phase <= 0;
    end else begin
      expect_full_pulse <= 1'b0;

      if (ins_ready && !ins_valid && !ext_valid) begin
        if (count != 11'(model.size()))
          fail($sformatf("count %0d, model holds %0d", count, model.size()));
        if (empty != (model.size() == 0) || full != (model.size() == CAPACITY))
          fail("empty or full flag wrong");
      end

      if (ins_valid && ins_ready) begin
        ins_valid <= 1'b0;
        if (model.size() == CAPACITY) begin
          expect_full_pulse <= 1'b1;
          refusals++;
        end else begin
          model.push_back(ins_entry);
          used[ins_entry[9:0]] = 1'b1;
          inserts++;
        end
      end

      if (ext_valid && ext_ready) begin
        int top;
        ext_valid <= 1'b0;
        top = model_top();
        if (ext_entry !== model[top])
          fail($sformatf("extracted %h, expected %h", ext_entry, model[top]));
        used[model[top][9:0]] = 1'b0;
        model.delete(top);
        extracts++;
      end

      if (!ins_valid && !ext_valid && ins_ready) begin
        case (phase)
          // Random mix
          0: begin
            if (steps == RANDOM_STEPS) begin
              phase <= 1;
              $display("heap: %0d random steps done, %0d entries held", steps, model.size());
            end else begin
              steps <= steps + 1;
              // Alternate between growing and shrinking runs
              if (model.size() > 0 && $urandom_range(2, 0) < ((steps / 1500) % 2 == 0 ? 1 : 2))
                ext_valid <= 1'b1;
              else if (model.size() < CAPACITY) begin
                ins_entry <= new_entry(free_superblock());
                ins_valid <= 1'b1;
              end
            end
          end

          // Fill to capacity and try one more
          1: begin
            if (model.size() < CAPACITY) begin
              ins_entry <= new_entry(free_superblock());
              ins_valid <= 1'b1;
            end else begin
              $display("heap: full at %0d entries, inserting one more", count);
              ins_entry <= new_entry(0);
              ins_valid <= 1'b1;
              expected_refusals++;
              phase <= 2;
            end
          end

          // Drain to empty
          2: begin
            if (model.size() > 0) begin
              ext_valid <= 1'b1;
            end else begin
              phase <= 3;
            end
          end

          3: begin
            $display("heap: drained, %0d inserts, %0d extracts, %0d refused", inserts, extracts, refusals);
            if (refusals != expected_refusals)
              fail($sformatf("%0d inserts refused, expected %0d", refusals, expected_refusals));
            if (done_pulses != extracts)
              fail($sformatf("%0d ext_done pulses for %0d extracts", done_pulses, extracts));
            if (ext_ready || !empty)
              fail("heap not empty at the end");
            if (errors == 0)
              $display("PASS heap");
            else
              $display("FAIL heap: %0d errors", errors);
            $finish;
          end

          default: ;
        endcase
      end
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", steps)) begin
      void'($urandom(steps));
      steps = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

endmodule
