// Host map-update source for the testbench
module ginan_gc_tb_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hup_valid,
  input  logic        hup_ready,
  output logic [63:0] hup_data
);
  import ginan_gc_model::*;

  // Settings driven by the test
  int period;
  int victim_percent;
  bit [9:0] victim_superblocks[$];

  // State and statistics
  bit [63:0] waiting[$];
  int sent;
  int refused_cycles;
  int countdown;

  initial begin
    period = 0;
    victim_percent = 0;
    sent = 0;
    refused_cycles = 0;
    countdown = 0;
    hup_valid = 0;
    hup_data = '0;
  end

  // Queue one update, writing the DRAM table first as the host front end does
  function automatic void push(bit [31:0] lpa, bit [31:0] ppa);
    host_map[lpa] = ppa;
    waiting.push_back({lpa, ppa});
  endfunction

  // Pick an LPA that no victim page holds
  function automatic bit [31:0] foreign_lpa();
    bit [31:0] lpa;
    bit [31:0] ppa;
    do begin
      lpa = $urandom();
    end while (page_of_lpa(lpa, ppa));
    return lpa;
  endfunction

  function automatic void make_update();
    bit [31:0] lpa;
    bit [31:0] ppa;
    if (victim_superblocks.size() > 0 && $urandom_range(99) < victim_percent) begin
      do begin
        ppa = {victim_block(victim_superblocks[$urandom_range(victim_superblocks.size() - 1)],
                            6'($urandom_range(63))), 10'($urandom_range(1023))};
      end while (!page_valid(ppa));
      lpa = lpa_of_page(ppa);
    end else begin
      lpa = foreign_lpa();
    end
    push(lpa, {HOST_SALT, 26'($urandom())});
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      hup_valid <= 0;
      waiting.delete();
      countdown = 0;
    end else begin
      if (hup_valid && hup_ready) begin
        sent++;
        host_update_count++;
        if (!host_first_cycle.exists(hup_data[63:32])) begin
          host_first_cycle[hup_data[63:32]] = cycle;
        end
        void'(waiting.pop_front());
      end else if (hup_valid) begin
        refused_cycles++;
      end

      // Generate the periodic stream
      if (period > 0) begin
        if (countdown <= 1) begin
          if (waiting.size() < 4) begin
            make_update();
          end
          countdown = period;
        end else begin
          countdown--;
        end
      end

      if (waiting.size() > 0) begin
        hup_valid <= 1;
        hup_data <= waiting[0];
      end else begin
        hup_valid <= 0;
        hup_data <= {$urandom(), $urandom()};
      end
    end
  end

endmodule
