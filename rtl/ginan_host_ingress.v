// Host update ingress

module ginan_host_ingress #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               init_done,

  input  wire               hup_valid,
  output reg                hup_ready,
  input  wire [63:0]        hup_data,

  input  wire [2*LANES-1:0] host_slot_ok,
  output reg  [2*LANES-1:0] host_valid,
  output wire [7:0]         host_index,
  output wire [23:0]        host_tag,
  output wire [31:0]        host_ppa
);

  localparam BANKS     = 2 * LANES;
  localparam BANK_BITS = $clog2(BANKS);

  reg               ingress_valid;
  reg  [31:0]       ingress_lpa;
  reg  [31:0]       ingress_ppa;
  reg               select_valid;
  reg  [BANKS-1:0]  select_bank;
  reg  [31:0]       select_lpa;
  reg  [31:0]       select_ppa;
  reg  [31:0]       route_lpa;
  reg  [31:0]       route_ppa;

  // Accept only when every bank can take a burst of host updates
  always @(posedge clk) begin
    if (rst)
      hup_ready <= 1'b0;
    else
      hup_ready <= init_done && (&host_slot_ok);
  end

  // Ingress register
  always @(posedge clk) begin
    if (rst)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= hup_valid && hup_ready;
  end

  always @(posedge clk) begin
    ingress_lpa <= hup_data[63:32];
    ingress_ppa <= hup_data[31:0];
  end

  // Select the bank
  wire [BANK_BITS-1:0] bank;

  ginan_crossbar_hash #(
    .BANKS (BANKS)
  ) u_hash (
    .lpa  (ingress_lpa[15:0]),
    .bank (bank)
  );

  always @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= ingress_valid;
  end

  always @(posedge clk) begin
    select_bank <= {{(BANKS-1){1'b0}}, 1'b1} << bank;
    select_lpa  <= ingress_lpa;
    select_ppa  <= ingress_ppa;
  end

  // Route to the slices
  // The pin register of each slice is the second route step, so the update
  // still reaches stage A four cycles after its handshake.
  always @(posedge clk) begin
    if (rst)
      host_valid <= {BANKS{1'b0}};
    else
      host_valid <= select_valid ? select_bank : {BANKS{1'b0}};
  end

  always @(posedge clk) begin
    route_lpa <= select_lpa;
    route_ppa <= select_ppa;
  end

  assign host_index = route_lpa[7:0];
  assign host_tag   = route_lpa[31:8];
  assign host_ppa   = route_ppa;

endmodule
