// Crossbar stop

module ginan_crossbar_stop #(
  parameter STOP       = 0,
  parameter STOPS      = 5,
  parameter STOP_BITS  = 3,
  parameter ID_BITS    = 4,
  parameter WIDTH      = 112,
  parameter TRUNKS     = 2,
  parameter SOURCES    = 2,
  parameter SINKS      = 4,
  parameter SINK_IDS   = 16'h0000,
  parameter SINK_READY = 1,
  parameter WEST_SOURCES = 0,
  parameter EAST_SOURCES = 0
) (
  input  wire                           clk,
  input  wire                           rst,

  input  wire [SOURCES-1:0]             source_valid,
  input  wire [SOURCES*WIDTH-1:0]       source_data,
  input  wire [SOURCES*ID_BITS-1:0]     source_id,
  input  wire [SOURCES*STOP_BITS-1:0]   source_stop,
  output wire [SOURCES-1:0]             source_pop,

  input  wire [TRUNKS-1:0]              east_in_valid,
  output wire [TRUNKS-1:0]              east_in_ready,
  input  wire [TRUNKS*(STOP_BITS+ID_BITS+WIDTH)-1:0] east_in_flit,
  input  wire [TRUNKS-1:0]              west_in_valid,
  output wire [TRUNKS-1:0]              west_in_ready,
  input  wire [TRUNKS*(STOP_BITS+ID_BITS+WIDTH)-1:0] west_in_flit,

  output wire [TRUNKS-1:0]              east_out_valid,
  input  wire [TRUNKS-1:0]              east_out_ready,
  output wire [TRUNKS*(STOP_BITS+ID_BITS+WIDTH)-1:0] east_out_flit,
  output wire [TRUNKS-1:0]              west_out_valid,
  input  wire [TRUNKS-1:0]              west_out_ready,
  output wire [TRUNKS*(STOP_BITS+ID_BITS+WIDTH)-1:0] west_out_flit,

  output wire [(SINKS > 0 ? SINKS : 1)-1:0]       sink_valid,
  input  wire [(SINKS > 0 ? SINKS : 1)-1:0]       sink_ready,
  output wire [(SINKS > 0 ? SINKS : 1)*WIDTH-1:0] sink_data
);

  localparam FLIT_WIDTH = STOP_BITS + ID_BITS + WIDTH;
  localparam HAS_WEST   = (STOP > 0) ? 1 : 0;
  localparam HAS_EAST   = (STOP < STOPS - 1) ? 1 : 0;

  // Candidates: sources, then flits heading east, then flits heading west
  localparam EASTWARD   = SOURCES;
  localparam WESTWARD   = SOURCES + TRUNKS;
  localparam CANDIDATES = SOURCES + 2 * TRUNKS;

  // Outputs: sinks, then east trunks, then west trunks
  localparam EAST_OUT   = SINKS;
  localparam WEST_OUT   = SINKS + TRUNKS;
  localparam OUTPUTS    = SINKS + 2 * TRUNKS;

  // Weigh an arriving trunk by the sources behind it, so that every source
  // gets an equal share of a busy output rather than every input.
  localparam WEIGHT_BITS = 5;

  function [CANDIDATES*WEIGHT_BITS-1:0] weights;
    input integer unused;
    integer candidate;
    integer weight;
    begin
      weights = {CANDIDATES*WEIGHT_BITS{1'b0}};
      for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
        if (candidate < EASTWARD)
          weight = 1;
        else if (candidate < WESTWARD)
          weight = WEST_SOURCES;
        else
          weight = EAST_SOURCES;
        weights[candidate*WEIGHT_BITS +: WEIGHT_BITS] = weight[WEIGHT_BITS-1:0];
      end
    end
  endfunction

  wire [CANDIDATES-1:0]            candidate_valid;
  wire [CANDIDATES*FLIT_WIDTH-1:0] candidate_flit;
  wire [CANDIDATES-1:0]            candidate_pop;
  wire [OUTPUTS*CANDIDATES-1:0]    request;
  wire [OUTPUTS*CANDIDATES-1:0]    grant;
  wire [OUTPUTS-1:0]               output_ready;
  wire [OUTPUTS*FLIT_WIDTH-1:0]    output_flit;

  genvar index;
  genvar trunk;
  genvar port;

  // Local sources
  generate
    for (index = 0; index < SOURCES; index = index + 1) begin : gen_source
      assign candidate_valid[index] = source_valid[index];
      assign candidate_flit[index*FLIT_WIDTH +: FLIT_WIDTH] =
        {source_stop[index*STOP_BITS +: STOP_BITS], source_id[index*ID_BITS +: ID_BITS],
         source_data[index*WIDTH +: WIDTH]};
      assign source_pop[index] = candidate_pop[index];
    end
  endgenerate

  // Land each arriving trunk in a skid buffer
  // The registered ready of the skid buffer is what the neighbour sees, so a
  // hop is a flop-to-flop path that holds only the neighbour's arbiter.
  generate
    for (trunk = 0; trunk < TRUNKS; trunk = trunk + 1) begin : gen_arrival
      if (HAS_WEST) begin : gen_from_west
        wire                  head_valid;
        wire [FLIT_WIDTH-1:0] head_flit;

        ginan_skid_buffer #(
          .WIDTH (FLIT_WIDTH)
        ) u_skid (
          .clk       (clk),
          .rst       (rst),
          .in_valid  (east_in_valid[trunk]),
          .in_ready  (east_in_ready[trunk]),
          .in_data   (east_in_flit[trunk*FLIT_WIDTH +: FLIT_WIDTH]),
          .out_valid (head_valid),
          .out_ready (candidate_pop[EASTWARD + trunk]),
          .out_data  (head_flit)
        );

        assign candidate_valid[EASTWARD + trunk] = head_valid;
        assign candidate_flit[(EASTWARD + trunk)*FLIT_WIDTH +: FLIT_WIDTH] = head_flit;
      end else begin : gen_no_west
        assign east_in_ready[trunk] = 1'b0;
        assign candidate_valid[EASTWARD + trunk] = 1'b0;
        assign candidate_flit[(EASTWARD + trunk)*FLIT_WIDTH +: FLIT_WIDTH] = {FLIT_WIDTH{1'b0}};
      end

      if (HAS_EAST) begin : gen_from_east
        wire                  head_valid;
        wire [FLIT_WIDTH-1:0] head_flit;

        ginan_skid_buffer #(
          .WIDTH (FLIT_WIDTH)
        ) u_skid (
          .clk       (clk),
          .rst       (rst),
          .in_valid  (west_in_valid[trunk]),
          .in_ready  (west_in_ready[trunk]),
          .in_data   (west_in_flit[trunk*FLIT_WIDTH +: FLIT_WIDTH]),
          .out_valid (head_valid),
          .out_ready (candidate_pop[WESTWARD + trunk]),
          .out_data  (head_flit)
        );

        assign candidate_valid[WESTWARD + trunk] = head_valid;
        assign candidate_flit[(WESTWARD + trunk)*FLIT_WIDTH +: FLIT_WIDTH] = head_flit;
      end else begin : gen_no_east
        assign west_in_ready[trunk] = 1'b0;
        assign candidate_valid[WESTWARD + trunk] = 1'b0;
        assign candidate_flit[(WESTWARD + trunk)*FLIT_WIDTH +: FLIT_WIDTH] = {FLIT_WIDTH{1'b0}};
      end
    end
  endgenerate

  // Route each candidate to one output
  // A flit keeps its direction, and its trunk is its sink number modulo the
  // trunk count, so that all flits for one sink share one path and stay in order.
  generate
    for (index = 0; index < CANDIDATES; index = index + 1) begin : gen_route
      wire [FLIT_WIDTH-1:0] flit  = candidate_flit[index*FLIT_WIDTH +: FLIT_WIDTH];
      wire [STOP_BITS-1:0]  stop  = flit[FLIT_WIDTH-1 -: STOP_BITS];
      wire [ID_BITS-1:0]    id    = flit[WIDTH +: ID_BITS];
      wire                  here  = (stop == STOP[STOP_BITS-1:0]);
      wire                  east  = (stop > STOP[STOP_BITS-1:0]);
      wire                  west  = (stop < STOP[STOP_BITS-1:0]);
      wire                  may_east = (index < WESTWARD);
      wire                  may_west = (index < EASTWARD) || (index >= WESTWARD);

      for (port = 0; port < SINKS; port = port + 1) begin : gen_sink
        localparam [ID_BITS-1:0] SINK_ID = SINK_IDS[port*ID_BITS +: ID_BITS];
        localparam SINK_TRUNK = SINK_ID % TRUNKS;
        localparam REACHABLE  = (index < SOURCES) ||
                                ((index - SOURCES) % TRUNKS == SINK_TRUNK);

        if (REACHABLE) begin : gen_reachable
          assign request[port*CANDIDATES + index] = candidate_valid[index] && here && (id == SINK_ID);
        end else begin : gen_unreachable
          assign request[port*CANDIDATES + index] = 1'b0;
        end
      end

      for (trunk = 0; trunk < TRUNKS; trunk = trunk + 1) begin : gen_trunk
        localparam SOURCE_TRUNK = (index < SOURCES) ? trunk : (index - SOURCES) % TRUNKS;
        wire on_trunk = (TRUNKS == 1) || (id % TRUNKS == trunk);

        if (HAS_EAST && SOURCE_TRUNK == trunk && index < WESTWARD) begin : gen_east
          assign request[(EAST_OUT + trunk)*CANDIDATES + index] = candidate_valid[index] && east && on_trunk;
        end else begin : gen_no_east
          assign request[(EAST_OUT + trunk)*CANDIDATES + index] = 1'b0;
        end

        if (HAS_WEST && SOURCE_TRUNK == trunk && (index < EASTWARD || index >= WESTWARD)) begin : gen_west
          assign request[(WEST_OUT + trunk)*CANDIDATES + index] = candidate_valid[index] && west && on_trunk;
        end else begin : gen_no_west
          assign request[(WEST_OUT + trunk)*CANDIDATES + index] = 1'b0;
        end
      end

      // Collect the sinks that want this candidate
      reg [SINKS:0] taken;
      integer       sink;

      always @(*) begin
        taken = {(SINKS + 1){1'b0}};
        for (sink = 0; sink < SINKS; sink = sink + 1)
          taken[sink] = request[sink*CANDIDATES + index];
      end

      // Check that every flit has somewhere to go, from a reset held over two
      // clock edges on, because a layout that powers up at random holds
      // flits before its first reset. Nothing reads the flags, so synthesis
      // drops them.
      reg reset_before = 1'b0;
      reg reset_seen   = 1'b0;

      always @(posedge clk) begin
        reset_before <= rst;
        if (rst && reset_before)
          reset_seen <= 1'b1;
        if (!rst && reset_seen && candidate_valid[index])
          assert ((here && |taken) || (east && may_east && HAS_EAST) || (west && may_west && HAS_WEST));
      end
    end
  endgenerate

  // Arbitrate each output round-robin and move the granted flit
  generate
    for (port = 0; port < OUTPUTS; port = port + 1) begin : gen_output
      wire [CANDIDATES-1:0] port_request = request[port*CANDIDATES +: CANDIDATES];
      wire [CANDIDATES-1:0] port_grant;
      reg  [FLIT_WIDTH-1:0] selected;
      integer               choice;

      ginan_weighted_round_robin #(
        .N           (CANDIDATES),
        .WEIGHT_BITS (WEIGHT_BITS),
        .WEIGHTS     (weights(0))
      ) u_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (port_request),
        .advance (output_ready[port]),
        .grant   (port_grant)
      );

      always @(*) begin
        selected = {FLIT_WIDTH{1'b0}};
        for (choice = 0; choice < CANDIDATES; choice = choice + 1) begin
          if (port_grant[choice])
            selected = selected | candidate_flit[choice*FLIT_WIDTH +: FLIT_WIDTH];
        end
      end

      assign grant[port*CANDIDATES +: CANDIDATES] = port_grant & {CANDIDATES{output_ready[port]}};
      assign output_flit[port*FLIT_WIDTH +: FLIT_WIDTH] = selected;
    end
  endgenerate

  // Pop every candidate that moved
  generate
    for (index = 0; index < CANDIDATES; index = index + 1) begin : gen_pop
      wire [OUTPUTS-1:0] moved;

      for (port = 0; port < OUTPUTS; port = port + 1) begin : gen_port
        assign moved[port] = grant[port*CANDIDATES + index];
      end

      assign candidate_pop[index] = |moved;
    end
  endgenerate

  // Drive the trunks to the neighbours
  generate
    for (trunk = 0; trunk < TRUNKS; trunk = trunk + 1) begin : gen_departure
      assign output_ready[EAST_OUT + trunk] = east_out_ready[trunk];
      assign output_ready[WEST_OUT + trunk] = west_out_ready[trunk];
      assign east_out_valid[trunk] = |request[(EAST_OUT + trunk)*CANDIDATES +: CANDIDATES];
      assign west_out_valid[trunk] = |request[(WEST_OUT + trunk)*CANDIDATES +: CANDIDATES];
      assign east_out_flit[trunk*FLIT_WIDTH +: FLIT_WIDTH] = output_flit[(EAST_OUT + trunk)*FLIT_WIDTH +: FLIT_WIDTH];
      assign west_out_flit[trunk*FLIT_WIDTH +: FLIT_WIDTH] = output_flit[(WEST_OUT + trunk)*FLIT_WIDTH +: FLIT_WIDTH];
    end
  endgenerate

  // Register each sink's transfer
  // A sink without a ready flag takes a transfer in every cycle.
  generate
    for (port = 0; port < SINKS; port = port + 1) begin : gen_sink_register
      wire             load = (SINK_READY == 0) || !sink_valid[port] || sink_ready[port];
      wire             any  = |request[port*CANDIDATES +: CANDIDATES];
      reg              valid;
      reg  [WIDTH-1:0] data;

      assign output_ready[port] = load;

      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else if (load)
          valid <= any;
      end

      always @(posedge clk) begin
        if (load)
          data <= output_flit[port*FLIT_WIDTH +: WIDTH];
      end

      assign sink_valid[port] = valid;
      assign sink_data[port*WIDTH +: WIDTH] = data;
    end

    if (SINKS == 0) begin : gen_no_sink
      assign sink_valid = 1'b0;
      assign sink_data  = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
