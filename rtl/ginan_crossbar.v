// Lane and fill crossbar to the map banks

module ginan_crossbar #(
  parameter LANES = 8
) (
  input  wire                    clk,
  input  wire                    rst,

  input  wire [LANES-1:0]        lane_req_valid,
  output wire [LANES-1:0]        lane_req_ready,
  input  wire [LANES*112-1:0]    lane_req_data,

  input  wire [7:0]              fill_req_valid,
  output wire [7:0]              fill_req_ready,
  input  wire [8*112-1:0]        fill_req_data,

  output wire [2*LANES-1:0]      bank_req_valid,
  input  wire [2*LANES-1:0]      bank_req_ready,
  output wire [2*LANES*2-1:0]    bank_req_op,
  output wire [2*LANES*8-1:0]    bank_req_index,
  output wire [2*LANES*24-1:0]   bank_req_tag,
  output wire [2*LANES*32-1:0]   bank_req_ppa_a,
  output wire [2*LANES*32-1:0]   bank_req_ppa_b,
  output wire [2*LANES*14-1:0]   bank_req_id,

  input  wire [2*LANES-1:0]      bank_resp_valid,
  output wire [2*LANES-1:0]      bank_resp_ready,
  input  wire [2*LANES*14-1:0]   bank_resp_id,
  input  wire [2*LANES*2-1:0]    bank_resp_op,
  input  wire [2*LANES*2-1:0]    bank_resp_result,
  input  wire [2*LANES*32-1:0]   bank_resp_lpa,
  input  wire [2*LANES*32-1:0]   bank_resp_ppa,

  output wire [LANES-1:0]        lane_resp_valid,
  output wire [LANES*82-1:0]     lane_resp_data
);

  localparam BANKS          = 2 * LANES;
  localparam BANK_BITS      = $clog2(BANKS);
  localparam LANE_BITS      = 4;
  localparam REQUEST_WIDTH  = 112;
  localparam RESPONSE_WIDTH = 82;

  // Slices stand in columns, slice i in column i mod COLUMNS, and the fill
  // engine joins the request network at a stop of its own between the two
  // middle columns. Each request crosses only the columns between its source
  // and its bank, so the band carries a few trunks instead of every source.
  localparam COLUMNS            = (LANES + 1) / 2;
  localparam FILL_COLUMN        = COLUMNS / 2;
  localparam REQUEST_STOPS      = COLUMNS + 1;
  localparam RESPONSE_STOPS     = COLUMNS;
  localparam REQUEST_STOP_BITS  = (REQUEST_STOPS > 2) ? $clog2(REQUEST_STOPS) : 1;
  localparam RESPONSE_STOP_BITS = (RESPONSE_STOPS > 2) ? $clog2(RESPONSE_STOPS) : 1;
  localparam REQUEST_TRUNKS     = 2;
  localparam RESPONSE_TRUNKS    = 1;
  localparam REQUEST_FLIT       = REQUEST_STOP_BITS + BANK_BITS + REQUEST_WIDTH;
  localparam RESPONSE_FLIT      = RESPONSE_STOP_BITS + LANE_BITS + RESPONSE_WIDTH;
  localparam PER_COLUMN         = 4;

  function integer request_stop;
    input integer column;
    begin
      request_stop = (column < FILL_COLUMN) ? column : column + 1;
    end
  endfunction

  function integer bank_column;
    input integer bank;
    begin
      bank_column = (bank / 2) % COLUMNS;
    end
  endfunction

  function integer lane_column;
    input integer lane;
    begin
      lane_column = lane % COLUMNS;
    end
  endfunction

  // Count the banks of a column below a bank, and all of them
  function integer bank_slot;
    input integer bank;
    integer other;
    begin
      bank_slot = 0;
      for (other = 0; other < bank; other = other + 1)
        if (bank_column(other) == bank_column(bank))
          bank_slot = bank_slot + 1;
    end
  endfunction

  function integer column_banks;
    input integer column;
    integer bank;
    begin
      column_banks = 0;
      for (bank = 0; bank < BANKS; bank = bank + 1)
        if (bank_column(bank) == column)
          column_banks = column_banks + 1;
    end
  endfunction

  function [63:0] column_bank_ids;
    input integer column;
    integer bank;
    integer slot;
    reg [63:0] number;
    begin
      column_bank_ids = 64'd0;
      slot = 0;
      for (bank = 0; bank < BANKS; bank = bank + 1)
        if (bank_column(bank) == column) begin
          number = {32'd0, bank};
          column_bank_ids = column_bank_ids | (number << (slot * BANK_BITS));
          slot = slot + 1;
        end
    end
  endfunction

  // Count the lanes of a column below a lane, and all of them
  function integer lane_slot;
    input integer lane;
    integer other;
    begin
      lane_slot = 0;
      for (other = 0; other < lane; other = other + 1)
        if (lane_column(other) == lane_column(lane))
          lane_slot = lane_slot + 1;
    end
  endfunction

  function integer column_lanes;
    input integer column;
    integer lane;
    begin
      column_lanes = 0;
      for (lane = 0; lane < LANES; lane = lane + 1)
        if (lane_column(lane) == column)
          column_lanes = column_lanes + 1;
    end
  endfunction

  function [63:0] column_lane_ids;
    input integer column;
    integer lane;
    integer slot;
    reg [63:0] number;
    begin
      column_lane_ids = 64'd0;
      slot = 0;
      for (lane = 0; lane < LANES; lane = lane + 1)
        if (lane_column(lane) == column) begin
          number = {32'd0, lane};
          column_lane_ids = column_lane_ids | (number << (slot * LANE_BITS));
          slot = slot + 1;
        end
    end
  endfunction

  // Count the sources of the stops west of a stop
  function integer request_sources_before;
    input integer stop;
    integer other;
    begin
      request_sources_before = 0;
      for (other = 0; other < stop; other = other + 1)
        request_sources_before = request_sources_before +
          ((other == FILL_COLUMN) ? 8 : column_lanes((other < FILL_COLUMN) ? other : other - 1));
    end
  endfunction

  function integer response_sources_before;
    input integer stop;
    integer other;
    begin
      response_sources_before = 0;
      for (other = 0; other < stop; other = other + 1)
        response_sources_before = response_sources_before + column_banks(other);
    end
  endfunction

  // Stop of each bank, for the request network
  function [REQUEST_STOP_BITS-1:0] bank_stop;
    input [BANK_BITS-1:0] bank;
    integer candidate;
    integer index;
    begin
      bank_stop = {REQUEST_STOP_BITS{1'b0}};
      for (candidate = 0; candidate < BANKS; candidate = candidate + 1)
        if ({1'b0, bank} == candidate[BANK_BITS:0]) begin
          index = request_stop(bank_column(candidate));
          bank_stop = index[REQUEST_STOP_BITS-1:0];
        end
    end
  endfunction

  // Stop of each lane, for the response network
  function [RESPONSE_STOP_BITS-1:0] lane_stop;
    input [LANE_BITS-1:0] lane;
    integer candidate;
    integer index;
    begin
      lane_stop = {RESPONSE_STOP_BITS{1'b0}};
      for (candidate = 0; candidate < LANES; candidate = candidate + 1)
        if ({1'b0, lane} == candidate[LANE_BITS:0]) begin
          index = lane_column(candidate);
          lane_stop = index[RESPONSE_STOP_BITS-1:0];
        end
    end
  endfunction

  genvar lane;
  genvar fill;
  genvar bank;
  genvar stop;

  // Request sources: lanes, then fill ports
  wire [LANES-1:0]                 lane_head_valid;
  wire [LANES*REQUEST_FLIT-1:0]    lane_head_flit;
  wire [LANES-1:0]                 lane_head_pop;
  wire [7:0]                       fill_head_valid;
  wire [8*REQUEST_FLIT-1:0]        fill_head_flit;
  wire [7:0]                       fill_head_pop;

  // Queue each lane's requests in a skid buffer, with its bank and stop
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane_source
      wire [REQUEST_WIDTH-1:0] record = lane_req_data[lane*REQUEST_WIDTH +: REQUEST_WIDTH];
      wire [BANK_BITS-1:0]     target;

      ginan_crossbar_hash #(
        .BANKS (BANKS)
      ) u_hash (
        .lpa  (record[93:78]),
        .bank (target)
      );

      ginan_skid_buffer #(
        .WIDTH (REQUEST_FLIT)
      ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (lane_req_valid[lane]),
        .in_ready  (lane_req_ready[lane]),
        .in_data   ({bank_stop(target), target, record}),
        .out_valid (lane_head_valid[lane]),
        .out_ready (lane_head_pop[lane]),
        .out_data  (lane_head_flit[lane*REQUEST_FLIT +: REQUEST_FLIT])
      );
    end
  endgenerate

  // Hold one word a fill port
  // A fill port carries one word of a map line and runs far below one a
  // cycle, so one register serves it.
  generate
    for (fill = 0; fill < 8; fill = fill + 1) begin : gen_fill_source
      wire [REQUEST_WIDTH-1:0] record = fill_req_data[fill*REQUEST_WIDTH +: REQUEST_WIDTH];
      wire [BANK_BITS-1:0]     target;
      reg                      held_valid;
      reg                      held_empty;
      reg  [REQUEST_FLIT-1:0]  held;

      ginan_crossbar_hash #(
        .BANKS (BANKS)
      ) u_hash (
        .lpa  (record[93:78]),
        .bank (target)
      );

      // Keep a second copy of the valid flag for the data enable, so that
      // the arbiters see a flag with a small load.
      always @(posedge clk) begin
        if (rst) begin
          held_valid <= 1'b0;
          held_empty <= 1'b1;
        end else if (held_valid) begin
          held_valid <= !fill_head_pop[fill];
          held_empty <= fill_head_pop[fill];
        end else begin
          held_valid <= fill_req_valid[fill];
          held_empty <= !fill_req_valid[fill];
        end
      end

      always @(posedge clk) begin
        if (held_empty)
          held <= {bank_stop(target), target, record};
      end

      assign fill_req_ready[fill] = !held_valid;
      assign fill_head_valid[fill] = held_valid;
      assign fill_head_flit[fill*REQUEST_FLIT +: REQUEST_FLIT] = held;
    end
  endgenerate

  // Request trunks between neighbouring stops
  wire [REQUEST_STOPS*REQUEST_TRUNKS-1:0]              east_valid;
  wire [REQUEST_STOPS*REQUEST_TRUNKS-1:0]              east_ready;
  wire [REQUEST_STOPS*REQUEST_TRUNKS*REQUEST_FLIT-1:0] east_flit;
  wire [REQUEST_STOPS*REQUEST_TRUNKS-1:0]              west_valid;
  wire [REQUEST_STOPS*REQUEST_TRUNKS-1:0]              west_ready;
  wire [REQUEST_STOPS*REQUEST_TRUNKS*REQUEST_FLIT-1:0] west_flit;
  wire [COLUMNS*PER_COLUMN-1:0]                        column_bank_valid;
  wire [COLUMNS*PER_COLUMN-1:0]                        column_bank_ready;
  wire [COLUMNS*PER_COLUMN*REQUEST_WIDTH-1:0]          column_bank_record;

  // Request stops
  // Segment s joins stop s to stop s + 1; east_* runs eastward on it and
  // west_* westward.
  generate
    for (stop = 0; stop < REQUEST_STOPS; stop = stop + 1) begin : gen_request_stop
      localparam IS_FILL = (stop == FILL_COLUMN);
      localparam COLUMN  = (stop < FILL_COLUMN) ? stop : stop - 1;
      localparam SOURCES = IS_FILL ? 8 : column_lanes(COLUMN);
      localparam SINKS   = IS_FILL ? 0 : column_banks(COLUMN);
      localparam [63:0] SINK_IDS = IS_FILL ? 64'd0 : column_bank_ids(COLUMN);
      localparam SOURCE_ROOM = (SOURCES > 0) ? SOURCES : 1;
      localparam SINK_ROOM   = (SINKS > 0) ? SINKS : 1;
      localparam WEST_SOURCES = request_sources_before(stop);
      localparam EAST_SOURCES = request_sources_before(REQUEST_STOPS) - request_sources_before(stop + 1);

      wire [SOURCE_ROOM-1:0]              source_valid;
      wire [SOURCE_ROOM*REQUEST_FLIT-1:0] source_flit;
      wire [SOURCE_ROOM-1:0]              source_pop;
      wire [SINK_ROOM-1:0]                sink_valid;
      wire [SINK_ROOM-1:0]                sink_ready;
      wire [SINK_ROOM*REQUEST_WIDTH-1:0]  sink_data;
      wire [SOURCE_ROOM*REQUEST_WIDTH-1:0]     source_data;
      wire [SOURCE_ROOM*BANK_BITS-1:0]         source_id;
      wire [SOURCE_ROOM*REQUEST_STOP_BITS-1:0] source_stop;
      genvar slot;

      // Gather the stop's sources
      if (IS_FILL) begin : gen_fill_sources
        assign source_valid = fill_head_valid;
        assign source_flit  = fill_head_flit;
        assign fill_head_pop = source_pop;
      end else begin : gen_lane_sources
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
          if (lane_column(lane) == COLUMN) begin : gen_here
            localparam SLOT = lane_slot(lane);

            assign source_valid[SLOT] = lane_head_valid[lane];
            assign source_flit[SLOT*REQUEST_FLIT +: REQUEST_FLIT] = lane_head_flit[lane*REQUEST_FLIT +: REQUEST_FLIT];
            assign lane_head_pop[lane] = source_pop[SLOT];
          end
        end
      end

      for (slot = 0; slot < SOURCE_ROOM; slot = slot + 1) begin : gen_split
        wire [REQUEST_FLIT-1:0] flit = source_flit[slot*REQUEST_FLIT +: REQUEST_FLIT];

        assign source_data[slot*REQUEST_WIDTH +: REQUEST_WIDTH] = flit[REQUEST_WIDTH-1:0];
        assign source_id[slot*BANK_BITS +: BANK_BITS] = flit[REQUEST_WIDTH +: BANK_BITS];
        assign source_stop[slot*REQUEST_STOP_BITS +: REQUEST_STOP_BITS] = flit[REQUEST_FLIT-1 -: REQUEST_STOP_BITS];
      end

      // Hand the stop's banks their records
      for (slot = 0; slot < SINK_ROOM; slot = slot + 1) begin : gen_sink
        if (!IS_FILL) begin : gen_bank
          assign column_bank_valid[COLUMN*PER_COLUMN + slot] = sink_valid[slot];
          assign column_bank_record[(COLUMN*PER_COLUMN + slot)*REQUEST_WIDTH +: REQUEST_WIDTH] =
            sink_data[slot*REQUEST_WIDTH +: REQUEST_WIDTH];
          assign sink_ready[slot] = column_bank_ready[COLUMN*PER_COLUMN + slot];
        end else begin : gen_none
          assign sink_ready[slot] = 1'b0;
        end
      end

      ginan_crossbar_stop #(
        .STOP       (stop),
        .STOPS      (REQUEST_STOPS),
        .STOP_BITS  (REQUEST_STOP_BITS),
        .ID_BITS    (BANK_BITS),
        .WIDTH      (REQUEST_WIDTH),
        .TRUNKS     (REQUEST_TRUNKS),
        .SOURCES    (SOURCE_ROOM),
        .SINKS      (SINKS),
        .SINK_IDS   (SINK_IDS),
        .SINK_READY   (1),
        .WEST_SOURCES (WEST_SOURCES),
        .EAST_SOURCES (EAST_SOURCES)
      ) u_stop (
        .clk            (clk),
        .rst            (rst),
        .source_valid   (source_valid),
        .source_data    (source_data),
        .source_id      (source_id),
        .source_stop    (source_stop),
        .source_pop     (source_pop),
        .east_in_valid  (east_valid[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .east_in_ready  (east_ready[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .east_in_flit   (east_flit[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS*REQUEST_FLIT +: REQUEST_TRUNKS*REQUEST_FLIT]),
        .west_in_valid  (west_valid[stop*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .west_in_ready  (west_ready[stop*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .west_in_flit   (west_flit[stop*REQUEST_TRUNKS*REQUEST_FLIT +: REQUEST_TRUNKS*REQUEST_FLIT]),
        .east_out_valid (east_valid[stop*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .east_out_ready (east_ready[stop*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .east_out_flit  (east_flit[stop*REQUEST_TRUNKS*REQUEST_FLIT +: REQUEST_TRUNKS*REQUEST_FLIT]),
        .west_out_valid (west_valid[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .west_out_ready (west_ready[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS +: REQUEST_TRUNKS]),
        .west_out_flit  (west_flit[((stop + REQUEST_STOPS - 1) % REQUEST_STOPS)*REQUEST_TRUNKS*REQUEST_FLIT +: REQUEST_TRUNKS*REQUEST_FLIT]),
        .sink_valid     (sink_valid),
        .sink_ready     (sink_ready),
        .sink_data      (sink_data)
      );
    end
  endgenerate

  // Bank request outputs
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank_request
      localparam SLOT = bank_column(bank) * PER_COLUMN + bank_slot(bank);
      wire [REQUEST_WIDTH-1:0] record = column_bank_record[SLOT*REQUEST_WIDTH +: REQUEST_WIDTH];

      assign bank_req_valid[bank]           = column_bank_valid[SLOT];
      assign column_bank_ready[SLOT]        = bank_req_ready[bank];
      assign bank_req_op[bank*2 +: 2]       = record[111:110];
      assign bank_req_index[bank*8 +: 8]    = record[85:78];
      assign bank_req_tag[bank*24 +: 24]    = record[109:86];
      assign bank_req_ppa_a[bank*32 +: 32]  = record[77:46];
      assign bank_req_ppa_b[bank*32 +: 32]  = record[45:14];
      assign bank_req_id[bank*14 +: 14]     = record[13:0];
    end
  endgenerate

  // Response sources: every bank, with responses for absent lanes dropped
  // A fill word names no lane, so its response is dropped here and never
  // blocks its bank.
  wire [BANKS-1:0]                 bank_head_valid;
  wire [BANKS*RESPONSE_FLIT-1:0]   bank_head_flit;
  wire [BANKS-1:0]                 bank_head_pop;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank_response
      wire [13:0]          id      = bank_resp_id[bank*14 +: 14];
      wire [LANE_BITS-1:0] target  = id[13:10];
      wire                 dropped = bank_resp_valid[bank] && (target >= LANES);

      assign bank_head_valid[bank] = bank_resp_valid[bank] && !dropped;
      assign bank_resp_ready[bank] = dropped || bank_head_pop[bank];
      assign bank_head_flit[bank*RESPONSE_FLIT +: RESPONSE_FLIT] =
        {lane_stop(target), target, id, bank_resp_op[bank*2 +: 2], bank_resp_result[bank*2 +: 2],
         bank_resp_lpa[bank*32 +: 32], bank_resp_ppa[bank*32 +: 32]};
    end
  endgenerate

  // Response trunks between neighbouring columns
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS-1:0]               back_east_valid;
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS-1:0]               back_east_ready;
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS*RESPONSE_FLIT-1:0] back_east_flit;
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS-1:0]               back_west_valid;
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS-1:0]               back_west_ready;
  wire [RESPONSE_STOPS*RESPONSE_TRUNKS*RESPONSE_FLIT-1:0] back_west_flit;
  wire [COLUMNS*PER_COLUMN-1:0]                           column_lane_valid;
  wire [COLUMNS*PER_COLUMN*RESPONSE_WIDTH-1:0]            column_lane_data;

  // Response stops, one a column, each delivering one response a cycle to each lane
  generate
    for (stop = 0; stop < RESPONSE_STOPS; stop = stop + 1) begin : gen_response_stop
      localparam SOURCES = column_banks(stop);
      localparam SINKS   = column_lanes(stop);
      localparam [63:0] SINK_IDS = column_lane_ids(stop);
      localparam WEST_SOURCES = response_sources_before(stop);
      localparam EAST_SOURCES = BANKS - response_sources_before(stop + 1);

      wire [SOURCES-1:0]                    source_valid;
      wire [SOURCES*RESPONSE_WIDTH-1:0]     source_data;
      wire [SOURCES*LANE_BITS-1:0]          source_id;
      wire [SOURCES*RESPONSE_STOP_BITS-1:0] source_stop;
      wire [SOURCES-1:0]                    source_pop;
      wire [SINKS-1:0]                      sink_valid;
      wire [SINKS*RESPONSE_WIDTH-1:0]       sink_data;

      // Gather the column's banks
      for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
        if (bank_column(bank) == stop) begin : gen_here
          localparam SLOT = bank_slot(bank);
          wire [RESPONSE_FLIT-1:0] flit = bank_head_flit[bank*RESPONSE_FLIT +: RESPONSE_FLIT];

          assign source_valid[SLOT] = bank_head_valid[bank];
          assign source_data[SLOT*RESPONSE_WIDTH +: RESPONSE_WIDTH] = flit[RESPONSE_WIDTH-1:0];
          assign source_id[SLOT*LANE_BITS +: LANE_BITS] = flit[RESPONSE_WIDTH +: LANE_BITS];
          assign source_stop[SLOT*RESPONSE_STOP_BITS +: RESPONSE_STOP_BITS] = flit[RESPONSE_FLIT-1 -: RESPONSE_STOP_BITS];
          assign bank_head_pop[bank] = source_pop[SLOT];
        end
      end

      // Hand the column's lanes their responses
      for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
        if (lane_column(lane) == stop) begin : gen_here
          localparam SLOT = lane_slot(lane);

          assign column_lane_valid[stop*PER_COLUMN + SLOT] = sink_valid[SLOT];
          assign column_lane_data[(stop*PER_COLUMN + SLOT)*RESPONSE_WIDTH +: RESPONSE_WIDTH] =
            sink_data[SLOT*RESPONSE_WIDTH +: RESPONSE_WIDTH];
        end
      end

      ginan_crossbar_stop #(
        .STOP       (stop),
        .STOPS      (RESPONSE_STOPS),
        .STOP_BITS  (RESPONSE_STOP_BITS),
        .ID_BITS    (LANE_BITS),
        .WIDTH      (RESPONSE_WIDTH),
        .TRUNKS     (RESPONSE_TRUNKS),
        .SOURCES    (SOURCES),
        .SINKS      (SINKS),
        .SINK_IDS   (SINK_IDS),
        .SINK_READY   (0),
        .WEST_SOURCES (WEST_SOURCES),
        .EAST_SOURCES (EAST_SOURCES)
      ) u_stop (
        .clk            (clk),
        .rst            (rst),
        .source_valid   (source_valid),
        .source_data    (source_data),
        .source_id      (source_id),
        .source_stop    (source_stop),
        .source_pop     (source_pop),
        .east_in_valid  (back_east_valid[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .east_in_ready  (back_east_ready[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .east_in_flit   (back_east_flit[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS*RESPONSE_FLIT +: RESPONSE_TRUNKS*RESPONSE_FLIT]),
        .west_in_valid  (back_west_valid[stop*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .west_in_ready  (back_west_ready[stop*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .west_in_flit   (back_west_flit[stop*RESPONSE_TRUNKS*RESPONSE_FLIT +: RESPONSE_TRUNKS*RESPONSE_FLIT]),
        .east_out_valid (back_east_valid[stop*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .east_out_ready (back_east_ready[stop*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .east_out_flit  (back_east_flit[stop*RESPONSE_TRUNKS*RESPONSE_FLIT +: RESPONSE_TRUNKS*RESPONSE_FLIT]),
        .west_out_valid (back_west_valid[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .west_out_ready (back_west_ready[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS +: RESPONSE_TRUNKS]),
        .west_out_flit  (back_west_flit[((stop + RESPONSE_STOPS - 1) % RESPONSE_STOPS)*RESPONSE_TRUNKS*RESPONSE_FLIT +: RESPONSE_TRUNKS*RESPONSE_FLIT]),
        .sink_valid     (sink_valid),
        .sink_ready     ({SINKS{1'b1}}),
        .sink_data      (sink_data)
      );
    end
  endgenerate

  // Lane response outputs
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane_response
      localparam SLOT = lane_column(lane) * PER_COLUMN + lane_slot(lane);

      assign lane_resp_valid[lane] = column_lane_valid[SLOT];
      assign lane_resp_data[lane*RESPONSE_WIDTH +: RESPONSE_WIDTH] =
        column_lane_data[SLOT*RESPONSE_WIDTH +: RESPONSE_WIDTH];
    end
  endgenerate

endmodule
