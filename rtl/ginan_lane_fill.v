// Lane window fill

module ginan_lane_fill #(
  parameter BEATS     = 16,
  parameter AHEAD     = 8,
  parameter HOLD      = 1024,
  parameter LINES     = 4,
  parameter LINE_BITS = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [3:0]   lane_number,
  input  wire         init_done,

  // Next assigned block
  input  wire         block_available,
  input  wire [3:0]   block_slot,
  input  wire [21:0]  block_number,
  output wire         block_take,

  // Window request
  output wire         win_valid,
  input  wire         win_ready,
  output wire [21:0]  win_block,
  output wire [1:0]   win_index,

  // Reverse-map beats
  input  wire         rm_valid,
  output wire         rm_ready,
  output wire         rm_free,
  input  wire [255:0] rm_data,

  // Bitmap reads for the valid bits of each beat
  output wire         bits_read,
  output wire [5:0]   bits_addr,
  input  wire         bits_grant,
  input  wire [255:0] bitmap_rdata,

  // Reverse-map buffer writes
  input  wire         lookup_reading,
  input  wire [5:0]   scan_floor,
  input  wire         defer_waiting,
  output wire         rm_write,
  output wire [7:0]   rm_write_addr,
  output wire [31:0]  rm_write_data,

  // Reserves
  output wire         reserve_valid,
  input  wire         reserve_take,
  output wire [31:0]  reserve_lpa,
  output wire [31:0]  generation,
  output wire [LINE_BITS-1:0] reserve_run,
  input  wire         reserve_answer,
  input  wire [LINE_BITS-1:0] answer_run,

  // Map lines
  output wire         ml_valid,
  input  wire         ml_ready,
  output wire [28:0]  ml_line,
  output wire [7:0]   ml_mask,
  output wire [31:0]  ml_generation,
  input  wire         ml_done,

  // Hand-over to the lookup pass
  output wire         hand_valid,
  input  wire         hand_ready,
  output reg  [3:0]   hand_slot,
  output reg  [21:0]  hand_block,
  output reg  [1:0]   hand_window
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] FILL    = 2'd2;

  localparam ENTRY_BITS = $clog2(BEATS);

  reg [1:0]  state;
  reg        more_windows;
  reg [27:0] window_count;
  reg [5:0]  beat_index;
  reg [2:0]  word;
  reg [28:0] open_line;
  reg [7:0]  open_mask;
  reg        open_valid;
  reg [9:0]  ml_issued;
  reg [9:0]  ml_completed;
  reg [9:0]  ml_target;

  // Filled window waiting for its map lines and the lookup pass
  reg        waiting;
  reg [3:0]  fill_slot;
  reg [21:0] fill_block;
  reg [1:0]  fill_window;

  // Beat buffer, one entry for each beat the fill engine may have in flight
  reg [255:0]          entry_data [0:BEATS-1];
  reg [7:0]            entry_bits [0:BEATS-1];
  reg [BEATS-1:0]      entry_full;
  reg [BEATS-1:0]      entry_bits_ready;
  reg [ENTRY_BITS-1:0] head;
  reg [ENTRY_BITS-1:0] tail;

  // Drained beats still to be written to the reverse-map buffer
  reg [ENTRY_BITS-1:0] store;
  reg [4:0]            store_beat;
  reg [2:0]            store_word;
  reg [ENTRY_BITS:0]   unwritten;

  // Valid-bit fetch in flight
  reg                  fetch_pending;
  reg [ENTRY_BITS-1:0] fetch_entry;
  reg [4:0]            fetch_beat;
  reg [ENTRY_BITS-1:0] bits_next;

  wire reserve_full;
  wire reserve_empty;
  wire ml_full;
  wire ml_empty;
  wire line_room;

  // Keep generations nonzero, because a zero PPA field marks an invalid entry
  assign generation    = {lane_number, 1'b1, window_count[26:0]};
  assign ml_generation = generation;
  assign win_valid     = (state == REQUEST);
  assign win_block     = fill_block;
  assign win_index     = fill_window;
  assign hand_valid    = waiting && (ml_completed == ml_target) && (unwritten == {(ENTRY_BITS+1){1'b0}});

  // Start the next window
  wire start_next  = (state == IDLE) && init_done && more_windows;
  wire start_block = (state == IDLE) && init_done && !more_windows && block_available;

  assign block_take = start_block;

  // Accept beats into the free entry
  wire beat_accept = rm_valid && rm_ready;

  assign rm_ready = !entry_full[tail];

  // Fetch valid bits in arrival order
  // Entries fill in order and each fetch takes the next one, so a pointer
  // that follows the tail finds the oldest entry still missing its bits.
  wire [ENTRY_BITS-1:0] bits_ahead = bits_next - head;

  assign bits_read = !fetch_pending && entry_full[bits_next] && !entry_bits_ready[bits_next];
  assign bits_addr = {fill_slot, fill_window};

  wire [4:0] fetch_beat_pick = beat_index[4:0] + {{(5-ENTRY_BITS){1'b0}}, bits_ahead};

  // Write drained beats behind the lookup pass
  // The drain sends the reserves and map lines of a beat as soon as its
  // valid bits are in, and the beat stays in its entry until the lookup pass
  // has left its place in the reverse-map buffer. The next window's map lines
  // then return while the current window is still looked up. The write has a
  // read port of its own, because sharing the drain's would halve the drain
  // rate while beats arrive.
  wire         store_go   = (unwritten != {(ENTRY_BITS+1){1'b0}})
                            && ({1'b0, store_beat} < scan_floor) && !lookup_reading;
  wire         store_done = store_go && (store_word == 3'd7);
  wire [255:0] store_data = entry_data[store];

  assign rm_free       = store_done;
  assign rm_write      = store_go;
  assign rm_write_addr = {store_beat, store_word};
  assign rm_write_data = store_data[32*store_word +: 32];

  // Drain the head beat one word a cycle
  wire [255:0] head_data  = entry_data[head];
  wire [7:0]   head_bits  = entry_bits[head];
  wire [31:0]  word_lpa   = head_data[32*word +: 32];
  wire         word_valid = head_bits[word];
  wire         line_close = word_valid && open_valid && (word_lpa[31:3] != open_line);

  // Keep the next window's reserves close behind the lookup pass
  // A reserve evicts the entry of another LPA, whose page is then deferred,
  // so the drain runs at most AHEAD beats past the pass. Eight beats take
  // the pass about 240 cycles, enough for map lines at a DRAM latency of 200.
  // The drain also stops until HOLD cycles after the pass last waited for
  // the deferred queue. A full queue frees about one entry in 180 cycles for
  // all lanes, so the pass runs only briefly between two waits, and a reserve
  // sent then would wait about as long for its lookup.
  localparam HOLD_BITS = $clog2(HOLD + 1);

  reg [HOLD_BITS-1:0] hold_count;
  reg                 drain_room;

  always @(posedge clk) begin
    if (rst)
      hold_count <= {HOLD_BITS{1'b0}};
    else if (defer_waiting)
      hold_count <= HOLD[HOLD_BITS-1:0];
    else if (hold_count != {HOLD_BITS{1'b0}})
      hold_count <= hold_count - 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      drain_room <= 1'b0;
    else
      drain_room <= !defer_waiting && (hold_count == {HOLD_BITS{1'b0}})
                    && ({1'b0, beat_index} < {1'b0, scan_floor} + AHEAD[6:0]);
  end

  // Hold the beats of the next window until the waiting one is handed over.
  // With every entry drained and unwritten the head meets the write position,
  // so that entry must not be drained again.
  wire drain_ready = (state == FILL) && !waiting && !unwritten[ENTRY_BITS] && drain_room
                     && entry_full[head] && entry_bits_ready[head];

  // Stall a valid word on either queue being full, whether or not it ends a
  // run, to keep the line compare out of the drain decision.
  wire drain_go    = drain_ready
                     && !(word_valid && (reserve_full || ml_full));
  wire beat_done   = drain_go && (word == 3'd7);

  // Window state
  wire last_close    = (state == FILL) && beat_index[5] && open_valid && line_room;
  wire fill_complete = (state == FILL) && beat_index[5] && !open_valid && reserve_empty && ml_empty && !waiting;

  always @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      more_windows <= 1'b0;
      window_count <= 28'd0;
      fill_slot    <= 4'd0;
      fill_block   <= 22'd0;
      fill_window  <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_block) begin
            fill_slot    <= block_slot;
            fill_block   <= block_number;
            fill_window  <= 2'd0;
            more_windows <= 1'b1;
            state        <= REQUEST;
          end else if (start_next) begin
            fill_window  <= fill_window + 2'd1;
            more_windows <= (fill_window != 2'd2);
            state        <= REQUEST;
          end
        end
        REQUEST: begin
          if (win_ready)
            state <= FILL;
        end
        FILL: begin
          if (fill_complete) begin
            window_count <= window_count + 28'd1;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Waiting window
  always @(posedge clk) begin
    if (rst) begin
      waiting   <= 1'b0;
      ml_target <= 10'd0;
    end else if (fill_complete) begin
      waiting   <= 1'b1;
      ml_target <= ml_issued;
    end else if (hand_valid && hand_ready) begin
      waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fill_complete) begin
      hand_slot   <= fill_slot;
      hand_block  <= fill_block;
      hand_window <= fill_window;
    end
  end

  // Drain position
  always @(posedge clk) begin
    if (rst) begin
      beat_index <= 6'd0;
      word       <= 3'd0;
    end else if (state == REQUEST) begin
      beat_index <= 6'd0;
      word       <= 3'd0;
    end else if (drain_go) begin
      word <= word + 3'd1;
      if (beat_done)
        beat_index <= beat_index + 6'd1;
    end
  end

  // Track the run of valid words on one map line. Its request goes out only
  // when the run ends, after every reserve of the run, so that the fill
  // cannot reach a bank ahead of a reserve it should complete.
  always @(posedge clk) begin
    if (rst)
      open_valid <= 1'b0;
    else if (drain_go && word_valid)
      open_valid <= 1'b1;
    else if (last_close)
      open_valid <= 1'b0;
  end

  // Mark the words of the line that the run needs, so that the fill engine
  // sends no fill for the others
  wire [7:0] word_bit = 8'd1 << word_lpa[2:0];

  always @(posedge clk) begin
    if (drain_go && word_valid) begin
      open_line <= word_lpa[31:3];
      open_mask <= (line_close || !open_valid) ? word_bit : (open_mask | word_bit);
    end
  end

  // Write position
  always @(posedge clk) begin
    if (rst) begin
      store      <= {ENTRY_BITS{1'b0}};
      store_beat <= 5'd0;
      store_word <= 3'd0;
      unwritten  <= {(ENTRY_BITS+1){1'b0}};
    end else begin
      if (store_go)
        store_word <= store_word + 3'd1;
      if (store_done) begin
        store      <= store + 1'b1;
        store_beat <= store_beat + 5'd1;
      end
      unwritten <= unwritten + {{ENTRY_BITS{1'b0}}, beat_done} - {{ENTRY_BITS{1'b0}}, store_done};
    end
  end

  // Beat buffer occupancy
  always @(posedge clk) begin
    if (rst) begin
      entry_full       <= {BEATS{1'b0}};
      entry_bits_ready <= {BEATS{1'b0}};
      head             <= {ENTRY_BITS{1'b0}};
      tail             <= {ENTRY_BITS{1'b0}};
      bits_next        <= {ENTRY_BITS{1'b0}};
      fetch_pending    <= 1'b0;
    end else begin
      if (beat_accept) begin
        entry_full[tail]       <= 1'b1;
        entry_bits_ready[tail] <= 1'b0;
        tail                   <= tail + 1'b1;
      end
      if (store_done)
        entry_full[store] <= 1'b0;
      if (beat_done)
        head <= head + 1'b1;
      if (bits_read && bits_grant)
        bits_next <= bits_next + 1'b1;
      if (fetch_pending)
        entry_bits_ready[fetch_entry] <= 1'b1;
      fetch_pending <= bits_read && bits_grant;
    end
  end

  always @(posedge clk) begin
    if (beat_accept)
      entry_data[tail] <= rm_data;
    if (fetch_pending)
      entry_bits[fetch_entry] <= bitmap_rdata[8*fetch_beat +: 8];
    if (bits_read && bits_grant) begin
      fetch_entry <= bits_next;
      fetch_beat  <= fetch_beat_pick;
    end
  end

  // Reserve and map-line queues
  // Each queue writes its free slot on every cycle it is not full and moves
  // its pointer only on a push, so that the late drain decision drives a few
  // pointer flops rather than every storage bit. A push never meets a full
  // queue, because the drain stalls first.
  localparam COUNT_BITS = $clog2(LINES + 1);

  wire        reserve_push = drain_go && word_valid;
  wire        reserve_pop  = reserve_take && !reserve_empty;
  wire        line_push    = (drain_go && line_close) || last_close;
  wire        line_pop     = ml_valid && ml_ready;
  reg  [31:0] reserve_slot [0:1];
  reg  [LINE_BITS-1:0] reserve_slot_run [0:1];
  reg  [28:0] line_slot    [0:LINES-1];
  reg  [7:0]  line_mask    [0:LINES-1];
  reg         reserve_write_pointer;
  reg         reserve_read_pointer;
  reg  [1:0]  reserve_count;
  reg  [LINE_BITS-1:0]  line_write_pointer;
  reg  [LINE_BITS-1:0]  line_read_pointer;
  reg  [COUNT_BITS-1:0] line_count;

  // Number each run by the line slot that its request will take. A word that
  // closes a run starts the next one, so its reserve takes the next number.
  wire [LINE_BITS-1:0] open_run = line_write_pointer;
  wire [LINE_BITS-1:0] next_run = line_write_pointer + 1'b1;
  wire [LINE_BITS-1:0] word_run = line_close ? next_run : open_run;

  assign reserve_empty = (reserve_count == 2'd0);
  assign reserve_full  = (reserve_count == 2'd2);
  assign reserve_valid = !reserve_empty;
  assign reserve_lpa   = reserve_slot[reserve_read_pointer];
  assign reserve_run   = reserve_slot_run[reserve_read_pointer];
  assign ml_empty      = (line_count == {COUNT_BITS{1'b0}});
  assign ml_line       = line_slot[line_read_pointer];
  assign ml_mask       = line_mask[line_read_pointer];

  // Keep one slot free for the open run, so that its number is never in use
  assign ml_full = (line_count >= LINES - 1);

  assign line_room = (line_count != LINES[COUNT_BITS-1:0]);

  // Write the free slots
  always @(posedge clk) begin
    if (!reserve_full) begin
      reserve_slot[reserve_write_pointer]     <= word_lpa;
      reserve_slot_run[reserve_write_pointer] <= word_run;
    end
    if (line_room) begin
      line_slot[line_write_pointer] <= open_line;
      line_mask[line_write_pointer] <= open_mask;
    end
  end

  // Move the pointers
  always @(posedge clk) begin
    if (rst) begin
      reserve_write_pointer <= 1'b0;
      reserve_read_pointer  <= 1'b0;
      reserve_count         <= 2'd0;
      line_write_pointer    <= {LINE_BITS{1'b0}};
      line_read_pointer     <= {LINE_BITS{1'b0}};
      line_count            <= {COUNT_BITS{1'b0}};
    end else begin
      if (reserve_push)
        reserve_write_pointer <= !reserve_write_pointer;
      if (reserve_pop)
        reserve_read_pointer <= !reserve_read_pointer;
      reserve_count <= reserve_count + {1'b0, reserve_push} - {1'b0, reserve_pop};
      if (line_push)
        line_write_pointer <= line_write_pointer + 1'b1;
      if (line_pop)
        line_read_pointer <= line_read_pointer + 1'b1;
      line_count <= line_count + {{(COUNT_BITS-1){1'b0}}, line_push} - {{(COUNT_BITS-1){1'b0}}, line_pop};
    end
  end

  // Count the reserves of each run until their banks answer
  // A run's line goes out only when all its reserves have passed their banks,
  // so that the fill cannot reach a bank ahead of a reserve it should
  // complete, and a host update that a bank dropped before the reserve is
  // already in the table that the line reads.
  reg [7:0] run_pending [0:LINES-1];
  reg       run_clear   [0:LINES-1];

  genvar run;
  generate
    for (run = 0; run < LINES; run = run + 1) begin : gen_run
      localparam [LINE_BITS-1:0] RUN = run;

      wire       counted  = reserve_push && (word_run == RUN);
      wire       answered = reserve_answer && (answer_run == RUN);
      wire [7:0] next     = run_pending[run] + {7'd0, counted} - {7'd0, answered};

      always @(posedge clk) begin
        if (rst) begin
          run_pending[run] <= 8'd0;
          run_clear[run]   <= 1'b1;
        end else begin
          run_pending[run] <= next;
          run_clear[run]   <= (next == 8'd0);
        end
      end
    end
  endgenerate

  assign ml_valid = !ml_empty && run_clear[line_read_pointer];

  // Count map-line requests and answers
  always @(posedge clk) begin
    if (rst) begin
      ml_issued    <= 10'd0;
      ml_completed <= 10'd0;
    end else begin
      if (ml_valid && ml_ready)
        ml_issued <= ml_issued + 10'd1;
      if (ml_done)
        ml_completed <= ml_completed + 10'd1;
    end
  end

endmodule
