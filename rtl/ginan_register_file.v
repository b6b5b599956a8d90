// Register file

module ginan_register_file #(
  parameter LANES = 8,
  parameter BANKS = 2 * LANES
) (
  input  wire               clk,
  input  wire               rst,

  input  wire               apb_request,
  input  wire [11:0]        apb_address,
  input  wire               apb_write,
  input  wire [31:0]        apb_write_data,
  input  wire               bridge_reset,
  output reg                apb_acknowledge,
  output reg  [31:0]        apb_read_data,
  output reg                apb_error,
  output wire               bridge_reset_seen,

  input  wire               init_done,
  output reg                run,
  output reg  [39:0]        blocklist_base,
  output reg  [39:0]        bitmap_base,
  output reg  [39:0]        revmap_base,
  output reg  [39:0]        maptable_base,

  output reg                ins_valid,
  input  wire               ins_ready,
  output reg  [63:0]        ins_entry,
  input  wire               ins_full,
  input  wire [10:0]        heap_count,
  input  wire               heap_empty,
  input  wire               heap_full,

  input  wire               victim_busy,
  input  wire               victim_done,
  input  wire               axi_error,
  input  wire [7:0]         credits,

  input  wire [LANES*5-1:0] retire_count,
  input  wire [LANES-1:0]   swap_event,
  input  wire [LANES-1:0]   cancel_event,
  input  wire [LANES-1:0]   defer_event,
  input  wire [BANKS-1:0]   corrected_event,
  input  wire [BANKS-1:0]   uncorrectable_event,

  input  wire [BANKS-1:0]   inject_done,
  output reg                inject_arm,
  output reg  [4:0]         inject_bank,
  output reg  [7:0]         inject_index,
  output reg  [63:0]        inject_mask,

  input  wire [4:0]         defq_count,
  input  wire               defq_empty,
  input  wire [1:0]         defq_kind,
  input  wire [31:0]        defq_lpa,
  input  wire [31:0]        defq_ppa,
  output wire               defq_pop
);

  // Register codes
  localparam R_ID            = 5'd0;
  localparam R_CTRL          = 5'd1;
  localparam R_STATUS        = 5'd2;
  localparam R_HEAP_LO       = 5'd3;
  localparam R_HEAP_HI       = 5'd4;
  localparam R_HEAP_COUNT    = 5'd5;
  localparam R_BLOCKLIST_LO  = 5'd6;
  localparam R_BLOCKLIST_HI  = 5'd7;
  localparam R_BITMAP_LO     = 5'd8;
  localparam R_BITMAP_HI     = 5'd9;
  localparam R_REVMAP_LO     = 5'd10;
  localparam R_REVMAP_HI     = 5'd11;
  localparam R_MAPTABLE_LO   = 5'd12;
  localparam R_MAPTABLE_HI   = 5'd13;
  localparam R_CREDITS       = 5'd14;
  localparam R_RETIRED       = 5'd15;
  localparam R_SWAPPED       = 5'd16;
  localparam R_CANCELLED     = 5'd17;
  localparam R_DEFERRED      = 5'd18;
  localparam R_CORRECTED     = 5'd19;
  localparam R_UNCORRECTABLE = 5'd20;
  localparam R_VICTIMS_DONE  = 5'd21;
  localparam R_DEFQ_STATUS   = 5'd22;
  localparam R_DEFQ_LPA      = 5'd23;
  localparam R_DEFQ_PPA      = 5'd24;
  localparam R_INJECT_ADDR   = 5'd25;
  localparam R_INJECT_CTRL   = 5'd26;
  localparam R_NONE          = 5'd31;

  // Access steps
  localparam STEP_IDLE    = 3'd0;
  localparam STEP_DECODE  = 3'd1;
  localparam STEP_EXECUTE = 3'd2;
  localparam STEP_INSERT  = 3'd3;
  localparam STEP_REFUSAL = 3'd4;

  // Event counters, in the order of the flat event bus
  localparam COUNTERS = 7;
  localparam C_RETIRED       = 0;
  localparam C_SWAPPED       = 1;
  localparam C_CANCELLED     = 2;
  localparam C_DEFERRED      = 3;
  localparam C_CORRECTED     = 4;
  localparam C_UNCORRECTABLE = 5;
  localparam C_VICTIMS_DONE  = 6;

  localparam [7:0] LANES_FIELD = LANES[7:0];
  localparam [7:0] BANKS_FIELD = BANKS[7:0];

  function integer source_count(input integer counter);
    begin
      if (counter == C_VICTIMS_DONE)
        source_count = 1;
      else if (counter >= C_CORRECTED)
        source_count = BANKS;
      else
        source_count = LANES;
    end
  endfunction

  function integer source_width(input integer counter);
    begin
      source_width = (counter == C_RETIRED) ? 5 : 1;
    end
  endfunction

  function integer bus_offset(input integer counter);
    integer index;
    begin
      bus_offset = 0;
      for (index = 0; index < counter; index = index + 1)
        bus_offset = bus_offset + source_count(index) * source_width(index);
    end
  endfunction

  function integer bit_count(input integer value);
    begin
      bit_count = 0;
      while ((1 << bit_count) <= value)
        bit_count = bit_count + 1;
    end
  endfunction

  localparam EVENT_BUS_WIDTH = bus_offset(COUNTERS);

  wire       request_sync;
  wire       bridge_reset_sync;
  reg        seen;
  reg  [2:0] step;
  reg [11:0] access_address;
  reg        access_write;
  reg [31:0] access_data;
  reg  [4:0] register_code;
  reg        access_error;
  reg [31:0] read_value;
  reg  [4:0] decoded_code;
  reg        decoded_readable;
  reg        decoded_writable;

  reg        uncorrectable_sticky;
  reg        insert_refused_sticky;
  reg        axi_error_sticky;
  reg        axi_error_seen;
  reg  [5:0] inject_bit_a;
  reg  [5:0] inject_bit_b;
  reg        inject_flip_b;

  wire [EVENT_BUS_WIDTH-1:0] event_bus;
  wire [COUNTERS-1:0]        event_any;
  wire [COUNTERS*32-1:0]     counter_values;

  // Retime the core reset locally
  // The register file leaves and enters reset a cycle after the core, because
  // the core reset reaches this block late through its wide tree and steers
  // the handshake and every register enable here.
  reg local_reset;

  always @(posedge clk) begin
    local_reset <= rst;
  end

  // Synchronize the bridge side
  ginan_sync2 u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_sync)
  );

  ginan_sync2 u_bridge_reset_sync (
    .clk (clk),
    .d   (bridge_reset),
    .q   (bridge_reset_sync)
  );

  assign bridge_reset_seen = bridge_reset_sync;

  wire execute      = (step == STEP_EXECUTE) && !local_reset && !bridge_reset_sync;
  wire write_strobe = execute && access_write && !access_error;
  wire read_strobe  = execute && !access_write && !access_error;
  wire start_insert = write_strobe && (register_code == R_HEAP_HI) && !ins_valid;
  wire inserted     = ins_valid && ins_ready;
  wire status_write = write_strobe && (register_code == R_STATUS);

  // Decode the heap write apart from the strobes, because the handshake
  // already excludes both resets and the strobes bring the reset into the 32-bit
  // read data enable.
  wire heap_write   = access_write && !access_error && (register_code == R_HEAP_HI);

  assign defq_pop = read_strobe && (register_code == R_DEFQ_PPA) && !defq_empty;

  // Toggle handshake
  // In either reset the request is copied into seen and acknowledge without
  // being executed. A copied request answers with an error, so the bridge
  // never reports success for a transfer that did nothing.
  always @(posedge clk) begin
    if (local_reset || bridge_reset_sync) begin
      seen            <= request_sync;
      apb_acknowledge <= request_sync;
      step            <= STEP_IDLE;
      if (request_sync != apb_acknowledge) begin
        apb_read_data <= 32'd0;
        apb_error     <= 1'b1;
      end
    end else begin
      case (step)
        STEP_IDLE: begin
          if (request_sync != seen) begin
            seen           <= request_sync;
            access_address <= apb_address;
            access_write   <= apb_write;
            access_data    <= apb_write_data;
            step           <= STEP_DECODE;
          end
        end

        STEP_DECODE: begin
          step <= STEP_EXECUTE;
        end

        STEP_EXECUTE: begin
          if (heap_write) begin
            if (!ins_valid)
              step <= STEP_INSERT;
          end else begin
            apb_read_data   <= access_write ? 32'd0 : read_value;
            apb_error       <= access_error;
            apb_acknowledge <= seen;
            step            <= STEP_IDLE;
          end
        end

        STEP_INSERT: begin
          if (inserted)
            step <= STEP_REFUSAL;
        end

        // The heap reports a refusal the cycle after it takes the entry
        default: begin
          apb_read_data   <= 32'd0;
          apb_error       <= ins_full;
          apb_acknowledge <= seen;
          step            <= STEP_IDLE;
        end
      endcase
    end
  end

  // Decode the address
  always @(*) begin
    decoded_code     = R_NONE;
    decoded_readable = 1'b1;
    decoded_writable = 1'b0;
    case (access_address)
      12'h000: decoded_code = R_ID;
      12'h004: decoded_code = R_CTRL;
      12'h008: decoded_code = R_STATUS;
      12'h010: decoded_code = R_HEAP_LO;
      12'h014: decoded_code = R_HEAP_HI;
      12'h018: decoded_code = R_HEAP_COUNT;
      12'h020: decoded_code = R_BLOCKLIST_LO;
      12'h024: decoded_code = R_BLOCKLIST_HI;
      12'h028: decoded_code = R_BITMAP_LO;
      12'h02C: decoded_code = R_BITMAP_HI;
      12'h030: decoded_code = R_REVMAP_LO;
      12'h034: decoded_code = R_REVMAP_HI;
      12'h038: decoded_code = R_MAPTABLE_LO;
      12'h03C: decoded_code = R_MAPTABLE_HI;
      12'h040: decoded_code = R_CREDITS;
      12'h050: decoded_code = R_RETIRED;
      12'h054: decoded_code = R_SWAPPED;
      12'h058: decoded_code = R_CANCELLED;
      12'h05C: decoded_code = R_DEFERRED;
      12'h060: decoded_code = R_CORRECTED;
      12'h064: decoded_code = R_UNCORRECTABLE;
      12'h068: decoded_code = R_VICTIMS_DONE;
      12'h070: decoded_code = R_DEFQ_STATUS;
      12'h074: decoded_code = R_DEFQ_LPA;
      12'h078: decoded_code = R_DEFQ_PPA;
      12'h080: decoded_code = R_INJECT_ADDR;
      12'h084: decoded_code = R_INJECT_CTRL;
      default: decoded_readable = 1'b0;
    endcase
    case (decoded_code)
      R_HEAP_LO, R_HEAP_HI: begin
        decoded_readable = 1'b0;
        decoded_writable = 1'b1;
      end
      R_CTRL, R_STATUS, R_INJECT_ADDR, R_INJECT_CTRL,
      R_BLOCKLIST_LO, R_BLOCKLIST_HI, R_BITMAP_LO, R_BITMAP_HI,
      R_REVMAP_LO, R_REVMAP_HI, R_MAPTABLE_LO, R_MAPTABLE_HI:
        decoded_writable = 1'b1;
      default: ;
    endcase
  end

  // Refuse block-list and bitmap bases that are not aligned to their bursts
  // The block list is read as 256 bytes and a bitmap as 128 bytes from the
  // base, so any lower base bit set would let a burst cross a 4 KB boundary.
  wire misaligned_base = (decoded_code == R_BLOCKLIST_LO && access_data[7:0] != 8'd0) ||
                         (decoded_code == R_BITMAP_LO && access_data[6:0] != 7'd0);

  always @(posedge clk) begin
    if (step == STEP_DECODE) begin
      register_code <= decoded_code;
      access_error  <= access_write ? !decoded_writable || misaligned_base : !decoded_readable;
    end
  end

  // Select the read data
  always @(*) begin
    case (register_code)
      R_ID:            read_value = {16'h6c01, BANKS_FIELD, LANES_FIELD};
      R_CTRL:          read_value = {31'd0, run};
      R_STATUS:        read_value = {23'd0, axi_error_sticky, insert_refused_sticky, uncorrectable_sticky,
                                     1'b0, !defq_empty, heap_full, heap_empty, victim_busy, init_done};
      R_HEAP_COUNT:    read_value = {21'd0, heap_count};
      R_BLOCKLIST_LO:  read_value = blocklist_base[31:0];
      R_BLOCKLIST_HI:  read_value = {24'd0, blocklist_base[39:32]};
      R_BITMAP_LO:     read_value = bitmap_base[31:0];
      R_BITMAP_HI:     read_value = {24'd0, bitmap_base[39:32]};
      R_REVMAP_LO:     read_value = revmap_base[31:0];
      R_REVMAP_HI:     read_value = {24'd0, revmap_base[39:32]};
      R_MAPTABLE_LO:   read_value = maptable_base[31:0];
      R_MAPTABLE_HI:   read_value = {24'd0, maptable_base[39:32]};
      R_CREDITS:       read_value = {24'd0, credits};
      R_RETIRED:       read_value = counter_values[C_RETIRED*32 +: 32];
      R_SWAPPED:       read_value = counter_values[C_SWAPPED*32 +: 32];
      R_CANCELLED:     read_value = counter_values[C_CANCELLED*32 +: 32];
      R_DEFERRED:      read_value = counter_values[C_DEFERRED*32 +: 32];
      R_CORRECTED:     read_value = counter_values[C_CORRECTED*32 +: 32];
      R_UNCORRECTABLE: read_value = counter_values[C_UNCORRECTABLE*32 +: 32];
      R_VICTIMS_DONE:  read_value = counter_values[C_VICTIMS_DONE*32 +: 32];
      R_DEFQ_STATUS:   read_value = defq_empty ? 32'd0 : {22'd0, defq_kind, 3'd0, defq_count};
      R_DEFQ_LPA:      read_value = defq_empty ? 32'd0 : defq_lpa;
      R_DEFQ_PPA:      read_value = defq_empty ? 32'd0 : defq_ppa;
      R_INJECT_ADDR:   read_value = {19'd0, inject_bank, inject_index};
      R_INJECT_CTRL:   read_value = {18'd0, inject_flip_b, inject_bit_b, inject_bit_a, inject_arm};
      default:         read_value = 32'd0;
    endcase
  end

  // Control and base registers
  always @(posedge clk) begin
    if (local_reset) begin
      run            <= 1'b0;
      blocklist_base <= 40'd0;
      bitmap_base    <= 40'd0;
      revmap_base    <= 40'd0;
      maptable_base  <= 40'd0;
    end else if (write_strobe) begin
      case (register_code)
        R_CTRL:         run                   <= access_data[0];
        R_BLOCKLIST_LO: blocklist_base[31:0]  <= access_data;
        R_BLOCKLIST_HI: blocklist_base[39:32] <= access_data[7:0];
        R_BITMAP_LO:    bitmap_base[31:0]     <= access_data;
        R_BITMAP_HI:    bitmap_base[39:32]    <= access_data[7:0];
        R_REVMAP_LO:    revmap_base[31:0]     <= access_data;
        R_REVMAP_HI:    revmap_base[39:32]    <= access_data[7:0];
        R_MAPTABLE_LO:  maptable_base[31:0]   <= access_data;
        R_MAPTABLE_HI:  maptable_base[39:32]  <= access_data[7:0];
        default: ;
      endcase
    end
  end

  // Heap insert
  always @(posedge clk) begin
    if (write_strobe && register_code == R_HEAP_LO)
      ins_entry[31:0] <= access_data;
    if (start_insert)
      ins_entry[63:32] <= access_data;
  end

  always @(posedge clk) begin
    if (local_reset)
      ins_valid <= 1'b0;
    else if (start_insert)
      ins_valid <= 1'b1;
    else if (inserted)
      ins_valid <= 1'b0;
  end

  // Sticky status bits
  // A set in the same cycle as its write-one-to-clear wins, to avoid losing an event.
  always @(posedge clk) begin
    axi_error_seen <= axi_error;
  end

  always @(posedge clk) begin
    if (local_reset) begin
      uncorrectable_sticky  <= 1'b0;
      insert_refused_sticky <= 1'b0;
      axi_error_sticky      <= 1'b0;
    end else begin
      if (event_any[C_UNCORRECTABLE])
        uncorrectable_sticky <= 1'b1;
      else if (status_write && access_data[6])
        uncorrectable_sticky <= 1'b0;

      if (ins_full)
        insert_refused_sticky <= 1'b1;
      else if (status_write && access_data[7])
        insert_refused_sticky <= 1'b0;

      if (axi_error_seen)
        axi_error_sticky <= 1'b1;
      else if (status_write && access_data[8])
        axi_error_sticky <= 1'b0;
    end
  end

  // Error injection
  always @(posedge clk) begin
    if (local_reset) begin
      inject_index  <= 8'd0;
      inject_bank   <= 5'd0;
      inject_bit_a  <= 6'd0;
      inject_bit_b  <= 6'd0;
      inject_flip_b <= 1'b0;
      inject_mask   <= 64'd0;
    end else begin
      if (write_strobe && register_code == R_INJECT_ADDR) begin
        inject_index <= access_data[7:0];
        inject_bank  <= access_data[12:8];
      end
      if (write_strobe && register_code == R_INJECT_CTRL) begin
        inject_bit_a  <= access_data[6:1];
        inject_bit_b  <= access_data[12:7];
        inject_flip_b <= access_data[13];
        inject_mask   <= (64'd1 << access_data[6:1]) | ({63'd0, access_data[13]} << access_data[12:7]);
      end
    end
  end

  always @(posedge clk) begin
    if (local_reset)
      inject_arm <= 1'b0;
    else if (write_strobe && register_code == R_INJECT_CTRL)
      inject_arm <= access_data[0];
    else if (|inject_done)
      inject_arm <= 1'b0;
  end

  // Event counters
  // Each counter sums its sources in groups of four, adds the groups, then
  // accumulates, so a count lags its events by four cycles. The registered OR
  // of the sources gates the sum, which keeps the corrected-event OR over all
  // banks a register of its own for a later sticky status bit to reuse.
  assign event_bus = {victim_done, uncorrectable_event, corrected_event,
                      defer_event, cancel_event, swap_event, retire_count};

  genvar counter;
  generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
      localparam SOURCES       = source_count(counter);
      localparam WIDTH         = source_width(counter);
      localparam OFFSET        = bus_offset(counter);
      localparam GROUPS        = (SOURCES + 3) / 4;
      localparam GROUP_WIDTH   = bit_count(((SOURCES < 4) ? SOURCES : 4) * ((1 << WIDTH) - 1));
      localparam TOTAL_WIDTH   = bit_count(SOURCES * ((1 << WIDTH) - 1));

      reg [SOURCES*WIDTH-1:0]      sources;
      reg                          sources_any;
      reg [GROUPS*GROUP_WIDTH-1:0] group_sums;
      reg                          group_any;
      reg [TOTAL_WIDTH-1:0]        total;
      reg [31:0]                   count;
      reg [GROUPS*GROUP_WIDTH-1:0] group_next;
      reg [TOTAL_WIDTH-1:0]        total_next;
      reg [GROUP_WIDTH-1:0]        member_value;
      reg [TOTAL_WIDTH-1:0]        group_value;
      reg [31:0]                   increment;
      integer                      group;
      integer                      member;
      integer                      partial;

      // Add each group of four
      always @(*) begin
        group_next = {GROUPS*GROUP_WIDTH{1'b0}};
        for (group = 0; group < GROUPS; group = group + 1)
          for (member = 0; member < 4; member = member + 1)
            if (group * 4 + member < SOURCES) begin
              member_value = {GROUP_WIDTH{1'b0}};
              member_value[WIDTH-1:0] = sources[(group*4+member)*WIDTH +: WIDTH];
              group_next[group*GROUP_WIDTH +: GROUP_WIDTH] = group_next[group*GROUP_WIDTH +: GROUP_WIDTH] + member_value;
            end
      end

      // Add the groups
      always @(*) begin
        total_next = {TOTAL_WIDTH{1'b0}};
        for (partial = 0; partial < GROUPS; partial = partial + 1) begin
          group_value = {TOTAL_WIDTH{1'b0}};
          group_value[GROUP_WIDTH-1:0] = group_sums[partial*GROUP_WIDTH +: GROUP_WIDTH];
          total_next = total_next + group_value;
        end
      end

      always @(*) begin
        increment = 32'd0;
        increment[TOTAL_WIDTH-1:0] = total;
      end

      always @(posedge clk) begin
        sources    <= event_bus[OFFSET +: SOURCES*WIDTH];
        group_sums <= group_next;
      end

      always @(posedge clk) begin
        if (local_reset) begin
          sources_any <= 1'b0;
          group_any   <= 1'b0;
          total       <= {TOTAL_WIDTH{1'b0}};
          count       <= 32'd0;
        end else begin
          sources_any <= |event_bus[OFFSET +: SOURCES*WIDTH];
          group_any   <= sources_any;
          total       <= group_any ? total_next : {TOTAL_WIDTH{1'b0}};
          count       <= count + increment;
        end
      end

      assign event_any[counter]                = sources_any;
      assign counter_values[counter*32 +: 32] = count;
    end
  endgenerate

endmodule
