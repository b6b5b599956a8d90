// Lane copy tracker

module ginan_lane_tracker #(
  parameter ENTRIES    = 20,
  parameter ENTRY_BITS = 5
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [3:0]  lane_number,

  // Allocation from the lookup pass
  input  wire        alloc_valid,
  output wire        alloc_ready,
  input  wire [3:0]  alloc_slot,
  input  wire [21:0] alloc_block,
  input  wire [1:0]  alloc_window,
  input  wire [7:0]  alloc_page0,
  input  wire [31:0] alloc_lpa0,
  input  wire        alloc_two,
  input  wire [7:0]  alloc_page1,
  input  wire [31:0] alloc_lpa1,

  // Copy command
  output reg         cmd_valid,
  input  wire        cmd_ready,
  output wire [95:0] cmd_data,

  // Completion
  input  wire        cmp_valid,
  input  wire [3:0]  cmp_slot,
  input  wire [31:0] cmp_ppa,

  // Block number of a staged slot
  output wire [3:0]  number_slot,
  input  wire [21:0] number_block,

  // Compare-and-swap requests
  output wire        cas_valid,
  input  wire        cas_take,
  output wire [ENTRY_BITS-1:0] cas_tag,
  output wire        cas_page,
  output wire [31:0] cas_lpa,
  output wire [31:0] cas_victim,
  output wire [31:0] cas_destination,

  // Compare-and-swap results
  input  wire        result_valid,
  input  wire [ENTRY_BITS-1:0] result_tag,
  input  wire        result_page,
  input  wire [1:0]  result_code,

  // Deferred-queue pushes
  output wire        push_valid,
  input  wire        push_take,
  output wire [1:0]  push_kind,
  output wire [31:0] push_lpa,
  output wire [31:0] push_ppa,

  // Whether a staged slot still has a command in flight
  input  wire [3:0]  query_slot,
  output wire        query_in_use
);

  localparam [2:0] PAGE_DONE   = 3'd0;
  localparam [2:0] PAGE_COPY   = 3'd1;
  localparam [2:0] PAGE_CAS    = 3'd2;
  localparam [2:0] PAGE_SENT   = 3'd3;
  localparam [2:0] PAGE_DEFER  = 3'd4;
  localparam [2:0] PAGE_CANCEL = 3'd5;
  localparam [2:0] PAGE_PUSH   = 3'd6;

  localparam [1:0] RESULT_SWAP   = 2'd0;
  localparam [1:0] RESULT_CANCEL = 2'd3;

  localparam [1:0] ACTION_DEFER  = 2'd0;
  localparam [1:0] ACTION_CANCEL = 2'd1;
  localparam [1:0] ACTION_CAS    = 2'd2;

  function [ENTRIES-1:0] prefix_or;
    input [ENTRIES-1:0] value;
    integer step;
    begin
      prefix_or = value;
      for (step = 1; step < ENTRIES; step = step * 2)
        prefix_or = prefix_or | (prefix_or << step);
    end
  endfunction

  reg [ENTRIES-1:0] busy;
  reg [3:0]  entry_slot   [0:ENTRIES-1];
  reg [1:0]  entry_window [0:ENTRIES-1];
  reg [7:0]  entry_page0  [0:ENTRIES-1];
  reg [7:0]  entry_page1  [0:ENTRIES-1];
  reg [31:0] entry_lpa0   [0:ENTRIES-1];
  reg [31:0] entry_lpa1   [0:ENTRIES-1];
  reg [31:0] entry_dest   [0:ENTRIES-1];
  reg [2:0]  page_state0  [0:ENTRIES-1];
  reg [2:0]  page_state1  [0:ENTRIES-1];

  // Selected page and the action built from it
  reg        select_valid;
  reg [ENTRY_BITS-1:0] select_tag;
  reg        select_page;
  reg [1:0]  select_action;
  reg        action_valid;
  reg [1:0]  action_kind;
  reg [ENTRY_BITS-1:0] action_tag;
  reg        action_page;
  reg [31:0] action_lpa;
  reg [31:0] action_victim;
  reg [31:0] action_destination;

  // Register the lowest free entry
  // The pick lags busy by a cycle. That is safe, because an allocation holds
  // cmd_valid high through the next cycle, and a late free only waits a cycle.
  reg [ENTRIES-1:0] free_pick;
  reg               free_any;
  integer f;
  always @(posedge clk) begin
    if (rst) begin
      free_pick <= {ENTRIES{1'b0}};
      free_any  <= 1'b0;
    end else begin
      free_pick <= ~busy & (busy + 1'b1);
      free_any  <= !(&busy);
    end
  end

  reg [ENTRY_BITS-1:0] free_entry;
  always @(*) begin
    free_entry = {ENTRY_BITS{1'b0}};
    for (f = 0; f < ENTRIES; f = f + 1)
      if (free_pick[f])
        free_entry = f[ENTRY_BITS-1:0];
  end

  // Hold a command tag only from issue to completion
  // An entry lives on through the commits after its completion, so the
  // tracker keeps more entries than the 16 tags of the copy interface, and
  // each tag names the entry that took it.
  reg [15:0]           tag_busy;
  reg [15:0]           tag_pick;
  reg                  tag_any;
  reg [ENTRY_BITS-1:0] tag_entry [0:15];
  reg [3:0]            copy_tag;
  integer t;
  always @(posedge clk) begin
    if (rst) begin
      tag_pick <= 16'd0;
      tag_any  <= 1'b0;
    end else begin
      tag_pick <= ~tag_busy & (tag_busy + 16'd1);
      tag_any  <= !(&tag_busy);
    end
  end

  always @(*) begin
    copy_tag = 4'd0;
    for (t = 0; t < 16; t = t + 1)
      if (tag_pick[t])
        copy_tag = t[3:0];
  end

  assign alloc_ready = free_any && tag_any && !cmd_valid;

  wire allocate = alloc_valid && alloc_ready;

  always @(posedge clk) begin
    if (rst)
      tag_busy <= 16'd0;
    else begin
      if (cmp_valid)
        tag_busy[cmp_slot] <= 1'b0;
      if (allocate)
        tag_busy[copy_tag] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (allocate)
      tag_entry[copy_tag] <= free_entry;
  end

  // Register the completion with the entry that its tag names
  reg                  done_valid;
  reg [ENTRY_BITS-1:0] done_entry;
  reg [31:0]           done_ppa;

  always @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= cmp_valid && tag_busy[cmp_slot];
  end

  always @(posedge clk) begin
    if (cmp_valid) begin
      done_entry <= tag_entry[cmp_slot];
      done_ppa   <= cmp_ppa;
    end
  end

  // Register the pages that need the bank or the deferred queue
  // Only a selection moves a page out of these states, and the selected page
  // is cleared here at once, so the flags never show a page that is gone.
  reg [ENTRIES-1:0] wants_first;
  reg [ENTRIES-1:0] wants_second;
  reg [ENTRIES-1:0] cas_first;
  reg [ENTRIES-1:0] cas_second;
  reg [ENTRIES-1:0] cancel_first;
  reg [ENTRIES-1:0] cancel_second;
  reg [ENTRIES-1:0] grant;
  reg        grant_any;
  wire       select_go = !select_valid && grant_any;
  integer w;
  always @(posedge clk) begin
    if (rst) begin
      wants_first   <= {ENTRIES{1'b0}};
      wants_second  <= {ENTRIES{1'b0}};
      cas_first     <= {ENTRIES{1'b0}};
      cas_second    <= {ENTRIES{1'b0}};
      cancel_first  <= {ENTRIES{1'b0}};
      cancel_second <= {ENTRIES{1'b0}};
    end else begin
      for (w = 0; w < ENTRIES; w = w + 1) begin
        wants_first[w]   <= (page_state0[w] == PAGE_CAS) || (page_state0[w] == PAGE_DEFER) || (page_state0[w] == PAGE_CANCEL);
        wants_second[w]  <= (page_state1[w] == PAGE_CAS) || (page_state1[w] == PAGE_DEFER) || (page_state1[w] == PAGE_CANCEL);
        cas_first[w]     <= (page_state0[w] == PAGE_CAS);
        cas_second[w]    <= (page_state1[w] == PAGE_CAS);
        cancel_first[w]  <= (page_state0[w] == PAGE_CANCEL);
        cancel_second[w] <= (page_state1[w] == PAGE_CANCEL);
        if (select_go && grant[w]) begin
          if (wants_first[w])
            wants_first[w] <= 1'b0;
          else
            wants_second[w] <= 1'b0;
        end
      end
    end
  end

  wire [ENTRIES-1:0] wants = wants_first | wants_second;

  // Pick round-robin after the last grant
  // The pick is registered and used in the next cycle. It stays valid,
  // because a selection is never followed by another in the next cycle, and
  // the flags drop a selected page at once. The scans are log-depth prefix
  // ORs, because a borrow chain here fed every page state and missed the clock.
  reg  [ENTRIES-1:0] above_last;
  wire [ENTRIES-1:0] masked        = wants & above_last;
  wire [ENTRIES-1:0] masked_seen   = prefix_or(masked);
  wire [ENTRIES-1:0] wants_seen    = prefix_or(wants);
  wire [ENTRIES-1:0] masked_lowest = masked & ~(masked_seen << 1);
  wire [ENTRIES-1:0] wants_lowest  = wants & ~(wants_seen << 1);
  wire [ENTRIES-1:0] pick          = masked_seen[ENTRIES-1] ? masked_lowest : wants_lowest;

  always @(posedge clk) begin
    if (rst) begin
      grant     <= {ENTRIES{1'b0}};
      grant_any <= 1'b0;
    end else begin
      grant     <= pick;
      grant_any <= wants_seen[ENTRIES-1];
    end
  end

  always @(posedge clk) begin
    if (rst)
      above_last <= {ENTRIES{1'b0}};
    else if (select_go)
      above_last <= prefix_or(grant) & ~grant;
  end

  reg [ENTRY_BITS-1:0] grant_tag;
  integer g;
  always @(*) begin
    grant_tag = {ENTRY_BITS{1'b0}};
    for (g = 0; g < ENTRIES; g = g + 1)
      if (grant[g])
        grant_tag = g[ENTRY_BITS-1:0];
  end

  // Take page 0 of the granted entry before page 1
  wire       grant_first  = |(grant & wants_first);
  wire       grant_cas    = grant_first ? |(grant & cas_first) : |(grant & cas_second);
  wire       grant_cancel = grant_first ? |(grant & cancel_first) : |(grant & cancel_second);
  wire [1:0] grant_action = grant_cas ? ACTION_CAS : (grant_cancel ? ACTION_CANCEL : ACTION_DEFER);

  // Load the action register only when it is empty. Waiting for the take
  // would put the bank request arbiter in front of every action enable.
  wire action_taken = (cas_valid && cas_take) || (push_valid && push_take);
  wire action_load  = select_valid && !action_valid;

  // Entry and page states
  wire [2:0] result_state = (result_code == RESULT_SWAP) ? PAGE_DONE : ((result_code == RESULT_CANCEL) ? PAGE_CANCEL : PAGE_DEFER);

  integer s;
  always @(posedge clk) begin
    if (rst) begin
      busy <= {ENTRIES{1'b0}};
      for (s = 0; s < ENTRIES; s = s + 1) begin
        page_state0[s] <= PAGE_DONE;
        page_state1[s] <= PAGE_DONE;
      end
    end else begin
      for (s = 0; s < ENTRIES; s = s + 1) begin
        if (busy[s] && (page_state0[s] == PAGE_DONE) && (page_state1[s] == PAGE_DONE))
          busy[s] <= 1'b0;
      end

      for (s = 0; s < ENTRIES; s = s + 1) begin
        if (allocate && free_pick[s]) begin
          busy[s]        <= 1'b1;
          page_state0[s] <= PAGE_COPY;
          page_state1[s] <= alloc_two ? PAGE_COPY : PAGE_DONE;
        end
      end

      // Compare each entry with the tags instead of reading the state at a
      // tag, which keeps a wide read off these late paths
      for (s = 0; s < ENTRIES; s = s + 1) begin
        if (done_valid && (done_entry == s) && busy[s]) begin
          if (page_state0[s] == PAGE_COPY)
            page_state0[s] <= PAGE_CAS;
          if (page_state1[s] == PAGE_COPY)
            page_state1[s] <= PAGE_CAS;
        end
      end

      for (s = 0; s < ENTRIES; s = s + 1) begin
        if (select_go && grant[s]) begin
          if (wants_first[s])
            page_state0[s] <= cas_first[s] ? PAGE_SENT : PAGE_PUSH;
          else
            page_state1[s] <= cas_second[s] ? PAGE_SENT : PAGE_PUSH;
        end
      end

      for (s = 0; s < ENTRIES; s = s + 1) begin
        if (result_valid && (result_tag == s)) begin
          if (!result_page) begin
            if (page_state0[s] == PAGE_SENT)
              page_state0[s] <= result_state;
          end else begin
            if (page_state1[s] == PAGE_SENT)
              page_state1[s] <= result_state;
          end
        end
      end

      if (push_valid && push_take) begin
        if (!action_page)
          page_state0[action_tag] <= PAGE_DONE;
        else
          page_state1[action_tag] <= PAGE_DONE;
      end
    end
  end

  // Entry contents
  always @(posedge clk) begin
    if (allocate) begin
      entry_slot[free_entry]   <= alloc_slot;
      entry_window[free_entry] <= alloc_window;
      entry_page0[free_entry]  <= alloc_page0;
      entry_page1[free_entry]  <= alloc_page1;
      entry_lpa0[free_entry]   <= alloc_lpa0;
      entry_lpa1[free_entry]   <= alloc_lpa1;
    end
    if (done_valid)
      entry_dest[done_entry] <= done_ppa;
  end

  // Copy command register, holding only the fields that vary
  reg [3:0]  cmd_tag;
  reg        cmd_two;
  reg [21:0] cmd_block;
  reg [9:0]  cmd_page0;
  reg [9:0]  cmd_page1;

  always @(posedge clk) begin
    if (rst)
      cmd_valid <= 1'b0;
    else if (allocate)
      cmd_valid <= 1'b1;
    else if (cmd_ready)
      cmd_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (allocate) begin
      cmd_tag   <= copy_tag;
      cmd_two   <= alloc_two;
      cmd_block <= alloc_block;
      cmd_page0 <= {alloc_window, alloc_page0};
      cmd_page1 <= {alloc_window, alloc_page1};
    end
  end

  wire [31:0] cmd_second = cmd_two ? {cmd_block, cmd_page1} : 32'd0;

  assign cmd_data = {lane_number, cmd_tag, cmd_two, cmd_block, cmd_page0, cmd_second, 23'd0};

  // Selection register
  always @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else if (select_go)
      select_valid <= 1'b1;
    else if (action_load)
      select_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (select_go) begin
      select_tag    <= grant_tag;
      select_page   <= !grant_first;
      select_action <= grant_action;
    end
  end

  // Build the request for the selected page
  assign number_slot = entry_slot[select_tag];

  wire [7:0]  select_page_number = select_page ? entry_page1[select_tag] : entry_page0[select_tag];
  wire [31:0] select_lpa         = select_page ? entry_lpa1[select_tag] : entry_lpa0[select_tag];
  wire [31:0] select_victim      = {number_block, entry_window[select_tag], select_page_number};
  wire [31:0] select_destination = entry_dest[select_tag] + {31'd0, select_page};

  always @(posedge clk) begin
    if (rst)
      action_valid <= 1'b0;
    else if (action_load)
      action_valid <= 1'b1;
    else if (action_taken)
      action_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (action_load) begin
      action_kind        <= select_action;
      action_tag         <= select_tag;
      action_page        <= select_page;
      action_lpa         <= select_lpa;
      action_victim      <= select_victim;
      action_destination <= select_destination;
    end
  end

  assign cas_valid       = action_valid && (action_kind == ACTION_CAS);
  assign cas_tag         = action_tag;
  assign cas_page        = action_page;
  assign cas_lpa         = action_lpa;
  assign cas_victim      = action_victim;
  assign cas_destination = action_destination;

  assign push_valid = action_valid && (action_kind != ACTION_CAS);
  assign push_kind  = (action_kind == ACTION_CANCEL) ? 2'd1 : 2'd0;
  assign push_lpa   = action_lpa;
  assign push_ppa   = (action_kind == ACTION_CANCEL) ? action_destination : action_victim;

  // Staged slot still referenced by an entry
  reg in_use;
  integer u;
  always @(*) begin
    in_use = 1'b0;
    for (u = 0; u < ENTRIES; u = u + 1)
      if (busy[u] && (entry_slot[u] == query_slot))
        in_use = 1'b1;
  end

  assign query_in_use = in_use;

endmodule
