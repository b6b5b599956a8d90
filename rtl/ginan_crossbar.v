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

  output reg  [2*LANES-1:0]      bank_req_valid,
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

  output reg  [LANES-1:0]        lane_resp_valid,
  output wire [LANES*82-1:0]     lane_resp_data
);

  localparam BANKS          = 2 * LANES;
  localparam SOURCES        = LANES + 8;
  localparam BANK_BITS      = $clog2(BANKS);
  localparam REQUEST_WIDTH  = 112;
  localparam RESPONSE_WIDTH = 82;
  localparam QUEUE_WIDTH    = REQUEST_WIDTH + BANK_BITS;

  // Set every bit at or above the lowest set bit
  function [LANES+7:0] prefix_or;
    input [LANES+7:0] value;
    integer shift;
    begin
      prefix_or = value;
      for (shift = 1; shift < LANES + 8; shift = shift * 2)
        prefix_or = prefix_or | (prefix_or << shift);
    end
  endfunction

  wire [SOURCES-1:0]               source_valid = {fill_req_valid, lane_req_valid};
  wire [SOURCES*REQUEST_WIDTH-1:0] source_data  = {fill_req_data, lane_req_data};
  wire [SOURCES-1:0]               source_full;
  wire [SOURCES-1:0]               head_valid;
  wire [SOURCES*REQUEST_WIDTH-1:0] head_data;
  wire [SOURCES*BANK_BITS-1:0]     head_bank;
  reg  [SOURCES-1:0]               source_pop;
  wire [SOURCES-1:0]               early_valid;
  wire [SOURCES*BANK_BITS-1:0]     early_bank;
  wire [BANKS*SOURCES-1:0]         granted;

  assign lane_req_ready = ~source_full[LANES-1:0];
  assign fill_req_ready = ~source_full[SOURCES-1:LANES];

  // Queue each source with its bank
  genvar s;
  generate
    for (s = 0; s < SOURCES; s = s + 1) begin : gen_source
      wire [REQUEST_WIDTH-1:0] record = source_data[s*REQUEST_WIDTH +: REQUEST_WIDTH];
      wire [BANK_BITS-1:0]     bank;
      wire [QUEUE_WIDTH-1:0]   head;
      wire                     empty;

      ginan_crossbar_hash #(
        .BANKS (BANKS)
      ) u_hash (
        .lpa  (record[93:78]),
        .bank (bank)
      );

      // Give lanes two entries for full rate and fill ports one register, because
      // a fill port carries one word of a map line and runs far below one a cycle.
      if (s < LANES) begin : gen_queue
        reg                   out_valid;
        reg                   spare_valid;
        reg                   in_ready;
        reg                   spare_free;
        reg [QUEUE_WIDTH-1:0] out_entry;
        reg [QUEUE_WIDTH-1:0] spare_entry;

        wire take       = source_valid[s] && in_ready;
        wire move       = !out_valid || source_pop[s];
        wire spare_next = move ? 1'b0 : (spare_valid || take);

        // Keep the head in a fixed register, because a read pointer in front
        // of the bank compare fed every arbiter and the wide multiplexers.
        always @(posedge clk) begin
          if (move)
            out_entry <= spare_valid ? spare_entry : {bank, record};
        end

        // Park a request that arrives while the head is held
        // A copy of in_ready drives this enable, so that the ready flag seen
        // by the lane carries a small load.
        always @(posedge clk) begin
          if (spare_free)
            spare_entry <= {bank, record};
        end

        always @(posedge clk) begin
          if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
            spare_free  <= 1'b0;
          end else begin
            if (move)
              out_valid <= spare_valid || take;
            spare_valid <= spare_next;
            in_ready    <= !spare_next;
            spare_free  <= !spare_next;
          end
        end

        assign head           = out_entry;
        assign empty          = !out_valid;
        assign source_full[s] = !in_ready;

        // Offer the parked request to the arbiters in the cycle the head
        // leaves, because it moves into the head register at the same edge.
        // Without this a lane source passes only one request in two cycles.
        assign early_valid[s] = source_pop[s] && spare_valid;
        assign early_bank[s*BANK_BITS +: BANK_BITS] = spare_entry[QUEUE_WIDTH-1:REQUEST_WIDTH];
      end else begin : gen_hold
        reg                   held_valid;
        reg                   held_empty;
        reg [QUEUE_WIDTH-1:0] held;

        // Keep a second copy of the valid flag for the data enable, so that
        // the arbiters see a flag with a small load.
        always @(posedge clk) begin
          if (rst) begin
            held_valid <= 1'b0;
            held_empty <= 1'b1;
          end else if (held_valid) begin
            held_valid <= !source_pop[s];
            held_empty <= source_pop[s];
          end else begin
            held_valid <= source_valid[s];
            held_empty <= !source_valid[s];
          end
        end

        always @(posedge clk) begin
          if (held_empty)
            held <= {bank, record};
        end

        assign head           = held;
        assign empty          = !held_valid;
        assign source_full[s] = held_valid;
        assign early_valid[s] = 1'b0;
        assign early_bank[s*BANK_BITS +: BANK_BITS] = {BANK_BITS{1'b0}};
      end

      assign head_valid[s] = !empty;
      assign head_data[s*REQUEST_WIDTH +: REQUEST_WIDTH] = head[REQUEST_WIDTH-1:0];
      assign head_bank[s*BANK_BITS +: BANK_BITS] = head[QUEUE_WIDTH-1:REQUEST_WIDTH];
    end
  endgenerate

  // Pop every source whose record moved into a bank register
  integer bank_scan;
  integer lane_scan;
  reg [SOURCES-1:0] claimed;

  always @(*) begin
    source_pop = {SOURCES{1'b0}};
    claimed    = {SOURCES{1'b0}};
    for (bank_scan = 0; bank_scan < BANKS; bank_scan = bank_scan + 1) begin
      source_pop = source_pop | granted[bank_scan*SOURCES +: SOURCES];
      claimed    = claimed | bank_claim[bank_scan*SOURCES +: SOURCES];
    end
  end

  // Arbitrate each bank round-robin among the sources
  // The grant is registered before the record is multiplexed, because a
  // grant that drives the wide multiplexer directly misses the clock. A
  // granted source stays claimed, and unpopped, until its record moves.
  wire [BANKS-1:0]                     bank_active;
  wire [BANKS-1:0]                     bank_load;
  wire [BANKS-1:0]                     bank_chosen;
  wire [BANKS*SOURCES-1:0]             bank_select;
  wire [BANKS*SOURCES-1:0]             bank_claim;
  wire [(BANKS/2)*REQUEST_WIDTH-1:0]   pair_data;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_bank
      wire [SOURCES-1:0]       request;
      wire [SOURCES-1:0]       grant;
      reg                      stage_valid;
      reg  [SOURCES-1:0]       stage_select;
      reg  [REQUEST_WIDTH-1:0] record;
      wire                     load = !bank_req_valid[b] || bank_req_ready[b];
      wire                     stage_free = !stage_valid || bank_chosen[b];
      wire                     arbitrate = stage_free && (|request);

      for (s = 0; s < SOURCES; s = s + 1) begin : gen_request
        assign request[s] = (head_valid[s] && !claimed[s] && (head_bank[s*BANK_BITS +: BANK_BITS] == b)) ||
                            (early_valid[s] && (early_bank[s*BANK_BITS +: BANK_BITS] == b));
      end

      // Pick round-robin after the last grant, with log-depth scans
      reg  [SOURCES-1:0] above_last;
      wire [SOURCES-1:0] masked        = request & above_last;
      wire [SOURCES-1:0] masked_seen   = prefix_or(masked);
      wire [SOURCES-1:0] request_seen  = prefix_or(request);
      wire [SOURCES-1:0] masked_lowest = masked & ~(masked_seen << 1);
      wire [SOURCES-1:0] request_lowest = request & ~(request_seen << 1);

      assign grant = masked_seen[SOURCES-1] ? masked_lowest : request_lowest;

      always @(posedge clk) begin
        if (rst)
          above_last <= {SOURCES{1'b0}};
        else if (arbitrate)
          above_last <= prefix_or(grant) & ~grant;
      end

      // Hold the grant
      always @(posedge clk) begin
        if (rst)
          stage_valid <= 1'b0;
        else if (stage_free)
          stage_valid <= |request;
      end

      always @(posedge clk) begin
        if (arbitrate)
          stage_select <= grant;
      end

      assign bank_active[b] = stage_valid;
      assign bank_load[b]   = load;
      assign bank_select[b*SOURCES +: SOURCES] = stage_select;
      assign bank_claim[b*SOURCES +: SOURCES] = stage_valid ? stage_select : {SOURCES{1'b0}};
      assign granted[b*SOURCES +: SOURCES] = bank_chosen[b] ? stage_select : {SOURCES{1'b0}};

      // Move the granted record to the bank
      always @(posedge clk) begin
        if (rst)
          bank_req_valid[b] <= 1'b0;
        else if (load)
          bank_req_valid[b] <= bank_chosen[b];
      end

      always @(posedge clk) begin
        if (bank_chosen[b])
          record <= pair_data[(b/2)*REQUEST_WIDTH +: REQUEST_WIDTH];
      end

      assign bank_req_op[b*2 +: 2]       = record[111:110];
      assign bank_req_index[b*8 +: 8]    = record[85:78];
      assign bank_req_tag[b*24 +: 24]    = record[109:86];
      assign bank_req_ppa_a[b*32 +: 32]  = record[77:46];
      assign bank_req_ppa_b[b*32 +: 32]  = record[45:14];
      assign bank_req_id[b*14 +: 14]     = record[13:0];
    end
  endgenerate

  // Share one source multiplexer between the two banks of a pair, alternating
  // when both hold a grant. A bank admits well under one request a cycle, so
  // the pair loses little, and the widest logic of the crossbar is halved.
  // The owner of the multiplexer is picked from registers alone, because the
  // bank ready inputs arrive too late to steer 112 select lines. An owner
  // that cannot load loses its turn, so a stalled bank never blocks its partner.
  genvar p;
  generate
    for (p = 0; p < BANKS / 2; p = p + 1) begin : gen_pair
      reg                      prefer_odd;
      reg  [REQUEST_WIDTH-1:0] selected;
      wire                     take_odd = bank_active[2*p+1] && (!bank_active[2*p] || prefer_odd);
      wire [SOURCES-1:0]       select = take_odd ? bank_select[(2*p+1)*SOURCES +: SOURCES] :
                                                   bank_select[(2*p)*SOURCES +: SOURCES];
      integer                  source_index;

      assign bank_chosen[2*p]   = bank_active[2*p] && !take_odd && bank_load[2*p];
      assign bank_chosen[2*p+1] = take_odd && bank_load[2*p+1];

      always @(posedge clk) begin
        if (rst)
          prefer_odd <= 1'b0;
        else if (bank_active[2*p] && bank_active[2*p+1])
          prefer_odd <= !take_odd;
      end

      always @(*) begin
        selected = {REQUEST_WIDTH{1'b0}};
        for (source_index = 0; source_index < SOURCES; source_index = source_index + 1) begin
          if (select[source_index])
            selected = selected | head_data[source_index*REQUEST_WIDTH +: REQUEST_WIDTH];
        end
      end

      assign pair_data[p*REQUEST_WIDTH +: REQUEST_WIDTH] = selected;
    end
  endgenerate

  // Offer one response a pair, alternating between its two banks
  // Each pair passes its responses through a two-entry skid register, so that
  // the lane arbiters start from registers and the bank pop starts from a
  // registered ready. This costs one cycle of response latency.
  localparam PAIRS = BANKS / 2;

  wire [PAIRS*RESPONSE_WIDTH-1:0] pair_response;
  wire [PAIRS*LANES-1:0]          pair_request;
  wire [LANES*PAIRS-1:0]          taken;
  reg  [PAIRS-1:0]                pair_taken;

  generate
    for (p = 0; p < PAIRS; p = p + 1) begin : gen_response
      wire       even_valid = bank_resp_valid[2*p];
      wire       odd_valid  = bank_resp_valid[2*p+1];
      wire [3:0] even_lane  = bank_resp_id[(2*p)*14+10 +: 4];
      wire [3:0] odd_lane   = bank_resp_id[(2*p+1)*14+10 +: 4];
      reg        prefer_odd;
      reg        in_ready;
      reg        out_valid;
      reg        spare_valid;
      reg        spare_free;
      reg  [RESPONSE_WIDTH-1:0] out_data;
      reg  [RESPONSE_WIDTH-1:0] spare_data;

      // Drop a response for a lane that does not exist, so that it cannot block the bank
      wire even_dropped = even_valid && (even_lane >= LANES);
      wire odd_dropped  = odd_valid && (odd_lane >= LANES);
      wire even_live    = even_valid && !even_dropped;
      wire odd_live     = odd_valid && !odd_dropped;
      wire offer_odd    = odd_live && (!even_live || prefer_odd);
      wire take         = (even_live || odd_live) && in_ready;
      wire move         = !out_valid || pair_taken[p];
      wire spare_next   = move ? 1'b0 : (spare_valid || take);

      wire [RESPONSE_WIDTH-1:0] offered = offer_odd ?
        {bank_resp_id[(2*p+1)*14 +: 14], bank_resp_op[(2*p+1)*2 +: 2], bank_resp_result[(2*p+1)*2 +: 2],
         bank_resp_lpa[(2*p+1)*32 +: 32], bank_resp_ppa[(2*p+1)*32 +: 32]} :
        {bank_resp_id[(2*p)*14 +: 14], bank_resp_op[(2*p)*2 +: 2], bank_resp_result[(2*p)*2 +: 2],
         bank_resp_lpa[(2*p)*32 +: 32], bank_resp_ppa[(2*p)*32 +: 32]};

      assign bank_resp_ready[2*p]   = even_dropped || (in_ready && !offer_odd);
      assign bank_resp_ready[2*p+1] = odd_dropped || (in_ready && offer_odd);

      always @(posedge clk) begin
        if (rst)
          prefer_odd <= 1'b0;
        else if (take)
          prefer_odd <= !offer_odd;
      end

      // Refill the output register, with the lane decoded for the arbiters
      wire [RESPONSE_WIDTH-1:0] next_data  = spare_valid ? spare_data : offered;
      wire                      next_valid = spare_valid || take;
      reg  [LANES-1:0]          out_request;
      integer                   lane_index;

      always @(posedge clk) begin
        if (move)
          out_data <= next_data;
      end

      always @(posedge clk) begin
        if (rst)
          out_request <= {LANES{1'b0}};
        else if (move)
          for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            out_request[lane_index] <= next_valid && (next_data[RESPONSE_WIDTH-1 -: 4] == lane_index);
      end

      // Park a response that arrives while the output is held
      always @(posedge clk) begin
        if (spare_free)
          spare_data <= offered;
      end

      always @(posedge clk) begin
        if (rst) begin
          out_valid   <= 1'b0;
          spare_valid <= 1'b0;
          in_ready    <= 1'b0;
          spare_free  <= 1'b0;
        end else begin
          if (move)
            out_valid <= next_valid;
          spare_valid <= spare_next;
          in_ready    <= !spare_next;
          spare_free  <= !spare_next;
        end
      end

      assign pair_request[p*LANES +: LANES] = out_request;
      assign pair_response[p*RESPONSE_WIDTH +: RESPONSE_WIDTH] = out_data;
    end
  endgenerate

  always @(*) begin
    pair_taken = {PAIRS{1'b0}};
    for (lane_scan = 0; lane_scan < LANES; lane_scan = lane_scan + 1) begin
      pair_taken = pair_taken | taken[lane_scan*PAIRS +: PAIRS];
    end
  end

  // Deliver one response a cycle to each lane, round-robin over the pairs
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      wire [PAIRS-1:0]          request;
      wire [PAIRS-1:0]          grant;
      reg  [RESPONSE_WIDTH-1:0] selected;
      reg  [RESPONSE_WIDTH-1:0] record;
      integer                   pair_index;

      for (p = 0; p < PAIRS; p = p + 1) begin : gen_request
        assign request[p] = pair_request[p*LANES + l];
      end

      ginan_round_robin #(
        .N (PAIRS)
      ) u_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (request),
        .advance (1'b1),
        .grant   (grant)
      );

      assign taken[l*PAIRS +: PAIRS] = grant;

      always @(*) begin
        selected = {RESPONSE_WIDTH{1'b0}};
        for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1) begin
          if (grant[pair_index])
            selected = selected | pair_response[pair_index*RESPONSE_WIDTH +: RESPONSE_WIDTH];
        end
      end

      always @(posedge clk) begin
        if (rst)
          lane_resp_valid[l] <= 1'b0;
        else
          lane_resp_valid[l] <= |request;
      end

      always @(posedge clk) begin
        record <= selected;
      end

      assign lane_resp_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH] = record;
    end
  endgenerate

endmodule
