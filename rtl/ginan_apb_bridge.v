// APB bridge

module ginan_apb_bridge (
  input  wire        pclk,
  input  wire        prst,

  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  // A transfer is taken from its setup phase, so the enable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  output reg         request,
  output reg  [11:0] request_address,
  output reg         request_write,
  output reg  [31:0] request_data,
  output reg         bridge_reset,

  input  wire        acknowledge,
  input  wire [31:0] response_data,
  input  wire        response_error,
  input  wire        core_reset,
  input  wire        bridge_reset_seen
);

  localparam IDLE    = 2'd0;
  localparam WAIT    = 2'd1;
  localparam RESPOND = 2'd2;

  wire acknowledge_sync;
  wire core_reset_sync;
  wire bridge_reset_seen_sync;

  reg [1:0] state;
  reg       core_reset_during;
  reg       request_cleared;

  // Synchronize the core side
  ginan_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ginan_sync2 u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  ginan_sync2 u_bridge_reset_seen_sync (
    .clk (pclk),
    .d   (bridge_reset_seen),
    .q   (bridge_reset_seen_sync)
  );

  wire outstanding = (request != acknowledge_sync);
  wire handshake_idle = !bridge_reset && !bridge_reset_seen_sync && !outstanding;

  // Bridge reset flag
  // The flag stays up until the core has echoed it and the request toggle has
  // been cleared, however short presetn was. It falls at least one pclk after
  // that clear, so the core sees the clear while it still copies the request.
  always @(posedge pclk) begin
    if (prst) begin
      bridge_reset    <= 1'b1;
      request_cleared <= 1'b0;
    end else if (bridge_reset_seen_sync && request_cleared) begin
      bridge_reset <= 1'b0;
    end
    if (bridge_reset && bridge_reset_seen_sync)
      request_cleared <= 1'b1;
  end

  // Request toggle and APB responses
  always @(posedge pclk) begin
    if (prst) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && core_reset_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (apb_psel && handshake_idle) begin
            request_address   <= apb_paddr;
            request_write     <= apb_pwrite;
            request_data      <= apb_pwdata;
            request           <= ~request;
            core_reset_during <= 1'b0;
            state             <= WAIT;
          end
        end

        WAIT: begin
          if (core_reset_sync)
            core_reset_during <= 1'b1;
          if (!outstanding) begin
            apb_prdata  <= response_data;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error || core_reset_during || core_reset_sync;
            state       <= RESPOND;
          end
        end

        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end

    // Hold the request toggle until the core echoes the flag, then clear it.
    // The core copies it into seen and acknowledge without executing, and a
    // constant cannot circulate between the two sides as a reload from the
    // acknowledge could. Both toggles are also known after power-up.
    if (bridge_reset && bridge_reset_seen_sync)
      request <= 1'b0;
  end

endmodule
