// Fill engine unit test

`timescale 1ns / 1ps

module tb_fill;

  parameter LANES   = 8;
  parameter VICTIMS = 3;

  localparam [39:0] BLOCKLIST_BASE = 40'h00_1234_5600;
  localparam [39:0] BITMAP_BASE    = 40'h00_2000_0080;
  localparam [39:0] REVMAP_BASE    = 40'h10_0000_0fe0;
  localparam [39:0] MAPTABLE_BASE  = 40'h20_0000_1000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  // Bench settings
  bit stall;
  bit overlap;
  int latency_min;
  int latency_max;
  int error_rate;

  // Stimulus registers
  reg                 run = 1'b0;
  reg                 ins_valid = 1'b0;
  reg  [63:0]         ins_entry = 64'd0;
  reg                 axi_arready = 1'b0;
  reg  [3:0]          axi_rid = 4'd0;
  reg  [255:0]        axi_rdata = 256'd0;
  reg  [1:0]          axi_rresp = 2'd0;
  reg                 axi_rlast = 1'b0;
  reg                 axi_rvalid = 1'b0;
  reg  [LANES-1:0]    blk_ready = {LANES{1'b0}};
  reg  [LANES-1:0]    done_valid = {LANES{1'b0}};
  reg  [LANES*4-1:0]  done_slot = {LANES*4{1'b0}};
  reg  [LANES*2-1:0]  done_victim = {LANES*2{1'b0}};
  reg  [LANES-1:0]    win_valid = {LANES{1'b0}};
  reg  [LANES*22-1:0] win_block = {LANES*22{1'b0}};
  reg  [LANES*2-1:0]  win_index = {LANES*2{1'b0}};
  reg  [LANES-1:0]    ml_valid = {LANES{1'b0}};
  reg  [LANES*29-1:0] ml_line = {LANES*29{1'b0}};
  reg  [LANES*8-1:0]  ml_mask = {LANES*8{1'b0}};
  reg  [LANES*32-1:0] ml_generation = {LANES*32{1'b0}};
  reg  [7:0]          fill_ready = 8'd0;
  wire [LANES-1:0]    rm_ready;
  logic [LANES-1:0]   rm_free;

  // Outputs
  wire [3:0]           axi_arid;
  wire [39:0]          axi_araddr;
  wire [7:0]           axi_arlen;
  wire                 axi_arvalid;
  wire                 axi_rready;
  wire                 ext_valid;
  wire                 ext_ready;
  wire [63:0]          ext_entry;
  wire                 heap_empty;
  wire                 ins_ready;
  wire                 victim_done;
  wire [9:0]           victim_superblock;
  wire                 axi_error;
  wire                 busy;
  wire [LANES-1:0]     bm_wr_valid;
  wire [LANES*6-1:0]   bm_wr_addr;
  wire [LANES*256-1:0] bm_wr_data;
  wire [LANES-1:0]     blk_valid;
  wire [LANES*4-1:0]   blk_slot;
  wire [LANES*22-1:0]  blk_number;
  wire [LANES*2-1:0]   blk_victim;
  wire [LANES-1:0]     win_ready;
  wire [LANES-1:0]     rm_valid;
  wire [LANES*256-1:0] rm_data;
  wire [LANES-1:0]     ml_ready;
  wire [LANES-1:0]     ml_done;
  wire [7:0]           fill_valid;
  wire [8*112-1:0]     fill_request;

  ginan_victim_selector u_heap (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .ins_valid (ins_valid),
    .ins_ready (ins_ready),
    .ins_entry (ins_entry),
    .ins_full  (),
    .ext_valid (ext_valid),
    .ext_ready (ext_ready),
    .ext_entry (ext_entry),
    .ext_done  (),
    .count     (),
    .empty     (heap_empty),
    .full      ()
  );

  ginan_fill_engine #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .init_done         (1'b1),
    .run               (run),
    .blocklist_base    (BLOCKLIST_BASE),
    .bitmap_base       (BITMAP_BASE),
    .revmap_base       (REVMAP_BASE),
    .maptable_base     (MAPTABLE_BASE),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .ext_valid         (ext_valid),
    .ext_ready         (ext_ready),
    .ext_entry         (ext_entry),
    .heap_empty        (heap_empty),
    .victim_done       (victim_done),
    .victim_superblock (victim_superblock),
    .axi_error         (axi_error),
    .busy              (busy),
    .bm_wr_valid       (bm_wr_valid),
    .bm_wr_addr        (bm_wr_addr),
    .bm_wr_data        (bm_wr_data),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_slot          (blk_slot),
    .blk_number        (blk_number),
    .blk_victim        (blk_victim),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_victim       (done_victim),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_block         (win_block),
    .win_index         (win_index),
    .rm_valid          (rm_valid),
    .rm_ready          (rm_ready),
    .rm_free           (rm_free),
    .rm_data           (rm_data),
    .ml_valid          (ml_valid),
    .ml_ready          (ml_ready),
    .ml_line           (ml_line),
    .ml_mask           (ml_mask),
    .ml_generation     (ml_generation),
    .ml_done           (ml_done),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_request      (fill_request)
  );

  // DRAM contents
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    return x ^ (x >> 15);
  endfunction

  function automatic logic [31:0] list_word(int superblock, int index);
    return {10'h2A5, mix(superblock, index + 1000)[21:0]};
  endfunction

  function automatic bit page_valid(logic [21:0] block, int page);
    return mix({10'd0, block}, page + 5000)[7:0] < 8'd140;
  endfunction

  // Every fourth block has scattered LPAs, the rest come in runs of 16
  function automatic logic [31:0] page_lpa(logic [21:0] block, int page);
    if (mix({10'd0, block}, 77)[1:0] == 2'd0)
      return mix({10'd0, block}, page + 9000);
    return {mix({10'd0, block}, page / 16 + 20000)[31:4], 4'(page)};
  endfunction

  function automatic logic [31:0] map_ppa(logic [31:0] lpa);
    return mix(lpa, 31337);
  endfunction

  function automatic logic [255:0] bitmap_beat(logic [21:0] block, int window);
    logic [255:0] beat;
    for (int i = 0; i < 256; i++)
      beat[i] = page_valid(block, window * 256 + i);
    return beat;
  endfunction

  // Requests and progress records
  typedef struct packed {
    logic [3:0]  lane;
    logic [31:0] generation;
    logic [7:0]  mask;
    logic [28:0] line;
  } map_request_t;

  typedef struct {
    int          superblock;
    logic [21:0] number;
  } block_t;

  typedef struct {
    logic [3:0]  slot;
    logic [21:0] number;
    logic [1:0]  tag;
    int          superblock;
  } assigned_t;

  typedef struct {
    logic [3:0]   id;
    logic [39:0]  address;
    int           beats;
    int           sent;
    longint       due;
    map_request_t request;
  } read_t;

  // Map lines use IDs 10 to 13
  function automatic bit map_id(logic [3:0] id);
    return id >= 4'hA && id <= 4'hD;
  endfunction

  // Size arrays of queues to a power of two, because the simulator mixes up
  // the queues of a five-element array.
  localparam QUEUES = 16;

  int           errors;
  longint       cycle;
  int           rstall_cycles;
  int           error_beats;
  int           error_flags;
  int           victims_done;
  int           fills_checked;
  int           map_lines;
  int           rm_beats;
  int           blocks_assigned;
  int           generation_changes;
  int           expected_victims [$];
  int           victims_started [$];
  block_t       walk_expected [$];
  block_t       lane_expected [QUEUES][$];
  map_request_t lines_returned [$];
  int           lines_waiting [$];
  int           port_expected [8][$];
  map_request_t map_read_expected [$];
  map_request_t lane_requests [QUEUES][$];
  map_request_t lane_to_send [QUEUES][$];
  int           lane_filled [LANES];
  read_t        pending [16][$];
  int           blocks_finished [1024];
  int           tag_victim [4];
  logic [255:0] lane_bitmap [LANES][64];
  bit [3:0]     slot_written [LANES][16];
  bit           slot_held [LANES][16];
  int           in_flight [LANES];
  longint       last_read [LANES];
  bit [7:0]     lines_open [$];
  bit [15:0]    map_ids_used;
  map_request_t bus_request;

  task automatic fail(string message);
    $display("FAIL fill: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors > 10)
      $fatal(1, "FAIL fill: too many errors");
  endtask

  // Load the heap with victims before the run
  function automatic bit ranks_above(logic [63:0] a, logic [63:0] b);
    longint unsigned left;
    longint unsigned right;
    left  = 64'(a[25:10]) * 64'(a[59:43]) * 64'(b[42:26]);
    right = 64'(b[25:10]) * 64'(b[59:43]) * 64'(a[42:26]);
    return (left > right) || (left == right && a[9:0] < b[9:0]);
  endfunction

  logic [63:0] victim_entries [VICTIMS];
  int          loaded;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    stall = $test$plusargs("stall");
    overlap = $test$plusargs("overlap");
    if (!$value$plusargs("latency_min=%d", latency_min))
      latency_min = 20;
    if (!$value$plusargs("latency_max=%d", latency_max))
      latency_max = 120;
    if (!$value$plusargs("error_rate=%d", error_rate))
      error_rate = 400;
    for (int v = 0; v < VICTIMS; v++)
      victim_entries[v] = {4'd0, 17'($urandom_range(60000, 100)), 17'($urandom_range(60000, 100)),
                           16'($urandom_range(60000, 1)), 10'(v * 337 + 11)};
    begin
      logic [63:0] order [$];
      foreach (victim_entries[v])
        order.push_back(victim_entries[v]);
      while (order.size() > 0) begin
        int top;
        top = 0;
        foreach (order[i])
          if (ranks_above(order[i], order[top]))
            top = i;
        expected_victims.push_back(order[top][9:0]);
        order.delete(top);
      end
    end
    $display("fill: LANES %0d, %0d victims, latency %0d to %0d, %0s back-pressure%0s",
             LANES, VICTIMS, latency_min, latency_max, stall ? "random" : "no",
             overlap ? ", windows overlap their map lines" : "");
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (ins_valid && ins_ready) begin
        ins_valid <= 1'b0;
        loaded <= loaded + 1;
      end else if (!ins_valid && loaded < VICTIMS) begin
        ins_entry <= victim_entries[loaded];
        ins_valid <= 1'b1;
      end else if (!ins_valid && loaded == VICTIMS) begin
        run <= 1'b1;
      end
    end
  end

  // Read address channel model
  logic [3:0]  last_arid;
  logic [39:0] last_araddr;
  logic [7:0]  last_arlen;
  bit          ar_held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (ar_held && (axi_arid !== last_arid || axi_araddr !== last_araddr ||
                      axi_arlen !== last_arlen || !axi_arvalid))
        fail("read address changed while it waited for arready");
      ar_held     <= axi_arvalid && !axi_arready;
      last_arid   <= axi_arid;
      last_araddr <= axi_araddr;
      last_arlen  <= axi_arlen;

      if (axi_arvalid && axi_arready)
        accept_read();

      axi_arready <= stall ? ($urandom_range(3, 0) != 0) : 1'b1;
    end
  end

  task automatic accept_read();
    read_t read;
    longint due;
    logic [39:0] offset;
    read.id      = axi_arid;
    read.address = axi_araddr;
    read.beats   = axi_arlen + 1;
    read.sent    = 0;
    due = cycle + $urandom_range(latency_max, latency_min);
    if (pending[axi_arid].size() > 0 && pending[axi_arid][$].due > due)
      due = pending[axi_arid][$].due;
    read.due = due;

    if (axi_arid == 4'hF) begin
      offset = axi_araddr - BLOCKLIST_BASE;
      if (axi_arlen != 8'd7 || offset[7:0] != 8'd0 || offset >= 40'd262144)
        fail($sformatf("bad block-list read %h len %0d", axi_araddr, axi_arlen));
      if (expected_victims.size() == 0 || int'(offset >> 8) != expected_victims[0])
        fail($sformatf("block list of superblock %0d read out of rank order", offset >> 8));
      else begin
        $display("fill: victim %0d started at cycle %0d", expected_victims[0], cycle);
        victims_started.push_back(expected_victims[0]);
        for (int b = 0; b < 64; b++) begin
          block_t block;
          int     target;
          block.superblock = expected_victims[0];
          block.number     = list_word(expected_victims[0], b)[21:0];
          target           = b % LANES;
          walk_expected.push_back(block);
          lane_expected[target].push_back(block);
        end
        void'(expected_victims.pop_front());
      end
    end else if (axi_arid == 4'hE) begin
      offset = axi_araddr - BITMAP_BASE;
      if (axi_arlen != 8'd3 || offset[6:0] != 7'd0)
        fail($sformatf("bad bitmap read %h len %0d", axi_araddr, axi_arlen));
      if (walk_expected.size() == 0 || offset[28:7] != walk_expected[0].number)
        fail($sformatf("bitmap read of block %h out of order, expected %h", offset[28:7], walk_expected.size() ? walk_expected[0].number : 0));
      else
        void'(walk_expected.pop_front());
    end else if (map_id(axi_arid)) begin
      offset = axi_araddr - MAPTABLE_BASE;
      if (axi_arlen != 8'd0 || offset[4:0] != 5'd0)
        fail($sformatf("bad map-line read %h len %0d", axi_araddr, axi_arlen));
      if (map_read_expected.size() == 0 || offset[33:5] != map_read_expected[0].line)
        fail($sformatf("map-line read %h not in request order", axi_araddr));
      else
        read.request = map_read_expected.pop_front();
      map_ids_used[axi_arid] = 1'b1;
    end else if (axi_arid < LANES) begin
      offset = axi_araddr - REVMAP_BASE;
      if (axi_arlen != 8'd0 || offset[4:0] != 5'd0)
        fail($sformatf("bad reverse-map read %h len %0d", axi_araddr, axi_arlen));
      check_window_read(axi_arid, offset);
    end else begin
      fail($sformatf("read with unused ID %h", axi_arid));
    end
    pending[axi_arid].push_back(read);
  endtask

  // Read data channel model: random order across IDs, random gaps, error responses
  bit beat_out;
  int beat_from;

  always @(posedge clk) begin
    if (!rst) begin
      if (axi_rvalid && !axi_rready)
        rstall_cycles <= rstall_cycles + 1;
      if (axi_rvalid && axi_rready && axi_rresp != 2'd0)
        error_beats <= error_beats + 1;
      if (axi_rvalid && axi_rready && map_id(axi_rid))
        take_map_beat(bus_request);
      if (axi_error)
        error_flags <= error_flags + 1;

      if (!axi_rvalid || axi_rready) begin
        int choices [$];
        axi_rvalid <= 1'b0;
        choices.delete();
        for (int id = 0; id < 16; id++)
          if (pending[id].size() > 0 && pending[id][0].due <= cycle)
            choices.push_back(id);
        if (choices.size() > 0 && $urandom_range(9, 0) >= 3) begin
          int id;
          read_t read;
          id = choices[$urandom_range(choices.size() - 1, 0)];
          read = pending[id].pop_front();
          axi_rid    <= 4'(id);
          bus_request <= read.request;
          axi_rdata  <= beat_contents(read.id, read.address, read.sent);
          axi_rlast  <= (read.sent == read.beats - 1);
          axi_rresp  <= ($urandom_range(error_rate - 1, 0) == 0) ? 2'b10 : 2'b00;
          axi_rvalid <= 1'b1;
          read.sent++;
          if (read.sent < read.beats)
            pending[id].push_front(read);
        end
      end
    end
  end

  function automatic logic [255:0] beat_contents(logic [3:0] id, logic [39:0] address, int beat);
    logic [255:0] data;
    logic [39:0]  offset;
    if (id == 4'hF) begin
      offset = address - BLOCKLIST_BASE;
      for (int j = 0; j < 8; j++)
        data[j*32 +: 32] = list_word(int'(offset >> 8), beat * 8 + j);
    end else if (id == 4'hE) begin
      offset = address - BITMAP_BASE;
      data = bitmap_beat(offset[28:7], beat);
    end else if (map_id(id)) begin
      offset = address - MAPTABLE_BASE;
      for (int j = 0; j < 8; j++)
        data[j*32 +: 32] = map_ppa({offset[33:5], 3'(j)});
    end else begin
      offset = address - REVMAP_BASE;
      for (int j = 0; j < 8; j++)
        data[j*32 +: 32] = page_lpa(offset[33:12], int'(offset[11:5]) * 8 + j);
    end
    return data;
  endfunction

  // Lane stubs
  localparam L_IDLE = 0, L_REQUEST = 1, L_RECEIVE = 2, L_LINES = 3, L_FINISH = 4;

  int          lane_state [LANES];
  assigned_t   lane_blocks [QUEUES][$];
  int          lane_window [LANES];
  int          lane_beats [LANES];
  int          lane_open_lines [LANES];
  int          lane_sequence [LANES];
  int          lane_delay [LANES];
  bit          lane_line_known [LANES];
  logic [28:0] lane_last_line [LANES];
  int          buffer_count [LANES];
  int          buffer_timer [LANES];
  int          window_next_beat [LANES];

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_ready
      assign rm_ready[g] = buffer_count[g] < 16;
    end
  endgenerate

  task automatic check_window_read(int lane, logic [39:0] offset);
    assigned_t block;
    if (lane_state[lane] != L_RECEIVE || lane_blocks[lane].size() == 0) begin
      fail($sformatf("reverse-map read for lane %0d without a window", lane));
      return;
    end
    block = lane_blocks[lane][0];
    if (offset[33:12] != block.number || offset[11:10] != 2'(lane_window[lane]) ||
        int'(offset[9:5]) != window_next_beat[lane])
      fail($sformatf("lane %0d reverse-map read %h, expected block %h window %0d beat %0d",
                     lane, offset, block.number, lane_window[lane], window_next_beat[lane]));
    window_next_beat[lane]++;
    // Spacing is kept at the arbiter, so a stalled arready may bunch reads
    if (!stall && cycle - last_read[lane] < 8)
      fail($sformatf("lane %0d reads %0d cycles apart", lane, cycle - last_read[lane]));
    last_read[lane] = cycle;
    in_flight[lane]++;
    if (in_flight[lane] > 16)
      fail($sformatf("lane %0d has %0d beats in flight", lane, in_flight[lane]));
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assigned_t block;

        // Store bitmap writes
        if (bm_wr_valid[lane]) begin
          logic [5:0] address;
          address = bm_wr_addr[lane*6 +: 6];
          lane_bitmap[lane][address] = bm_wr_data[lane*256 +: 256];
          slot_written[lane][address[5:2]][address[1:0]] = 1'b1;
          if (slot_held[lane][address[5:2]])
            fail($sformatf("bitmap write into lane %0d slot %0d while it is held", lane, address[5:2]));
        end

        // Take block assignments
        if (blk_valid[lane] && blk_ready[lane]) begin
          block.slot   = blk_slot[lane*4 +: 4];
          block.number = blk_number[lane*22 +: 22];
          block.tag    = blk_victim[lane*2 +: 2];
          if (lane_expected[lane].size() == 0) begin
            fail($sformatf("unexpected block for lane %0d", lane));
          end else begin
            block.superblock = lane_expected[lane][0].superblock;
            if (block.number != lane_expected[lane][0].number)
              fail($sformatf("lane %0d got block %h, expected %h", lane, block.number,
                             lane_expected[lane][0].number));
            void'(lane_expected[lane].pop_front());
          end
          if (slot_held[lane][block.slot])
            fail($sformatf("lane %0d slot %0d assigned twice", lane, block.slot));
          if (slot_written[lane][block.slot] != 4'hF)
            fail($sformatf("lane %0d slot %0d assigned before its bitmap", lane, block.slot));
          for (int w = 0; w < 4; w++)
            if (lane_bitmap[lane][{block.slot, 2'(w)}] != bitmap_beat(block.number, w))
              fail($sformatf("lane %0d slot %0d window %0d bitmap wrong", lane, block.slot, w));
          if (tag_victim[block.tag] < 0)
            tag_victim[block.tag] = block.superblock;
          else if (tag_victim[block.tag] != block.superblock)
            fail($sformatf("victim tag %0d used for two superblocks", block.tag));
          slot_held[lane][block.slot] = 1'b1;
          slot_written[lane][block.slot] = 4'h0;
          lane_blocks[lane].push_back(block);
          blocks_assigned++;
        end
        blk_ready[lane] <= stall ? ($urandom_range(3, 0) != 0) : 1'b1;

        // Drain the beat buffer at one beat per 8 cycles
        rm_free[lane] <= 1'b0;
        if (buffer_count[lane] > 0) begin
          if (buffer_timer[lane] == 7) begin
            buffer_timer[lane] = 0;
            buffer_count[lane]--;
            rm_free[lane] <= 1'b1;
          end else begin
            buffer_timer[lane]++;
          end
        end

        // Take reverse-map beats and ask for their map lines
        if (rm_valid[lane] && rm_ready[lane]) begin
          logic [255:0] expected;
          if (lane_blocks[lane].size() > 0)
            block = lane_blocks[lane][0];
          in_flight[lane]--;
          rm_beats++;
          for (int j = 0; j < 8; j++)
            expected[j*32 +: 32] = page_lpa(block.number, lane_window[lane] * 256 + lane_beats[lane] * 8 + j);
          if (lane_state[lane] != L_RECEIVE)
            fail($sformatf("lane %0d got a beat outside a window", lane));
          else if (rm_data[lane*256 +: 256] != expected)
            fail($sformatf("lane %0d window %0d beat %0d wrong", lane, lane_window[lane], lane_beats[lane]));
          for (int j = 0; j < 8; j++) begin
            int page;
            page = lane_window[lane] * 256 + lane_beats[lane] * 8 + j;
            if (page_valid(block.number, page)) begin
              logic [31:0] lpa;
              lpa = rm_data[lane*256 + j*32 +: 32];
              if (!lane_line_known[lane] || lane_last_line[lane] != lpa[31:3]) begin
                map_request_t request;
                request.lane       = 4'(lane);
                request.generation = {4'(lane), 28'(lane_sequence[lane])};
                request.line       = lpa[31:3];
                // Ask for a random set of words, never none
                request.mask       = 8'($urandom) | (8'd1 << lpa[2:0]);
                lane_to_send[lane].push_back(request);
                lane_open_lines[lane]++;
                lane_line_known[lane] = 1'b1;
                lane_last_line[lane]  = lpa[31:3];
              end
            end
          end
          buffer_count[lane]++;
          lane_beats[lane]++;
        end

        // Offer map-line requests
        if (ml_valid[lane] && ml_ready[lane]) begin
          map_request_t request;
          request = lane_to_send[lane].pop_front();
          if (lane_requests[lane].size() > 0 && lane_requests[lane][$].generation != request.generation)
            generation_changes++;
          lane_requests[lane].push_back(request);
          map_read_expected.push_back(request);
          map_lines++;
        end
        ml_valid[lane] <= 1'b0;
        if (lane_to_send[lane].size() > 0) begin
          ml_valid[lane] <= 1'b1;
          ml_line[lane*29 +: 29]       <= lane_to_send[lane][0].line;
          ml_mask[lane*8 +: 8]         <= lane_to_send[lane][0].mask;
          ml_generation[lane*32 +: 32] <= lane_to_send[lane][0].generation;
        end

        // Count finished map lines
        if (ml_done[lane]) begin
          if (lane_filled[lane] == 0 || lane_requests[lane].size() == 0) begin
            fail($sformatf("ml_done for lane %0d before its fills", lane));
          end else begin
            void'(lane_requests[lane].pop_front());
            lane_filled[lane]--;
            lane_open_lines[lane]--;
          end
        end

        // Step through windows and blocks
        done_valid[lane] <= 1'b0;
        case (lane_state[lane])
          L_IDLE: begin
            if (lane_blocks[lane].size() > 0) begin
              lane_window[lane] = 0;
              lane_state[lane]  = L_REQUEST;
            end
          end
          L_REQUEST: begin
            if (win_valid[lane] && win_ready[lane]) begin
              win_valid[lane]         <= 1'b0;
              lane_beats[lane]        = 0;
              lane_line_known[lane]   = 1'b0;
              window_next_beat[lane]  = 0;
              lane_state[lane]        = L_RECEIVE;
            end else begin
              win_valid[lane]             <= 1'b1;
              win_block[lane*22 +: 22]    <= lane_blocks[lane][0].number;
              win_index[lane*2 +: 2]      <= 2'(lane_window[lane]);
            end
          end
          L_RECEIVE: begin
            if (lane_beats[lane] == 32)
              lane_state[lane] = L_LINES;
          end
          L_LINES: begin
            if (lane_open_lines[lane] == 0 || (overlap && lane_window[lane] != 3)) begin
              lane_sequence[lane]++;
              if (lane_window[lane] == 3) begin
                lane_delay[lane] = $urandom_range(20, 0);
                lane_state[lane] = L_FINISH;
              end else begin
                lane_window[lane]++;
                lane_state[lane] = L_REQUEST;
              end
            end
          end
          L_FINISH: begin
            if (lane_delay[lane] == 0 && lane_open_lines[lane] == 0) begin
              block = lane_blocks[lane].pop_front();
              done_valid[lane]           <= 1'b1;
              done_slot[lane*4 +: 4]     <= block.slot;
              done_victim[lane*2 +: 2]   <= block.tag;
              slot_held[lane][block.slot] = 1'b0;
              blocks_finished[block.superblock]++;
              lane_state[lane] = L_IDLE;
            end else if (lane_delay[lane] != 0) begin
              lane_delay[lane]--;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Expect each word of a taken map beat on its own port, in the order the beats were taken
  task automatic take_map_beat(map_request_t request);
    int line;
    line = lines_returned.size();
    lines_returned.push_back(request);
    lines_open.push_back(request.mask);
    lines_waiting.push_back(line);
    for (int j = 0; j < 8; j++)
      if (request.mask[j])
        port_expected[j].push_back(line);
  endtask

  // Crossbar fill ports
  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < 8; j++) begin
        if (fill_valid[j] && fill_ready[j]) begin
          logic [111:0] record;
          record = fill_request[j*112 +: 112];
          if (port_expected[j].size() == 0) begin
            fail($sformatf("fill on port %0d without a map line that asked for it", j));
          end else begin
            map_request_t request;
            logic [31:0] lpa;
            int line;
            line = port_expected[j].pop_front();
            request = lines_returned[line];
            lpa = {request.line, 3'(j)};
            if (record[111:110] != 2'd3 || record[109:78] != lpa || record[77:46] != map_ppa(lpa) ||
                record[45:14] != request.generation || record[13:0] != 14'd0)
              fail($sformatf("fill port %0d record %h wrong for line %h", j, record, request.line));
            lines_open[line][j] = 1'b0;
            fills_checked++;
          end
        end
      end

      // A line is filled once every word it asked for has gone
      for (int k = 0; k < lines_waiting.size(); k++) begin
        if (lines_open[lines_waiting[k]] == 8'h00) begin
          lane_filled[lines_returned[lines_waiting[k]].lane]++;
          lines_waiting.delete(k);
          k--;
        end
      end
      fill_ready <= stall ? 8'($urandom) : 8'hFF;
    end
  end

  // Victim completion
  always @(posedge clk) begin
    if (!rst) begin
      if (victim_done) begin
        int superblock;
        superblock = victim_superblock;
        if (blocks_finished[superblock] != 64)
          fail($sformatf("victim %0d done after %0d blocks", superblock, blocks_finished[superblock]));
        for (int t = 0; t < 4; t++)
          if (tag_victim[t] == superblock)
            tag_victim[t] = -1;
        victims_done++;
        $display("fill: victim %0d done at cycle %0d, %0d map lines, %0d R stall cycles",
                 superblock, cycle, map_lines, rstall_cycles);
      end

      if (victims_done == VICTIMS) begin
        if (busy)
          fail("busy still high after the last victim");
        if (!heap_empty)
          fail("heap not empty");
        if (lines_waiting.size() != 0 || map_lines == 0)
          fail("map lines left unfilled");
        if (map_ids_used != 16'h3C00)
          fail($sformatf("map lines read with IDs %h, expected 10 to 13", map_ids_used));
        if (blocks_assigned != 64 * VICTIMS)
          fail($sformatf("%0d blocks assigned", blocks_assigned));
        if (error_flags != error_beats)
          fail($sformatf("%0d axi_error pulses for %0d error beats", error_flags, error_beats));
        if (overlap && generation_changes == 0)
          fail("no map-line request changed generation while older lines were open");
        if (!stall && rstall_cycles != 0)
          fail($sformatf("read data stalled %0d cycles", rstall_cycles));
        $display("fill: %0d blocks, %0d reverse-map beats, %0d map lines, %0d fills, %0d error beats",
                 blocks_assigned, rm_beats, map_lines, fills_checked, error_beats);
        $display("fill: %0d generation changes with lines open", generation_changes);
        if (errors == 0)
          $display("PASS fill");
        else
          $display("FAIL fill: %0d errors", errors);
        $finish;
      end

      if (cycle > 2000000)
        $fatal(1, "FAIL fill: timeout with %0d victims done", victims_done);
    end
  end

  initial begin
    for (int t = 0; t < 4; t++)
      tag_victim[t] = -1;
  end

endmodule
