// Fill engine and victim control

module ginan_fill_engine #(
  parameter LANES       = 8,
  parameter MAP_IDS     = 4,
  parameter MAP_DEPTH   = 16,
  parameter FILL_GROUPS = 2,
  parameter BEATS       = 16
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire                 init_done,
  input  wire                 run,
  input  wire [39:0]          blocklist_base,
  input  wire [39:0]          bitmap_base,
  input  wire [39:0]          revmap_base,
  input  wire [39:0]          maptable_base,

  output wire [3:0]           axi_arid,
  output wire [39:0]          axi_araddr,
  output wire [7:0]           axi_arlen,
  output wire                 axi_arvalid,
  input  wire                 axi_arready,
  input  wire [3:0]           axi_rid,
  input  wire [255:0]         axi_rdata,
  input  wire [1:0]           axi_rresp,
  input  wire                 axi_rlast,
  input  wire                 axi_rvalid,
  output wire                 axi_rready,

  output reg                  ext_valid,
  input  wire                 ext_ready,
  input  wire [63:0]          ext_entry,
  input  wire                 heap_empty,

  output reg                  victim_done,
  output reg  [9:0]           victim_superblock,
  output reg                  axi_error,
  output wire                 busy,

  output wire [LANES-1:0]     bm_wr_valid,
  output wire [LANES*6-1:0]   bm_wr_addr,
  output wire [LANES*256-1:0] bm_wr_data,

  output reg  [LANES-1:0]     blk_valid,
  input  wire [LANES-1:0]     blk_ready,
  output wire [LANES*4-1:0]   blk_slot,
  output wire [LANES*22-1:0]  blk_number,
  output wire [LANES*2-1:0]   blk_victim,

  input  wire [LANES-1:0]     done_valid,
  input  wire [LANES*4-1:0]   done_slot,
  input  wire [LANES*2-1:0]   done_victim,

  input  wire [LANES-1:0]     win_valid,
  output wire [LANES-1:0]     win_ready,
  input  wire [LANES*22-1:0]  win_block,
  input  wire [LANES*2-1:0]   win_index,
  output wire [LANES-1:0]     rm_valid,
  input  wire [LANES-1:0]     rm_ready,
  input  wire [LANES-1:0]     rm_free,
  output wire [LANES*256-1:0] rm_data,

  input  wire [LANES-1:0]     ml_valid,
  output wire [LANES-1:0]     ml_ready,
  input  wire [LANES*29-1:0]  ml_line,
  input  wire [LANES*8-1:0]   ml_mask,
  input  wire [LANES*32-1:0]  ml_generation,
  output reg  [LANES-1:0]     ml_done,

  output reg  [7:0]           fill_valid,
  input  wire [7:0]           fill_ready,
  output wire [8*112-1:0]     fill_request
);

  localparam [3:0] ID_MAP    = 4'hA;
  localparam [3:0] ID_BITMAP = 4'hE;
  localparam [3:0] ID_LIST   = 4'hF;

  localparam [1:0] BASE_LIST   = 2'd0;
  localparam [1:0] BASE_BITMAP = 2'd1;
  localparam [1:0] BASE_REVMAP = 2'd2;
  localparam [1:0] BASE_MAP    = 2'd3;

  localparam [1:0] OP_FILL = 2'd3;

  localparam WALK_IDLE        = 3'd0;
  localparam WALK_EXTRACT     = 3'd1;
  localparam WALK_LIST_READ   = 3'd2;
  localparam WALK_LIST_WAIT   = 3'd3;
  localparam WALK_SLOT        = 3'd4;
  localparam WALK_BITMAP_READ = 3'd5;
  localparam WALK_BITMAP_WAIT = 3'd6;
  localparam WALK_ASSIGN      = 3'd7;

  localparam MAP_WIDTH  = 4 + 8 + 29;
  localparam MAP_COUNT  = $clog2(MAP_IDS * MAP_DEPTH + 1);
  localparam ID_BITS    = (MAP_IDS > 1) ? $clog2(MAP_IDS) : 1;
  localparam REQUESTERS = LANES + 2;
  localparam BEAT_COUNT = $clog2(BEATS + 1);

  genvar g;

  // Read data head
  wire         beat_valid;
  wire         beat_accept;
  wire [3:0]   beat_id;
  wire         beat_last;
  wire [255:0] beat_data;
  wire         beat_take = beat_valid && beat_accept;

  wire beat_is_list   = (beat_id == ID_LIST);
  wire beat_is_bitmap = (beat_id == ID_BITMAP);
  wire beat_is_map    = (beat_id >= ID_MAP) && (beat_id < ID_MAP + MAP_IDS);
  wire beat_is_lane   = (beat_id < LANES);

  // Victim tags

  reg        victim_busy_0;
  reg        victim_busy_1;
  reg  [9:0] victim_number_0;
  reg  [9:0] victim_number_1;
  reg  [6:0] blocks_done_0;
  reg  [6:0] blocks_done_1;
  reg  [3:0] done_count_0;
  reg  [3:0] done_count_1;

  wire victim_start;
  wire free_tag        = victim_busy_0;
  wire victim_finish_0 = victim_busy_0 && blocks_done_0 == 7'd64;
  wire victim_finish_1 = victim_busy_1 && blocks_done_1 == 7'd64;

  assign busy = victim_busy_0 || victim_busy_1;

  // Count finished blocks of each victim
  always @(*) begin : count_done
    integer lane;
    done_count_0 = 4'd0;
    done_count_1 = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (done_valid[lane] && !done_victim[lane*2])
        done_count_0 = done_count_0 + 4'd1;
      if (done_valid[lane] && done_victim[lane*2])
        done_count_1 = done_count_1 + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (victim_start && !free_tag) begin
      victim_number_0 <= ext_entry[9:0];
      blocks_done_0   <= 7'd0;
    end else begin
      blocks_done_0 <= blocks_done_0 + {3'd0, done_count_0};
    end

    if (victim_start && free_tag) begin
      victim_number_1 <= ext_entry[9:0];
      blocks_done_1   <= 7'd0;
    end else begin
      blocks_done_1 <= blocks_done_1 + {3'd0, done_count_1};
    end
  end

  // Report one finished victim a cycle
  always @(posedge clk) begin
    if (rst) begin
      victim_busy_0 <= 1'b0;
      victim_busy_1 <= 1'b0;
      victim_done   <= 1'b0;
    end else begin
      victim_done <= victim_finish_0 || victim_finish_1;
      if (victim_start && !free_tag)
        victim_busy_0 <= 1'b1;
      else if (victim_finish_0)
        victim_busy_0 <= 1'b0;
      if (victim_start && free_tag)
        victim_busy_1 <= 1'b1;
      else if (victim_finish_1 && !victim_finish_0)
        victim_busy_1 <= 1'b0;
    end
  end

  always @(posedge clk) begin
    victim_superblock <= victim_finish_0 ? victim_number_0 : victim_number_1;
  end

  // Block list

  wire [64*22-1:0] block_list;
  reg  [2:0]       list_beat;

  wire list_write    = beat_take && beat_is_list;
  wire list_complete = list_write && beat_last;

  // Keep the low 22 bits of each word
  generate
    for (g = 0; g < 64; g = g + 1) begin : gen_list
      reg [21:0] number;

      always @(posedge clk) begin
        if (list_write && list_beat == g / 8)
          number <= beat_data[(g % 8)*32 +: 22];
      end

      assign block_list[g*22 +: 22] = number;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      list_beat <= 3'd0;
    else if (list_write)
      list_beat <= list_beat + 3'd1;
  end

  // Block walker

  reg  [2:0]         walk_state;
  reg                walk_tag;
  reg  [9:0]         walk_superblock;
  reg  [5:0]         walk_index;
  reg  [3:0]         walk_slot;
  reg  [21:0]        walk_block;
  reg  [LANES-1:0]   walk_lane_select;
  wire [LANES*16-1:0] slot_free;
  reg  [15:0]        lane_free;
  reg  [3:0]         first_free;

  wire walk_granted;
  wire bitmap_complete;
  wire walk_claim = (walk_state == WALK_SLOT) && (lane_free != 16'd0);

  assign victim_start = (walk_state == WALK_EXTRACT) && ext_ready;

  // Find the lowest free slot of the walker's lane
  always @(*) begin : pick_slot
    integer lane;
    integer slot;
    lane_free = 16'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      lane_free = lane_free | ({16{walk_lane_select[lane]}} & slot_free[lane*16 +: 16]);
    first_free = 4'd0;
    for (slot = 15; slot >= 0; slot = slot - 1) begin
      if (lane_free[slot])
        first_free = slot[3:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
      ext_valid  <= 1'b0;
      blk_valid  <= {LANES{1'b0}};
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (run && init_done && !(victim_busy_0 && victim_busy_1) && !heap_empty) begin
            ext_valid  <= 1'b1;
            walk_state <= WALK_EXTRACT;
          end
        end

        WALK_EXTRACT: begin
          if (ext_ready) begin
            ext_valid       <= 1'b0;
            walk_tag        <= free_tag;
            walk_superblock <= ext_entry[9:0];
            walk_state      <= WALK_LIST_READ;
          end
        end

        WALK_LIST_READ: begin
          if (walk_granted)
            walk_state <= WALK_LIST_WAIT;
        end

        WALK_LIST_WAIT: begin
          walk_index       <= 6'd0;
          walk_lane_select <= {{(LANES-1){1'b0}}, 1'b1};
          if (list_complete)
            walk_state <= WALK_SLOT;
        end

        WALK_SLOT: begin
          walk_block <= block_list[walk_index*22 +: 22];
          walk_slot  <= first_free;
          if (walk_claim)
            walk_state <= WALK_BITMAP_READ;
        end

        WALK_BITMAP_READ: begin
          if (walk_granted)
            walk_state <= WALK_BITMAP_WAIT;
        end

        WALK_BITMAP_WAIT: begin
          if (bitmap_complete) begin
            blk_valid  <= walk_lane_select;
            walk_state <= WALK_ASSIGN;
          end
        end

        WALK_ASSIGN: begin
          if (|(blk_valid & blk_ready)) begin
            blk_valid  <= {LANES{1'b0}};
            walk_index <= walk_index + 6'd1;
            if (walk_lane_select[LANES-1])
              walk_lane_select <= {{(LANES-1){1'b0}}, 1'b1};
            else
              walk_lane_select <= walk_lane_select << 1;
            walk_state <= (walk_index == 6'd63) ? WALK_IDLE : WALK_SLOT;
          end
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  assign blk_slot   = {LANES{walk_slot}};
  assign blk_number = {LANES{walk_block}};
  assign blk_victim = {LANES{1'b0, walk_tag}};

  // Take a slot for the walker, free it on block done
  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_slots
      reg [15:0] free;

      always @(posedge clk) begin
        if (rst) begin
          free <= 16'hFFFF;
        end else begin
          if (done_valid[g])
            free[done_slot[g*4 +: 4]] <= 1'b1;
          if (walk_claim && walk_lane_select[g])
            free[first_free] <= 1'b0;
        end
      end

      assign slot_free[g*16 +: 16] = free;
    end
  endgenerate

  // Window requests

  wire [LANES-1:0]    window_active;
  wire [LANES*22-1:0] window_block;
  wire [LANES*2-1:0]  window_index;
  wire [LANES*5-1:0]  window_beat;
  wire [LANES-1:0]    window_request;
  wire [LANES-1:0]    window_granted;

  assign win_ready = ~window_active;

  // Pace each lane to one read per 8 cycles, and count a beat from its read
  // until the lane frees its buffer entry. A beat that found the lane's buffer
  // full would block the R channel, and with it the map lines that the lane
  // waits for.
  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_window
      reg        active;
      reg [21:0] block;
      reg [1:0]  index;
      reg [4:0]  beat;
      reg [BEAT_COUNT-1:0] in_flight;
      reg [2:0]  spacing;

      wire taken    = window_granted[g];
      wire received = rm_free[g];

      assign window_request[g]        = active && in_flight != BEATS && spacing == 3'd0;
      assign window_active[g]         = active;
      assign window_block[g*22 +: 22] = block;
      assign window_index[g*2 +: 2]   = index;
      assign window_beat[g*5 +: 5]    = beat;

      always @(posedge clk) begin
        if (win_valid[g] && !active) begin
          block <= win_block[g*22 +: 22];
          index <= win_index[g*2 +: 2];
          beat  <= 5'd0;
        end else if (taken) begin
          beat <= beat + 5'd1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          active    <= 1'b0;
          in_flight <= {BEAT_COUNT{1'b0}};
          spacing   <= 3'd0;
        end else begin
          if (win_valid[g] && !active)
            active <= 1'b1;
          else if (taken && beat == 5'd31)
            active <= 1'b0;

          if (taken && !received)
            in_flight <= in_flight + 1'b1;
          else if (received && !taken)
            in_flight <= in_flight - 1'b1;

          if (taken)
            spacing <= 3'd7;
          else if (spacing != 3'd0)
            spacing <= spacing - 3'd1;
        end
      end
    end
  endgenerate

  // Map-line requests

  reg                    map_pending;
  reg                    map_pending_same;
  reg  [3:0]             map_pending_lane;
  reg  [LANES-1:0]       map_pending_select;
  reg  [28:0]            map_pending_line;
  reg  [7:0]             map_pending_mask;
  reg  [31:0]            map_pending_generation;
  reg  [3:0]             map_lane;
  reg  [28:0]            map_line;
  reg  [7:0]             map_mask;
  reg  [31:0]            map_generation;
  reg  [31:0]            map_lane_generation;
  reg                    map_lane_idle;
  wire [LANES*32-1:0]    lane_generation;
  wire [LANES*MAP_COUNT-1:0] lane_lines;
  wire [LANES-1:0]       map_grant;
  wire                   map_granted;
  wire [MAP_IDS-1:0]     map_room;
  wire [MAP_IDS-1:0]     map_id_grant;
  reg  [ID_BITS-1:0]     map_id_index;
  wire [MAP_IDS*MAP_WIDTH-1:0] map_heads;
  reg  [MAP_WIDTH-1:0]   map_head;
  wire                   map_pop;

  // Take the next request in the cycle the pending one issues, so that map
  // reads can issue every cycle
  wire map_open = !map_pending || map_granted;
  wire map_take = map_open && (|ml_valid);

  assign ml_ready = map_grant & {LANES{map_open}};

  ginan_round_robin #(
    .N (LANES)
  ) u_map_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (ml_valid),
    .advance (map_take),
    .grant   (map_grant)
  );

  // Select the granted request and its lane's current generation
  always @(*) begin : select_map
    integer lane;
    map_lane            = 4'd0;
    map_line            = 29'd0;
    map_mask            = 8'd0;
    map_generation      = 32'd0;
    map_lane_generation = 32'd0;
    map_lane_idle       = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      map_lane            = map_lane | ({4{map_grant[lane]}} & lane[3:0]);
      map_line            = map_line | ({29{map_grant[lane]}} & ml_line[lane*29 +: 29]);
      map_mask            = map_mask | ({8{map_grant[lane]}} & ml_mask[lane*8 +: 8]);
      map_generation      = map_generation | ({32{map_grant[lane]}} & ml_generation[lane*32 +: 32]);
      map_lane_generation = map_lane_generation |
                            ({32{map_grant[lane]}} & lane_generation[lane*32 +: 32]);
      map_lane_idle       = map_lane_idle |
                            (map_pending_select[lane] && lane_lines[lane*MAP_COUNT +: MAP_COUNT] == 0);
    end
  end

  // Compare with the generation that the issuing request sets, when it is of the same lane
  wire        map_replace            = map_granted && (|(map_pending_select & map_grant));
  wire [31:0] map_current_generation = map_replace ? map_pending_generation : map_lane_generation;

  always @(posedge clk) begin
    if (map_take) begin
      map_pending_lane       <= map_lane;
      map_pending_select     <= map_grant;
      map_pending_line       <= map_line;
      map_pending_mask       <= map_mask;
      map_pending_generation <= map_generation;
      map_pending_same       <= map_generation == map_current_generation;
    end
  end

  always @(posedge clk) begin
    if (rst)
      map_pending <= 1'b0;
    else if (map_take)
      map_pending <= 1'b1;
    else if (map_granted)
      map_pending <= 1'b0;
  end

  // The queues keep one generation per lane. A request with a new generation
  // waits until every older line of its lane is filled, because the fills
  // would otherwise carry the wrong generation.
  wire map_issue = map_pending && (map_pending_same || map_lane_idle) && (|map_room);

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_lines
      reg [31:0]          generation;
      reg [MAP_COUNT-1:0] lines;

      wire issued = map_granted && map_pending_select[g];

      assign lane_generation[g*32 +: 32]          = generation;
      assign lane_lines[g*MAP_COUNT +: MAP_COUNT] = lines;

      always @(posedge clk) begin
        if (issued)
          generation <= map_pending_generation;
      end

      always @(posedge clk) begin
        if (rst)
          lines <= {MAP_COUNT{1'b0}};
        else if (issued && !ml_done[g])
          lines <= lines + 1'b1;
        else if (ml_done[g] && !issued)
          lines <= lines - 1'b1;
      end
    end
  endgenerate

  // Spread map reads over the map IDs that have room
  // Beats of different IDs may return in any order, so a line waits only
  // behind the older lines of its own ID.
  ginan_round_robin #(
    .N (MAP_IDS)
  ) u_id_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (map_room),
    .advance (map_granted),
    .grant   (map_id_grant)
  );

  always @(*) begin : encode_id
    integer index;
    map_id_index = {ID_BITS{1'b0}};
    for (index = 0; index < MAP_IDS; index = index + 1) begin
      if (map_id_grant[index])
        map_id_index = map_id_index | index[ID_BITS-1:0];
    end
  end

  // Queue each ID's lines in read order until their beats are filled
  wire [ID_BITS-1:0] beat_map_index = beat_id[ID_BITS-1:0] - ID_MAP[ID_BITS-1:0];

  generate
    for (g = 0; g < MAP_IDS; g = g + 1) begin : gen_map_queue
      wire full;

      ginan_fifo #(
        .WIDTH (MAP_WIDTH),
        .DEPTH (MAP_DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (map_granted && map_id_grant[g]),
        .push_data ({map_pending_lane, map_pending_mask, map_pending_line}),
        .pop       (map_pop && beat_map_index == g),
        .pop_data  (map_heads[g*MAP_WIDTH +: MAP_WIDTH]),
        .empty     (),
        .full      (full),
        .count     ()
      );

      assign map_room[g] = !full;
    end
  endgenerate

  always @(*) begin : select_head
    integer index;
    map_head = {MAP_WIDTH{1'b0}};
    for (index = 0; index < MAP_IDS; index = index + 1) begin
      if (beat_map_index == index)
        map_head = map_head | map_heads[index*MAP_WIDTH +: MAP_WIDTH];
    end
  end

  // Read address channel

  reg                   select_valid;
  reg  [3:0]            select_id;
  reg  [2:0]            select_length;
  reg  [1:0]            select_base;
  reg  [33:0]           select_offset;
  reg  [3:0]            next_id;
  reg  [2:0]            next_length;
  reg  [1:0]            next_base;
  reg  [33:0]           next_offset;
  reg  [39:0]           base;
  wire [REQUESTERS-1:0] read_request;
  wire [REQUESTERS-1:0] read_grant;
  wire                  address_ready;
  reg                   address_valid;
  reg  [46:0]           address_request;
  wire [2:0]            address_length;

  wire walk_request = (walk_state == WALK_LIST_READ) || (walk_state == WALK_BITMAP_READ);
  wire address_free = !address_valid || address_ready;
  wire select_free  = !select_valid || address_free;

  assign read_request   = {walk_request, map_issue, window_request};
  assign window_granted = read_grant[LANES-1:0] & {LANES{select_free}};
  assign map_granted    = read_grant[LANES] && select_free;
  assign walk_granted   = read_grant[LANES+1] && select_free;

  ginan_round_robin #(
    .N (REQUESTERS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (read_request),
    .advance (select_free),
    .grant   (read_grant)
  );

  // Form the granted read
  always @(*) begin : form_read
    integer lane;
    next_id     = 4'd0;
    next_length = 3'd0;
    next_base   = 2'd0;
    next_offset = 34'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (read_grant[lane]) begin
        next_id     = next_id | lane[3:0];
        next_base   = next_base | BASE_REVMAP;
        next_offset = next_offset | {window_block[lane*22 +: 22], window_index[lane*2 +: 2],
                                     window_beat[lane*5 +: 5], 5'd0};
      end
    end
    if (read_grant[LANES]) begin
      next_id     = next_id | (ID_MAP + {{(4-ID_BITS){1'b0}}, map_id_index});
      next_base   = next_base | BASE_MAP;
      next_offset = next_offset | {map_pending_line, 5'd0};
    end
    if (read_grant[LANES+1]) begin
      if (walk_state == WALK_LIST_READ) begin
        next_id     = next_id | ID_LIST;
        next_length = next_length | 3'd7;
        next_base   = next_base | BASE_LIST;
        next_offset = next_offset | {16'd0, walk_superblock, 8'd0};
      end else begin
        next_id     = next_id | ID_BITMAP;
        next_length = next_length | 3'd3;
        next_base   = next_base | BASE_BITMAP;
        next_offset = next_offset | {5'd0, walk_block, 7'd0};
      end
    end
  end

  always @(posedge clk) begin
    if (select_free) begin
      select_id     <= next_id;
      select_length <= next_length;
      select_base   <= next_base;
      select_offset <= next_offset;
    end
  end

  always @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else if (select_free)
      select_valid <= |read_request;
  end

  // Add the table base
  always @(*) begin
    case (select_base)
      BASE_LIST:   base = blocklist_base;
      BASE_BITMAP: base = bitmap_base;
      BASE_REVMAP: base = revmap_base;
      default:     base = maptable_base;
    endcase
  end

  wire [39:0] select_address = base + {6'd0, select_offset};

  // Register the summed address
  // The sum gets a cycle of its own, because the skid buffer's output
  // enable comes from the late axi_arready port.
  always @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else if (address_free)
      address_valid <= select_valid;
  end

  always @(posedge clk) begin
    if (address_free)
      address_request <= {select_id, select_length, select_address};
  end

  // Keep the constant high bits of arlen out of the skid buffer, because
  // every bit there loads on the late axi_arready.
  assign axi_arlen = {5'd0, address_length};

  ginan_skid_buffer #(
    .WIDTH (4 + 3 + 40)
  ) u_address_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (address_valid),
    .in_ready  (address_ready),
    .in_data   (address_request),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_arid, address_length, axi_araddr})
  );

  // Read data channel

  ginan_skid_buffer #(
    .WIDTH (4 + 1 + 256)
  ) u_data_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rlast, axi_rdata}),
    .out_valid (beat_valid),
    .out_ready (beat_accept),
    .out_data  ({beat_id, beat_last, beat_data})
  );

  // Flag error responses as they arrive
  always @(posedge clk) begin
    if (rst)
      axi_error <= 1'b0;
    else
      axi_error <= axi_rvalid && axi_rready && axi_rresp != 2'b00;
  end

  // Hand bitmap and reverse-map beats to the lanes straight from the head.
  // A reverse-map beat holds the head until its lane takes it, and that
  // stalls every ID, so the pacing above keeps a lane's buffer from filling.
  reg  [1:0]       bitmap_beat;
  reg  [LANES-1:0] beat_lane;

  wire lane_taken = |(rm_valid & rm_ready);
  wire map_fits;

  assign beat_accept = beat_is_map ? map_fits :
                       beat_is_lane ? lane_taken : 1'b1;

  always @(*) begin : decode_lane
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1)
      beat_lane[lane] = beat_id == lane;
  end

  assign bitmap_complete = beat_take && beat_is_bitmap && beat_last;
  assign bm_wr_valid     = {LANES{beat_valid && beat_is_bitmap}} & walk_lane_select;
  assign bm_wr_addr      = {LANES{walk_slot, bitmap_beat}};
  assign bm_wr_data      = {LANES{beat_data}};
  assign rm_valid        = {LANES{beat_valid}} & beat_lane;
  assign rm_data         = {LANES{beat_data}};

  always @(posedge clk) begin
    if (rst)
      bitmap_beat <= 2'd0;
    else if (beat_take && beat_is_bitmap)
      bitmap_beat <= bitmap_beat + 2'd1;
  end

  // Turn each map beat into a fill for every word that its run needs
  // Each word waits in a register of its own port, and the words of one beat
  // form a group that keeps the line, generation and lane. A word held at a
  // busy port then stops only a beat that needs the same port, where a
  // stopped beat would hold the read data of every ID.
  localparam GROUP_BITS = (FILL_GROUPS > 1) ? $clog2(FILL_GROUPS) : 1;

  reg  [31:0]            head_generation;
  wire [7:0]             head_mask = map_head[36:29];
  wire [3:0]             head_lane = map_head[40:37];
  wire [7:0]             port_free = ~fill_valid | fill_ready;
  wire [7:0]             port_taken = fill_valid & fill_ready;
  wire [8*GROUP_BITS-1:0] port_group;
  wire [FILL_GROUPS-1:0] group_valid;
  wire [FILL_GROUPS-1:0] group_done;
  wire [FILL_GROUPS-1:0] group_free = ~group_valid | group_done;
  wire [FILL_GROUPS*4-1:0] group_lane;
  wire [FILL_GROUPS*29-1:0] group_line;
  wire [FILL_GROUPS*32-1:0] group_generation;
  reg  [GROUP_BITS-1:0]  free_group;
  reg                    lane_open;

  assign map_pop = beat_take && beat_is_map;

  always @(*) begin : select_generation
    integer lane;
    head_generation = 32'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (head_lane == lane)
        head_generation = head_generation | lane_generation[lane*32 +: 32];
    end
  end

  // Find a free group, and hold a beat whose lane has a group open
  // Two groups of one lane could finish in one cycle, and ml_done carries
  // only one pulse a lane a cycle.
  always @(*) begin : pick_group
    integer group;
    free_group = {GROUP_BITS{1'b0}};
    lane_open  = 1'b0;
    for (group = FILL_GROUPS - 1; group >= 0; group = group - 1) begin
      if (group_free[group])
        free_group = group[GROUP_BITS-1:0];
      if (group_valid[group] && !group_done[group] && group_lane[group*4 +: 4] == head_lane)
        lane_open = 1'b1;
    end
  end

  assign map_fits = (|group_free) && !lane_open && (&(port_free | ~head_mask));

  generate
    for (g = 0; g < FILL_GROUPS; g = g + 1) begin : gen_group
      reg        valid;
      reg [3:0]  lane;
      reg [28:0] line;
      reg [31:0] generation;
      reg [7:0]  waiting;
      reg [7:0]  member;

      wire start = map_pop && free_group == g;

      // Mark the ports that hold a word of this group
      always @(*) begin : find_members
        integer port;
        for (port = 0; port < 8; port = port + 1)
          member[port] = port_group[port*GROUP_BITS +: GROUP_BITS] == g;
      end

      assign group_done[g] = valid && ((waiting & ~(port_taken & member)) == 8'd0);
      assign group_valid[g] = valid;
      assign group_lane[g*4 +: 4] = lane;
      assign group_line[g*29 +: 29] = line;
      assign group_generation[g*32 +: 32] = generation;

      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else if (start)
          valid <= 1'b1;
        else if (group_done[g])
          valid <= 1'b0;
      end

      always @(posedge clk) begin
        if (start) begin
          lane       <= head_lane;
          line       <= map_head[28:0];
          generation <= head_generation;
          waiting    <= head_mask;
        end else begin
          waiting <= waiting & ~(port_taken & member);
        end
      end
    end

    for (g = 0; g < 8; g = g + 1) begin : gen_fill
      localparam [2:0] WORD = g;
      reg [31:0]           word;
      reg [GROUP_BITS-1:0] group;

      wire load = map_pop && head_mask[g];

      always @(posedge clk) begin
        if (load) begin
          word  <= beat_data[g*32 +: 32];
          group <= free_group;
        end
      end

      assign port_group[g*GROUP_BITS +: GROUP_BITS] = group;
      assign fill_request[g*112 +: 112] = {OP_FILL, group_line[group*29 +: 29], WORD, word,
                                           group_generation[group*32 +: 32], 14'd0};
    end
  endgenerate

  always @(posedge clk) begin : fill_control
    integer lane;
    integer group;
    if (rst) begin
      fill_valid <= 8'd0;
      ml_done    <= {LANES{1'b0}};
    end else begin
      fill_valid <= (fill_valid & ~fill_ready) | ({8{map_pop}} & head_mask);
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        ml_done[lane] <= 1'b0;
        for (group = 0; group < FILL_GROUPS; group = group + 1) begin
          if (group_done[group] && group_lane[group*4 +: 4] == lane)
            ml_done[lane] <= 1'b1;
        end
      end
    end
  end

endmodule
