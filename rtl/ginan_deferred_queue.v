// Deferred-page queue

module ginan_deferred_queue #(
  parameter LANES = 8
) (
  input  wire              clk,
  input  wire              rst,

  input  wire [LANES-1:0]   dq_valid,
  output reg  [LANES-1:0]   dq_ready,
  input  wire [LANES*2-1:0]  dq_kind,
  input  wire [LANES*32-1:0] dq_lpa,
  input  wire [LANES*32-1:0] dq_ppa,

  input  wire              victim_done,
  input  wire [9:0]        victim_superblock,

  input  wire              pop,
  output wire [4:0]        count,
  output wire              empty,
  output wire              full,
  output wire [1:0]        head_kind,
  output wire [31:0]       head_lpa,
  output wire [31:0]       head_ppa
);

  localparam DEPTH = 16;
  localparam ENTRY = 66;

  wire [LANES-1:0] grant;
  wire [9:0]       victim_head;
  wire             victim_empty;
  reg  [ENTRY-1:0] lane_entry;
  reg  [ENTRY-1:0] staged_entry;
  reg              staged;
  integer          lane;

  // Count the entries in the queue, in the stage and about to be staged
  wire offered       = |dq_ready;
  wire lane_taken    = |(dq_valid & dq_ready);
  wire [5:0] held    = {1'b0, count} + {5'd0, staged};
  wire victim_taken  = !victim_empty && !offered && (held < DEPTH);
  wire [5:0] claimed = held + {5'd0, victim_taken};
  wire offer         = !offered && (claimed < DEPTH) && |dq_valid;

  // Hold victim completions
  // The completion pulse has no ready, so up to two wait here for a free entry.
  ginan_fifo #(
    .WIDTH (10),
    .DEPTH (2)
  ) u_victim_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (victim_done),
    .push_data (victim_superblock),
    .pop       (victim_taken),
    .pop_data  (victim_head),
    .empty     (victim_empty),
    .full      (),
    .count     ()
  );

  // Pick the next lane
  ginan_round_robin #(
    .N (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (dq_valid),
    .advance (offer),
    .grant   (grant)
  );

  // Offer one lane a slot
  // The ready is a register, so a lane is offered a slot the cycle after it
  // wins and never in two cycles running. The room check ignores pops, which
  // only delays an offer.
  always @(posedge clk) begin
    if (rst)
      dq_ready <= {LANES{1'b0}};
    else if (offer)
      dq_ready <= grant;
    else
      dq_ready <= {LANES{1'b0}};
  end

  // Select the offered lane
  always @(*) begin
    lane_entry = {ENTRY{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1)
      if (dq_ready[lane])
        lane_entry = {dq_kind[lane*2 +: 2], dq_lpa[lane*32 +: 32], dq_ppa[lane*32 +: 32]};
  end

  // Stage the taken entry
  // The stage keeps the lane ports off the queue write enables. Room for the
  // staged entry was claimed when it was taken.
  always @(posedge clk) begin
    staged_entry <= offered ? lane_entry : {2'd2, 22'd0, victim_head, 32'd0};
  end

  always @(posedge clk) begin
    if (rst)
      staged <= 1'b0;
    else
      staged <= lane_taken || victim_taken;
  end

  ginan_fifo #(
    .WIDTH (ENTRY),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (staged),
    .push_data (staged_entry),
    .pop       (pop),
    .pop_data  ({head_kind, head_lpa, head_ppa}),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

endmodule
