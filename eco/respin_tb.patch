--- a/tb/ginan_gc_tb.sv
+++ b/tb/ginan_gc_tb.sv
@@ -593,7 +593,7 @@
     u_apb.expect_read(ADDR_VICTIMS_DONE, finished.size(), '1, "VICTIMS_DONE");
     u_apb.expect_read(ADDR_CREDITS, u_backend.credits_held, '1, "CREDITS");
     u_apb.expect_read(ADDR_DEFQ_STATUS, 0, 32'h1F, "DEFQ_STATUS");
-    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b000101}, 32'h1FF, "STATUS");
+    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:5], 5'b00101}, 32'h1FF, "STATUS");
   endtask
 
   task automatic check_epoch();
@@ -1076,6 +1076,7 @@
     u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, 1'b0, 6'b0, 6'(position), 1'b1});
     u_host.push(lpa, page);
     expected_corrected++;
+    expected_sticky[5] = 1;
   endtask
 
   // Release a held command once its host updates have been taken and stored
@@ -1170,7 +1171,7 @@
     u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1, "INJECT_CTRL.arm after the sweep");
     u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED after the single-bit sweep");
     u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE after the single-bit sweep");
-    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b0}, 32'h1C0, "STATUS sticky bits after the single-bit sweep");
+    u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:5], 5'b0}, 32'h1E0, "STATUS sticky bits after the single-bit sweep");
 
     // Update every swept entry twice in a row, so that the second update takes the first from the
     // bank pipeline. The corrected entries were written back clean, and nothing was injected, so the
@@ -1353,15 +1354,16 @@
         expected_sticky[6] = 1;
       end else begin
         expected_corrected++;
+        expected_sticky[5] = 1;
       end
       u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED");
       u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE");
-      u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:6], 6'b0}, 32'h1C0, "STATUS sticky bits");
+      u_apb.expect_read(ADDR_STATUS, {expected_sticky[8:5], 5'b0}, 32'h1E0, "STATUS sticky bits");
     end
     check_epoch();
 
     // Clear the sticky bits
-    u_apb.write_ok(ADDR_STATUS, 32'h140);
+    u_apb.write_ok(ADDR_STATUS, 32'h160);
     expected_sticky = '0;
     u_apb.expect_read(ADDR_STATUS, 32'h5, 32'h1FF, "STATUS after write-one-to-clear");
   endtask
@@ -1392,7 +1394,7 @@
     end
     u_apb.expect_read(ADDR_CREDITS, 0, '1, "CREDITS after pulses before link-up");
 
-    // No credit, then one, then two
+    // No credit, then the two reserved credits, then one command for each credit above them
     first_victim = fresh_superblock();
     for (int i = 0; i < 40; i++) begin
       void'(plain_page(first_victim, i % 8, 3 + 50 * (i / 8)));
@@ -1403,19 +1405,29 @@
     if (u_backend.commands != 0) begin
       bench_error($sformatf("%0d copy commands with no credit", u_backend.commands));
     end
-    u_backend.grant_once = 1;
-    wait_cycles(400);
-    if (u_backend.commands != 1) begin
-      bench_error($sformatf("%0d copy commands for one credit", u_backend.commands));
-    end
-    u_apb.expect_read(ADDR_CREDITS, 0, '1, "CREDITS after one command");
-    u_backend.grant_once = 2;
-    wait_cycles(400);
-    if (u_backend.commands != 3) begin
-      bench_error($sformatf("%0d copy commands for three credits", u_backend.commands));
-    end
-    // Keep the pool small, but above the one held command of every lane
-    u_backend.pool = lane_count + 4;
+    for (int credit = 1; credit <= u_backend.reserve; credit++) begin
+      u_backend.grant_once = 1;
+      wait_cycles(400);
+      if (u_backend.commands != 0) begin
+        bench_error($sformatf("%0d copy commands with %0d credits held", u_backend.commands, credit));
+      end
+    end
+    u_apb.expect_read(ADDR_CREDITS, u_backend.reserve, '1, "CREDITS with only the reserve");
+    for (int command = 1; command <= 3; command++) begin
+      u_backend.grant_once = 1;
+      wait_cycles(400);
+      if (u_backend.commands != command) begin
+        bench_error($sformatf("%0d copy commands for %0d credits above the reserve", u_backend.commands, command));
+      end else if (u_backend.last_command_cycle - u_backend.last_credit_cycle > 3) begin
+        bench_error($sformatf("copy command %0d cycles after its credit, expected at most 3",
+                              u_backend.last_command_cycle - u_backend.last_credit_cycle));
+      end
+      $display("credit: command %0d at cycle %0d, %0d cycles after its credit", command,
+               u_backend.last_command_cycle, u_backend.last_command_cycle - u_backend.last_credit_cycle);
+    end
+    u_apb.expect_read(ADDR_CREDITS, u_backend.reserve, '1, "CREDITS after three commands");
+    // Keep the pool small, but above the one held command of every lane and the reserve
+    u_backend.pool = lane_count + 4 + u_backend.reserve;
     u_backend.grant_enable = 1;
     serve_until_done(1, 60000, done_cycle);
 
@@ -1739,7 +1751,7 @@
     // Write-one-to-clear touches only its own bit
     u_apb.write_ok(ADDR_STATUS, 32'h0);
     u_apb.expect_read(ADDR_STATUS, 32'h89, 32'h1FF, "STATUS after writing zero");
-    u_apb.write_ok(ADDR_STATUS, 32'h3F);
+    u_apb.write_ok(ADDR_STATUS, 32'h1F);
     u_apb.expect_read(ADDR_STATUS, 32'h89, 32'h1FF, "STATUS after writing read-only bits");
     u_apb.write_ok(ADDR_STATUS, 32'h80);
     u_apb.expect_read(ADDR_STATUS, 32'h09, 32'h1FF, "STATUS after clearing bit 7");
@@ -1836,6 +1848,275 @@
                      500 + 13 * place);
   endfunction
 
+  // Cycles at which hup took the reads of the clear sweep
+  bit [31:0] sweep_corrected_lpa;
+  bit [31:0] sweep_uncorrectable_lpa;
+  longint unsigned corrected_taken_cycle;
+  longint unsigned uncorrectable_taken_cycle;
+  initial begin
+    sweep_corrected_lpa = '1;
+    sweep_uncorrectable_lpa = '1;
+    corrected_taken_cycle = 0;
+    uncorrectable_taken_cycle = 0;
+  end
+
+  always @(posedge clk) begin
+    if (hup_valid && hup_ready && hup_data[63:32] == sweep_corrected_lpa) begin
+      corrected_taken_cycle = cycle;
+    end
+    if (hup_valid && hup_ready && hup_data[63:32] == sweep_uncorrectable_lpa) begin
+      uncorrectable_taken_cycle = cycle;
+    end
+  end
+
+  task automatic wait_host_updates();
+    while (u_host.waiting.size() > 0) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Store a held page's entry again with one or two bits inverted. The write lands in the SRAM
+  // once the bank drains its write buffer.
+  task automatic corrupt_entry(bit [31:0] page, bit [31:0] lpa, int bit_a, int bit_b);
+    bit is_double;
+    is_double = bit_b >= 0;
+    u_apb.write_ok(ADDR_INJECT_ADDR, {19'b0, bank_of(lpa)[4:0], lpa[7:0]});
+    u_apb.write_ok(ADDR_INJECT_CTRL, {18'b0, is_double, 6'(is_double ? bit_b : 0), 6'(bit_a), 1'b1});
+    u_host.push(lpa, page);
+    wait_host_updates();
+    wait_cycles(40);
+    u_apb.expect_read(ADDR_INJECT_CTRL, 32'h0, 32'h1, "INJECT_CTRL.arm after the injected write");
+  endtask
+
+  // Read the stored entry back through a host update of the same mapping
+  task automatic read_entry(bit [31:0] page, bit [31:0] lpa);
+    u_host.push(lpa, page);
+    wait_host_updates();
+    wait_cycles(30);
+  endtask
+
+  // STATUS bits 5 and 6 against one write that clears both, swept across their reads. Each paired
+  // point puts one bit in error into the bank 0 entry and two into a fresh bank 1 entry, starts the
+  // write on a pclk edge and, a varying number of cycles after the edge before it, sends both reads,
+  // which hup takes on consecutive cycles, the uncorrectable one first. Both banks sit in slice 0, so the two events
+  // reach the status bits one cycle apart, and a point that clears bit 6 and keeps bit 5 is one where
+  // the correction met the clear in its own cycle and won. Single corrections then reach past the
+  // end of the write.
+  localparam int PAIRED_DELAYS = 24;
+
+  task automatic sweep_corrected_clear(bit [31:0] page, bit [31:0] lpa, bit [31:0] double_pages[$],
+                                       bit [31:0] double_lpas[$]);
+    bit [31:0] status;
+    bit paired;
+    int delays[$];
+    int pairs;
+    int outcomes[4];
+    int after_write;
+    longint unsigned write_start;
+    longint unsigned write_done;
+
+    // Two passes over the paired delays, then single corrections every fourth cycle
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int delay = 0; delay < PAIRED_DELAYS; delay++) begin
+        delays.push_back(delay);
+      end
+    end
+    for (int delay = PAIRED_DELAYS; delay <= 96; delay += 4) begin
+      delays.push_back(delay);
+    end
+    pairs = 0;
+    after_write = 0;
+    foreach (outcomes[i]) begin
+      outcomes[i] = 0;
+    end
+
+    foreach (delays[point]) begin
+      paired = delays[point] < PAIRED_DELAYS && pairs < double_pages.size();
+      u_apb.write_ok(ADDR_STATUS, 32'h60);
+      corrupt_entry(page, lpa, (5 * point + 1) % 64, -1);
+      if (paired) begin
+        corrupt_entry(double_pages[pairs], double_lpas[pairs], (3 * point) % 56, (3 * point) % 56 + 7);
+      end
+      u_apb.expect_read(ADDR_STATUS, 32'h0, 32'h60, "STATUS bits 5 and 6 before a sweep point");
+      sweep_corrected_lpa = lpa;
+      sweep_uncorrectable_lpa = paired ? double_lpas[pairs] : '1;
+      corrected_taken_cycle = 0;
+      uncorrectable_taken_cycle = 0;
+
+      // Step off the pclk edge, so that the write starts on the next one and the reads count from this one
+      @(posedge pclk);
+      #1;
+      fork
+        begin
+          write_start = cycle;
+          u_apb.write_ok(ADDR_STATUS, 32'h60);
+          write_done = cycle;
+        end
+        begin
+          wait_cycles(delays[point]);
+          if (paired) begin
+            u_host.push(double_lpas[pairs], double_pages[pairs]);
+          end
+          u_host.push(lpa, page);
+          wait_host_updates();
+        end
+      join
+      wait_cycles(10);
+      expected_corrected++;
+      u_apb.read_ok(ADDR_STATUS, status);
+
+      // A read taken after the write has ended must leave its bit set
+      if (corrected_taken_cycle > write_done) begin
+        after_write++;
+        if (!status[5]) begin
+          bench_error($sformatf("STATUS bit 5 reads 0 with the correction taken %0d cycles after %s",
+                                corrected_taken_cycle - write_done, "the clearing write ended"));
+        end
+      end
+      if (paired) begin
+        expected_uncorrectable++;
+        if (uncorrectable_taken_cycle + 1 != corrected_taken_cycle) begin
+          bench_error($sformatf("sweep point %0d: hup took the two reads at cycles %0d and %0d", point,
+                                uncorrectable_taken_cycle, corrected_taken_cycle));
+        end
+        if (uncorrectable_taken_cycle > write_done && !status[6]) begin
+          bench_error("STATUS bit 6 reads 0 with the uncorrectable read taken after the clearing write ended");
+        end
+        if (status[6] && !status[5]) begin
+          bench_error($sformatf("STATUS bit 5 lost the correction taken a cycle after %s (delay %0d)",
+                                "an uncorrectable read that bit 6 kept", delays[point]));
+        end
+        outcomes[{status[5], status[6]}]++;
+        pairs++;
+      end
+      $display("corrected: point %0d, reads %0d cycles after a pclk edge, write at cycles %0d to %0d, %s %0d%0d",
+               point, delays[point], write_start, write_done, "bits 5 and 6 read", status[5], status[6]);
+    end
+    sweep_corrected_lpa = '1;
+    sweep_uncorrectable_lpa = '1;
+
+    $display("corrected: %0d pairs, both bits cleared %0d times, bit 5 alone kept %0d, both kept %0d",
+             pairs, outcomes[0], outcomes[2], outcomes[3]);
+    $display("corrected: %0d corrections taken after the clearing write ended", after_write);
+    if (outcomes[0] == 0 || outcomes[3] == 0) begin
+      bench_error("the paired sweep does not reach both sides of the clear; move its delays");
+    end
+    if (outcomes[2] == 0) begin
+      bench_error({"no pair cleared bit 6 and kept bit 5, so a correction in the cycle of its clear was lost ",
+                   "or never met"});
+    end
+    if (after_write == 0) begin
+      bench_error("no correction was taken after the clearing write ended; move the sweep's delays");
+    end
+    u_apb.write_ok(ADDR_STATUS, 32'h60);
+    expected_sticky[6:5] = '0;
+  endtask
+
+  // STATUS bit 5: set by a single-bit correction in every bank, held, cleared only by a write of
+  // one, and left alone by an uncorrectable read
+  task automatic test_corrected();
+    bit [9:0] superblock;
+    bit [31:0] lpas[$];
+    bit [31:0] pages[$];
+    bit [31:0] double_lpa;
+    bit [31:0] double_page;
+    bit [31:0] paired_lpas[$];
+    bit [31:0] paired_pages[$];
+    int banks;
+    longint unsigned deadline;
+    bit all_held;
+    longint unsigned done_cycle;
+    sparse = 1;
+    watchdog_cycles = 300000;
+    bring_up();
+    banks = 2 * lane_count;
+
+    // One held page in every bank, and one in bank 0 for the uncorrectable read
+    superblock = fresh_superblock();
+    for (int bank = 0; bank < banks; bank++) begin
+      lpas.push_back(sweep_entry_lpa(bank, 5));
+      pages.push_back(add_page(superblock, bank, 100 + bank, lpas[bank], 1 << OUT_SWAP, 1));
+      u_backend.hold_page.push_back(pages[bank]);
+    end
+    double_lpa = sweep_entry_lpa(0, 9);
+    double_page = add_page(superblock, banks, 300, double_lpa, 1 << OUT_COMMIT_DEFER, 1);
+    u_backend.hold_page.push_back(double_page);
+
+    // Bank 1 entries for the uncorrectable reads of the clear sweep, one for each paired point
+    for (int point = 0; point < 2 * PAIRED_DELAYS; point++) begin
+      paired_lpas.push_back(sweep_entry_lpa(1, 16 + point));
+      paired_pages.push_back(add_page(superblock, 20 + point % 24, 400 + point, paired_lpas[point],
+                                      (1 << OUT_SWAP) | (1 << OUT_COMMIT_DEFER), 1));
+      u_backend.hold_page.push_back(paired_pages[point]);
+    end
+    insert_victims('{candidate(superblock, 100, 100, 100)});
+    u_apb.write_ok(ADDR_CTRL, 32'h1);
+
+    // Wait for every command, so that every entry is cached and valid
+    deadline = cycle + 40000;
+    do begin
+      wait_cycles(16);
+      all_held = u_backend.is_held(double_page);
+      foreach (pages[i]) begin
+        all_held &= u_backend.is_held(pages[i]);
+      end
+      foreach (paired_pages[i]) begin
+        all_held &= u_backend.is_held(paired_pages[i]);
+      end
+    end while (!all_held && cycle < deadline);
+    if (!all_held) begin
+      bench_error("not every directed page reached the back end");
+      finish_run();
+    end
+    u_apb.expect_read(ADDR_STATUS, 32'h0, 32'h1E0, "STATUS sticky bits before any error");
+
+    // A correction in each bank sets the bit, a write of zero or of other bits leaves it
+    for (int bank = 0; bank < banks; bank++) begin
+      corrupt_entry(pages[bank], lpas[bank], (7 * bank + 3) % 64, -1);
+      u_apb.expect_read(ADDR_STATUS, 32'h0, 32'h20, $sformatf("STATUS bit 5 after the injected write in bank %0d", bank));
+      read_entry(pages[bank], lpas[bank]);
+      expected_corrected++;
+      expected_sticky[5] = 1;
+      u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, $sformatf("CORRECTED after bank %0d", bank));
+      u_apb.expect_read(ADDR_STATUS, 32'h20, 32'h1E0, $sformatf("STATUS after a correction in bank %0d", bank));
+      wait_cycles(200);
+      u_apb.expect_read(ADDR_STATUS, 32'h20, 32'h1E0, $sformatf("STATUS held after bank %0d", bank));
+      u_apb.write_ok(ADDR_STATUS, 32'h0);
+      u_apb.expect_read(ADDR_STATUS, 32'h20, 32'h1E0, $sformatf("STATUS after writing zero, bank %0d", bank));
+      u_apb.write_ok(ADDR_STATUS, 32'h1DF);
+      u_apb.expect_read(ADDR_STATUS, 32'h20, 32'h1E0, $sformatf("STATUS after writing other bits, bank %0d", bank));
+      u_apb.write_ok(ADDR_STATUS, 32'h20);
+      expected_sticky[5] = 0;
+      u_apb.expect_read(ADDR_STATUS, 32'h0, 32'h1E0, $sformatf("STATUS after writing one, bank %0d", bank));
+    end
+    $display("corrected: STATUS bit 5 set, held and cleared for a correction in each of %0d banks by cycle %0d",
+             banks, cycle);
+
+    // An uncorrectable read sets bit 6 only
+    corrupt_entry(double_page, double_lpa, 3, 40);
+    read_entry(double_page, double_lpa);
+    expected_uncorrectable++;
+    expected_sticky[6] = 1;
+    u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE after the double-bit read");
+    u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED after the double-bit read");
+    u_apb.expect_read(ADDR_STATUS, 32'h40, 32'h1E0, "STATUS after an uncorrectable read");
+    u_apb.write_ok(ADDR_STATUS, 32'h40);
+    expected_sticky[6] = 0;
+    u_apb.expect_read(ADDR_STATUS, 32'h0, 32'h1E0, "STATUS after clearing bit 6");
+
+    sweep_corrected_clear(pages[0], lpas[0], paired_pages, paired_lpas);
+    u_apb.expect_read(ADDR_CORRECTED, expected_corrected, '1, "CORRECTED after the clear sweep");
+    u_apb.expect_read(ADDR_UNCORRECTABLE, expected_uncorrectable, '1, "UNCORRECTABLE after the clear sweep");
+
+    // Let the victim finish and check every page
+    u_backend.hold_page.delete();
+    while (u_backend.held.size() > 0) begin
+      u_backend.release_page(u_backend.held[0].first, 0);
+    end
+    serve_until_done(1, 60000, done_cycle);
+    check_epoch();
+  endtask
+
   initial begin
     #0.5;
     if (test_name != "workload" && test_name != "scattered") begin
@@ -1857,6 +2138,7 @@
       "reset_sweep": test_reset_sweep();
       "reset_traffic": test_reset_traffic();
       "apb": test_apb();
+      "corrected": test_corrected();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ginan_gc_tb_backend.sv
+++ b/tb/ginan_gc_tb_backend.sv
@@ -27,6 +27,7 @@
   int grant_once;
   int round_trip_min;
   int round_trip_max;
+  int reserve;
   bit [31:0] hold_page[$];
   bit [31:0] destination_override[bit [31:0]];
 
@@ -43,6 +44,10 @@
   command_t current;
   bit [25:0] next_destination;
   bit credit_pending;
+  bit [1:0] recent_credits;
+  int engine_credits;
+  longint unsigned last_credit_cycle;
+  longint unsigned last_command_cycle;
 
   initial begin
     pool = 200;
@@ -50,6 +55,10 @@
     grant_once = 0;
     round_trip_min = 20;
     round_trip_max = 200;
+    reserve = 2;
+    recent_credits = '0;
+    last_credit_cycle = 0;
+    last_command_cycle = 0;
     credits_granted = 0;
     credits_held = 0;
     credits_before_link = 0;
@@ -153,6 +162,7 @@
     if (!rst_n) begin
       cpy_credit <= 0;
       credits_held = 0;
+      recent_credits = '0;
       credits_granted = 0;
       outstanding_count = 0;
       foreach (outstanding[i]) begin
@@ -165,11 +175,22 @@
         if (credits_held < 1) begin
           bench_error("cpy_valid with no credit held");
         end
+
+        // Take off the credits of the last two cycles, which the engine counts a cycle later and
+        // decides on a cycle after that
+        engine_credits = credits_held - int'(recent_credits[0]) - int'(recent_credits[1]);
+        if (engine_credits <= reserve) begin
+          bench_error($sformatf("cpy_valid while the engine held %0d credits, the reserve is %0d", engine_credits,
+                                reserve));
+        end
         credits_held--;
+        last_command_cycle = cycle;
         take_command(cpy_data);
       end
+      recent_credits = {recent_credits[0], cpy_credit && cpy_link_up};
       if (cpy_credit && cpy_link_up) begin
         credits_held++;
+        last_credit_cycle = cycle;
       end else if (cpy_credit) begin
         // The engine drops a credit sent before cpy_link_up, so it is no longer outstanding
         credits_before_link++;
