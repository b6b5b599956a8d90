// Ginan-GC reference model
package ginan_gc_model;

  // Outcome codes of one valid victim page
  localparam int OUT_DROPPED = 0;
  localparam int OUT_SWAP = 1;
  localparam int OUT_CANCEL = 2;
  localparam int OUT_COMMIT_DEFER = 3;
  localparam int OUT_LOOKUP_DEFER = 4;
  localparam int OUT_CORRUPT = 5;

  localparam bit [5:0] DEST_SALT = 6'h3F;
  localparam bit [5:0] HOST_SALT = 6'h3E;
  localparam bit [5:0] OTHER_SALT = 6'h3D;

  // Run settings
  int unsigned run_seed;
  int lane_count;
  bit scattered;
  int lpa_run;
  bit sparse;
  int valid_percent;
  int stale_percent;
  bit [5:0] victim_salt;
  bit [39:0] blocklist_base;
  bit [39:0] bitmap_base;
  bit [39:0] revmap_base;
  bit [39:0] maptable_base;
  longint unsigned cycle;

  // Errors
  int error_count;
  int error_limit;

  // Directed table contents
  bit page_valid_override[bit [31:0]];
  bit [31:0] page_lpa_override[bit [31:0]];
  bit [31:0] lpa_owner_override[bit [31:0]];
  bit [31:0] directed_map[bit [31:0]];
  int allowed_override[bit [31:0]];

  // Host writes to the DRAM map table
  bit [31:0] host_map[bit [31:0]];
  longint unsigned host_first_cycle[bit [31:0]];
  int host_update_count;

  // Victims of the current core epoch
  bit [9:0] victims_started[$];
  bit [9:0] expected_order[$];
  int victims_read;

  // Copies seen in the current core epoch
  int copy_count[bit [31:0]];
  bit [31:0] copy_destination[bit [31:0]];
  longint unsigned copy_completion_cycle[bit [31:0]];

  // Deferred queue entries popped in the current core epoch
  typedef struct packed {
    bit [1:0] kind;
    bit [31:0] lpa;
    bit [31:0] ppa;
  } deferred_entry_t;
  deferred_entry_t deferred_popped[$];

  // Map-line reads of the current core epoch, by line
  int line_reads[bit [28:0]];

  bit [255:0] window_cache[bit [23:0]];

  // Expected counters of the last check
  int expected_swapped;
  int expected_cancelled;
  int expected_deferred;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void reset_settings(int unsigned seed);
    run_seed = seed;
    lane_count = 8;
    scattered = 0;
    lpa_run = 0;
    sparse = 0;
    valid_percent = 50;
    stale_percent = 3;
    victim_salt = 6'h10 + 6'(seed % 32);
    blocklist_base = 40'h01_0000_0000 + 40'({seed[3:0], 8'b0});
    bitmap_base = 40'h02_0000_0000 + 40'({seed[7:4], 8'b0});
    revmap_base = 40'h04_0000_0000 + 40'({seed[11:8], 12'b0});
    maptable_base = 40'h08_0000_0000 + 40'({seed[15:12], 5'b0});
    error_count = 0;
    error_limit = 20;
    host_update_count = 0;
    window_cache.delete();
  endfunction

  function automatic bit [31:0] mix(bit [31:0] a, bit [31:0] b);
    bit [31:0] h;
    h = a ^ (b * 32'h9E3779B1) ^ (run_seed * 32'h85EBCA77);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // LPA runs at unrelated addresses
  // A run of lpa_run consecutive LPAs holds consecutive valid pages of one window, and each run starts at
  // a scrambled address. The scramble multiplies by odd constants and folds the high half onto the
  // low half, so that it can be undone to find the page of an LPA.
  localparam bit [31:0] SCRAMBLE_FIRST = 32'h9E3779B1;
  localparam bit [31:0] SCRAMBLE_SECOND = 32'h85EBCA77;

  function automatic int run_bits();
    return $clog2(lpa_run);
  endfunction

  function automatic bit [31:0] odd_inverse(bit [31:0] odd);
    bit [31:0] inverse;
    inverse = odd;
    repeat (5) begin
      inverse = inverse * (32'd2 - odd * inverse);
    end
    return inverse;
  endfunction

  function automatic bit [31:0] scramble(bit [31:0] value, int width, bit undo);
    bit [31:0] mask;
    bit [31:0] salt;
    int shift;
    mask = (32'd1 << width) - 32'd1;
    salt = (run_seed * 32'h2545F491) & mask;
    shift = (width + 1) / 2;
    if (!undo) begin
      value = ((value ^ salt) * SCRAMBLE_FIRST) & mask;
      value = value ^ (value >> shift);
      value = (value * SCRAMBLE_SECOND) & mask;
      value = value ^ (value >> shift);
    end else begin
      value = value ^ (value >> shift);
      value = (value * odd_inverse(SCRAMBLE_SECOND)) & mask;
      value = value ^ (value >> shift);
      value = ((value * odd_inverse(SCRAMBLE_FIRST)) & mask) ^ salt;
    end
    return value;
  endfunction

  // The LPA of one rank of a window: 4'h6, the scrambled run and the place in the run
  function automatic bit [31:0] run_lpa(bit [21:0] block, bit [1:0] window, bit [7:0] rank);
    bit [31:0] run;
    int width;
    width = 28 - run_bits();
    run = {victim_salt[1:0], block[15:0], window, 8'b0} >> run_bits();
    run = run | (32'(rank) >> run_bits());
    return {4'h6, 28'(scramble(run, width, 0) << run_bits())} | (32'(rank) & (32'(lpa_run) - 32'd1));
  endfunction

  // Table contents
  function automatic bit [21:0] victim_block(bit [9:0] superblock, bit [5:0] index);
    return {victim_salt, superblock, index};
  endfunction

  function automatic bit is_victim_block(bit [21:0] block);
    return block[21:16] == victim_salt;
  endfunction

  function automatic int lane_of_block(bit [21:0] block);
    return int'(block[5:0]) % lane_count;
  endfunction

  function automatic bit [255:0] window_bits(bit [21:0] block, bit [1:0] window);
    bit [255:0] bits;
    bit [31:0] ppa;
    if (window_cache.exists({block, window})) begin
      return window_cache[{block, window}];
    end
    bits = '0;
    for (int i = 0; i < 256; i++) begin
      ppa = {block, window, 8'(i)};
      if (page_valid_override.exists(ppa)) begin
        bits[i] = page_valid_override[ppa];
      end else if (is_victim_block(block) && !sparse) begin
        bits[i] = (mix({10'b0, block}, {22'b0, window, 8'(i)}) % 100) < valid_percent;
      end
    end
    window_cache[{block, window}] = bits;
    return bits;
  endfunction

  function automatic int victim_valid_pages(bit [9:0] superblock);
    int count;
    count = 0;
    for (int index = 0; index < 64; index++) begin
      for (int window = 0; window < 4; window++) begin
        count += $countones(window_bits(victim_block(superblock, 6'(index)), 2'(window)));
      end
    end
    return count;
  endfunction

  function automatic bit page_valid(bit [31:0] ppa);
    bit [255:0] bits;
    bits = window_bits(ppa[31:10], ppa[9:8]);
    return bits[ppa[7:0]];
  endfunction

  function automatic bit [31:0] lpa_of_page(bit [31:0] ppa);
    bit [255:0] bits;
    bit [7:0] rank;
    bit [19:0] upper;
    bit [21:0] block;
    int lane;
    if (page_lpa_override.exists(ppa)) begin
      return page_lpa_override[ppa];
    end
    block = ppa[31:10];
    bits = window_bits(block, ppa[9:8]);
    if (!bits[ppa[7:0]] || !is_victim_block(block)) begin
      return mix(ppa, 32'h0BAD_0001);
    end
    rank = 8'($countones(bits & ((256'd1 << ppa[7:0]) - 256'd1)));
    if (lpa_run > 0) begin
      return run_lpa(block, ppa[9:8], rank);
    end
    lane = lane_of_block(block);
    upper = {victim_salt[1:0], block[15:6], block[5:0], ppa[9:8]};
    if (scattered) begin
      upper[19:17] = upper[19:17] ^ rank[2:0];
    end
    return {upper, 3'(lane), ppa[8], rank};
  endfunction

  // Find the victim page that holds an LPA by construction
  function automatic bit page_of_lpa(bit [31:0] lpa, output bit [31:0] ppa);
    bit [19:0] upper;
    bit [21:0] block;
    bit [255:0] bits;
    bit [31:0] run;
    bit [1:0] window;
    int rank;
    int seen;
    ppa = '0;
    if (lpa_owner_override.exists(lpa)) begin
      ppa = lpa_owner_override[lpa];
      return 1;
    end
    if (lpa_run > 0) begin
      if (lpa[31:28] != 4'h6) begin
        return 0;
      end

      // Undo the scramble, then find the valid page of that rank
      run = scramble((lpa & 32'h0FFF_FFFF) >> run_bits(), 28 - run_bits(), 1) << run_bits();
      if (run[27:26] != victim_salt[1:0]) begin
        return 0;
      end
      block = {victim_salt, run[25:10]};
      window = run[9:8];
      rank = int'(run[7:0]) | int'(lpa & (32'(lpa_run) - 32'd1));
      bits = window_bits(block, window);
      seen = 0;
      for (int i = 0; i < 256; i++) begin
        if (bits[i]) begin
          if (seen == rank) begin
            ppa = {block, window, 8'(i)};
            return lpa_of_page(ppa) == lpa;
          end
          seen++;
        end
      end
      return 0;
    end
    upper = lpa[31:12];
    if (scattered) begin
      upper[19:17] = upper[19:17] ^ lpa[2:0];
    end
    if (upper[19:18] != victim_salt[1:0]) begin
      return 0;
    end
    block = {victim_salt, upper[17:2]};
    if (lpa[11:9] != 3'(lane_of_block(block)) || lpa[8] != upper[0]) begin
      return 0;
    end
    bits = window_bits(block, upper[1:0]);
    seen = 0;
    for (int i = 0; i < 256; i++) begin
      if (bits[i]) begin
        if (seen == int'(lpa[7:0])) begin
          ppa = {block, upper[1:0], 8'(i)};
          return lpa_of_page(ppa) == lpa;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic bit page_stale(bit [31:0] lpa);
    return (mix(lpa, 32'h57A1E) % 100) < stale_percent;
  endfunction

  // Map table before any host write
  function automatic bit [31:0] original_map(bit [31:0] lpa);
    bit [31:0] ppa;
    if (directed_map.exists(lpa)) begin
      return directed_map[lpa];
    end
    if (page_of_lpa(lpa, ppa) && !page_stale(lpa)) begin
      return ppa;
    end
    return {OTHER_SALT, mix(lpa, 32'h4D41)[25:0]};
  endfunction

  function automatic bit [31:0] current_map(bit [31:0] lpa);
    if (host_map.exists(lpa)) begin
      return host_map[lpa];
    end
    return original_map(lpa);
  endfunction

  function automatic bit [255:0] blocklist_beat(bit [9:0] superblock, int beat);
    bit [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = {10'b0, victim_block(superblock, 6'(8 * beat + j))};
    end
    return data;
  endfunction

  function automatic bit [255:0] revmap_beat(bit [21:0] block, int beat);
    bit [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = lpa_of_page({block, 10'(8 * beat + j)});
    end
    return data;
  endfunction

  function automatic bit [255:0] maptable_beat(bit [28:0] line);
    bit [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = current_map({line, 3'(j)});
    end
    return data;
  endfunction

  // Heap ranking
  function automatic bit ranks_above(bit [63:0] a, bit [63:0] b);
    bit [49:0] score_a;
    bit [49:0] score_b;
    score_a = 50'(a[25:10]) * 50'(a[59:43]) * 50'(b[42:26]);
    score_b = 50'(b[25:10]) * 50'(b[59:43]) * 50'(a[42:26]);
    if (score_a != score_b) begin
      return score_a > score_b;
    end
    return a[9:0] < b[9:0];
  endfunction

  function automatic void sort_candidates(ref bit [63:0] entries[$]);
    bit [63:0] held;
    for (int i = 1; i < entries.size(); i++) begin
      for (int j = i; j > 0 && ranks_above(entries[j], entries[j-1]); j--) begin
        held = entries[j];
        entries[j] = entries[j-1];
        entries[j-1] = held;
      end
    end
  endfunction

  function automatic void start_epoch();
    victims_started.delete();
    victims_read = 0;
    copy_count.delete();
    copy_destination.delete();
    copy_completion_cycle.delete();
    deferred_popped.delete();
    line_reads.delete();
  endfunction

  function automatic bit victim_in_epoch(bit [9:0] superblock);
    foreach (victims_started[i]) begin
      if (victims_started[i] == superblock) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Judge one copied source page as the command appears
  function automatic void check_copy_source(bit [31:0] ppa, int lane);
    bit [31:0] lpa;
    bit [21:0] block;
    block = ppa[31:10];
    if (!is_victim_block(block) || !victim_in_epoch(block[15:6])) begin
      bench_error($sformatf("copy of page %08h outside every victim in flight", ppa));
      return;
    end
    if (lane_of_block(block) != lane) begin
      bench_error($sformatf("copy of page %08h tagged lane %0d, block belongs to lane %0d", ppa, lane,
                            lane_of_block(block)));
    end
    if (!page_valid(ppa)) begin
      bench_error($sformatf("copy of page %08h, which the bitmap marks invalid", ppa));
    end
    lpa = lpa_of_page(ppa);
    if (allowed_override.exists(ppa)) begin
      if (allowed_override[ppa][OUT_DROPPED] && allowed_override[ppa] == (1 << OUT_DROPPED)) begin
        bench_error($sformatf("copy of page %08h (LPA %08h), expected dropped", ppa, lpa));
      end
    end else if (original_map(lpa) != ppa && !(host_map.exists(lpa) && host_map[lpa] == ppa)) begin
      bench_error($sformatf("copy of stale page %08h (LPA %08h maps to %08h)", ppa, lpa, original_map(lpa)));
    end
    if (copy_count.exists(ppa)) begin
      bench_error($sformatf("page %08h copied twice", ppa));
      copy_count[ppa]++;
    end else begin
      copy_count[ppa] = 1;
    end
  endfunction

  // Judge a victim-done entry that firmware saw at the given cycle. Every copy of the victim's pages
  // must have had its completion taken by then, since a page is retired only when its commit resolves.
  function automatic void check_done_after_copies(bit [9:0] superblock, longint unsigned seen);
    int open;
    bit [31:0] first_open;
    open = 0;
    foreach (copy_count[ppa]) begin
      if (is_victim_block(ppa[31:10]) && ppa[25:16] == superblock &&
          (!copy_completion_cycle.exists(ppa) || copy_completion_cycle[ppa] > seen)) begin
        if (open == 0) begin
          first_open = ppa;
        end
        open++;
      end
    end
    if (open > 0) begin
      bench_error($sformatf("victim %0d reported done at cycle %0d while %0d of its copied pages await completion (%08h)",
                            superblock, seen, open, first_open));
    end
  endfunction

  function automatic int find_deferred(bit [1:0] kind, bit [31:0] lpa, bit [31:0] ppa, ref bit used[$]);
    foreach (deferred_popped[i]) begin
      if (!used[i] && deferred_popped[i].kind == kind && deferred_popped[i].lpa == lpa &&
          deferred_popped[i].ppa == ppa) begin
        used[i] = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_DROPPED: return "dropped";
      OUT_SWAP: return "swapped";
      OUT_CANCEL: return "cancelled";
      OUT_COMMIT_DEFER: return "deferred at commit";
      OUT_LOOKUP_DEFER: return "deferred at lookup";
      default: return "inconsistent";
    endcase
  endfunction

  function automatic string history(bit [31:0] ppa, bit [31:0] lpa);
    string text;
    text = "";
    if (host_first_cycle.exists(lpa)) begin
      text = {text, $sformatf(", host update at cycle %0d", host_first_cycle[lpa])};
    end
    if (copy_completion_cycle.exists(ppa)) begin
      text = {text, $sformatf(", completion at cycle %0d", copy_completion_cycle[ppa])};
    end
    return text;
  endfunction

  // Bank and index of an LPA's map cache entry
  function automatic bit [15:0] cache_entry(bit [31:0] lpa);
    return {8'((lpa[7:0] ^ lpa[15:8]) % (2 * lane_count)), lpa[7:0]};
  endfunction

  // Compare every valid page of the finished victims with the prediction
  function automatic void check_victims(bit [9:0] finished[$]);
    bit used[$];
    bit [31:0] ppa;
    bit [31:0] lpa;
    bit [255:0] bits;
    bit copied;
    bit cancelled;
    bit deferred;
    int allowed;
    int outcome;
    int tally[6];
    int finished_count[bit [9:0]];
    int lines_needed[bit [28:0]];
    bit window_lines[bit [28:0]];
    bit [23:0] entry_tag[bit [15:0]];
    bit shared_entry[bit [15:0]];
    bit [15:0] entry;
    int shared_pages;
    shared_pages = 0;
    foreach (tally[i]) begin
      tally[i] = 0;
    end

    // With LPA runs, find the cache entries that two tags of these victims share, since either may
    // evict the other and defer its page
    if (lpa_run > 0) begin
      foreach (finished[v]) begin
        for (int index = 0; index < 64; index++) begin
          for (int window = 0; window < 4; window++) begin
            bits = window_bits(victim_block(finished[v], 6'(index)), 2'(window));
            for (int i = 0; i < 256; i++) begin
              if (bits[i]) begin
                lpa = lpa_of_page({victim_block(finished[v], 6'(index)), 2'(window), 8'(i)});
                entry = cache_entry(lpa);
                if (!entry_tag.exists(entry)) begin
                  entry_tag[entry] = lpa[31:8];
                end else if (entry_tag[entry] != lpa[31:8]) begin
                  shared_entry[entry] = 1;
                end
              end
            end
          end
        end
      end
    end
    used = {};
    foreach (deferred_popped[i]) begin
      used.push_back(0);
    end

    // Walk every valid page
    foreach (finished[v]) begin
      for (int index = 0; index < 64; index++) begin
        for (int window = 0; window < 4; window++) begin
          bits = window_bits(victim_block(finished[v], 6'(index)), 2'(window));
          window_lines.delete();
          for (int i = 0; i < 256; i++) begin
            if (!bits[i]) begin
              continue;
            end
            ppa = {victim_block(finished[v], 6'(index)), 2'(window), 8'(i)};
            lpa = lpa_of_page(ppa);
            copied = copy_count.exists(ppa);
            window_lines[lpa[31:3]] = 1;

            // Find the reports of this page
            cancelled = copied && find_deferred(2'd1, lpa, copy_destination.exists(ppa) ?
                                                copy_destination[ppa] : 32'hFFFF_FFFF, used);
            deferred = find_deferred(2'd0, lpa, ppa, used);
            if (!copied) begin
              outcome = deferred ? OUT_LOOKUP_DEFER : OUT_DROPPED;
            end else if (cancelled && !deferred) begin
              outcome = OUT_CANCEL;
            end else if (deferred && !cancelled) begin
              outcome = OUT_COMMIT_DEFER;
            end else if (!cancelled && !deferred) begin
              outcome = OUT_SWAP;
            end else begin
              outcome = OUT_CORRUPT;
            end

            // Predict the allowed outcomes
            if (allowed_override.exists(ppa)) begin
              allowed = allowed_override[ppa];
            end else if (original_map(lpa) != ppa) begin
              allowed = 1 << OUT_DROPPED;
            end else if (!host_map.exists(lpa)) begin
              allowed = 1 << OUT_SWAP;
            end else if (copied && copy_completion_cycle.exists(ppa) && host_first_cycle.exists(lpa) &&
                         host_first_cycle[lpa] + 6 <= copy_completion_cycle[ppa]) begin
              // A copied page was looked up before any host update of its LPA landed
              allowed = 1 << OUT_CANCEL;
            end else begin
              allowed = (1 << OUT_DROPPED) | (1 << OUT_SWAP) | (1 << OUT_CANCEL);
            end
            if (lpa_run > 0 && shared_entry.exists(cache_entry(lpa))) begin
              allowed |= (1 << OUT_LOOKUP_DEFER) | (1 << OUT_COMMIT_DEFER);
              shared_pages++;
            end
            if (!allowed[outcome]) begin
              bench_error($sformatf("page %08h (LPA %08h) was %s, allowed mask %0b%s", ppa, lpa,
                                    outcome_name(outcome), allowed, history(ppa, lpa)));
            end
            tally[outcome]++;
          end
          foreach (window_lines[line]) begin
            lines_needed[line] = lines_needed.exists(line) ? lines_needed[line] + 1 : 1;
          end
        end
      end
    end

    // Each window reads each of its distinct map lines once
    foreach (lines_needed[line]) begin
      if (line_reads.exists(line) && line_reads[line] > lines_needed[line]) begin
        bench_error($sformatf("map line of LPA %08h read %0d times, needed by %0d windows", {line, 3'b0},
                              line_reads[line], lines_needed[line]));
      end
    end

    // Account for the victim-done entries
    foreach (finished[v]) begin
      if (!find_any_kind2(finished[v], used)) begin
        bench_error($sformatf("no victim-done entry for superblock %0d", finished[v]));
      end
    end
    foreach (deferred_popped[i]) begin
      if (!used[i]) begin
        bench_error($sformatf("deferred entry kind %0d LPA %08h PPA %08h matches no page",
                              deferred_popped[i].kind, deferred_popped[i].lpa, deferred_popped[i].ppa));
      end
    end
    expected_swapped = tally[OUT_SWAP];
    expected_cancelled = tally[OUT_CANCEL];
    expected_deferred = tally[OUT_COMMIT_DEFER] + tally[OUT_LOOKUP_DEFER];
    $display("model: %0d victims, %0d pages dropped, %0d swapped, %0d cancelled, %0d deferred",
             finished.size(), tally[OUT_DROPPED], tally[OUT_SWAP], tally[OUT_CANCEL], expected_deferred);
    if (lpa_run > 0) begin
      $display("model: %0d valid pages on map cache entries that another tag of these victims shares", shared_pages);
    end
  endfunction

  // The PPA field of a kind 2 entry is not specified, so match on the superblock alone
  function automatic bit find_any_kind2(bit [9:0] superblock, ref bit used[$]);
    foreach (deferred_popped[i]) begin
      if (!used[i] && deferred_popped[i].kind == 2'd2 && deferred_popped[i].lpa == {22'b0, superblock}) begin
        used[i] = 1;
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
