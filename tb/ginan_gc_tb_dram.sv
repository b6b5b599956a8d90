// DRAM read slave for the testbench
module ginan_gc_tb_dram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);
  import ginan_gc_model::*;

  typedef struct {
    bit [3:0] id;
    bit [255:0] data;
    bit last;
    bit [1:0] resp;
    longint unsigned due;
    bit [28:0] line;
    bit held;
  } beat_t;

  localparam int MAP_ID_FIRST = 10;
  localparam int MAP_ID_LAST = 13;

  // Settings driven by the test
  int latency_min;
  int latency_max;
  int gap_percent;
  int arready_percent;
  int error_beats;
  bit [28:0] hold_line[$];

  // Statistics
  longint unsigned first_request_cycle;
  longint unsigned last_request_cycle;
  int requests;
  int lane_outstanding[16];
  int map_outstanding[16];

  beat_t pending[16][$];
  bit [3:0] pick;
  int choices[$];
  bit ar_waiting;
  bit [3:0] ar_held_id;
  bit [39:0] ar_held_addr;
  bit [7:0] ar_held_len;

  initial begin
    latency_min = 20;
    latency_max = 100;
    gap_percent = 0;
    arready_percent = 100;
    error_beats = 0;
    first_request_cycle = 0;
    last_request_cycle = 0;
    requests = 0;
    ar_waiting = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    foreach (lane_outstanding[i]) begin
      lane_outstanding[i] = 0;
      map_outstanding[i] = 0;
    end
  end

  function automatic int waiting_beats();
    int count;
    count = 0;
    foreach (pending[i]) begin
      count += pending[i].size();
    end
    return count;
  endfunction

  function automatic string waiting_by_id();
    string text;
    text = "";
    foreach (pending[i]) begin
      if (pending[i].size() > 0) begin
        text = {text, $sformatf(" %0h:%0d", i, pending[i].size())};
      end
    end
    return text;
  endfunction

  // Map-line beat that waits at the head of its ID for the test to release it
  function automatic bit line_waiting(bit [28:0] line);
    for (int id = MAP_ID_FIRST; id <= MAP_ID_LAST; id++) begin
      if (pending[id].size() > 0 && pending[id][0].held && pending[id][0].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void release_line(bit [28:0] line);
    for (int id = MAP_ID_FIRST; id <= MAP_ID_LAST; id++) begin
      for (int i = 0; i < pending[id].size(); i++) begin
        if (pending[id][i].held && pending[id][i].line == line) begin
          pending[id][i].held = 0;
          pending[id][i].due = cycle;
        end
      end
    end
  endfunction

  function automatic bit take_hold(bit [28:0] line);
    foreach (hold_line[i]) begin
      if (hold_line[i] == line) begin
        hold_line.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Check one read request and queue its beats
  task automatic accept_request(bit [3:0] id, bit [39:0] address, bit [7:0] length);
    int beats;
    longint unsigned due;
    bit [255:0] data;
    bit [39:0] offset;
    bit [39:0] last_byte;
    bit [9:0] superblock;
    bit [21:0] block;
    bit error_beat;
    bit held;
    beats = int'(length) + 1;
    held = 0;
    if (requests == 0) begin
      first_request_cycle = cycle;
    end
    requests++;
    last_request_cycle = cycle;
    due = cycle + longint'(latency_min) + longint'($urandom_range(latency_max - latency_min));
    if (address[4:0] != 0) begin
      bench_error($sformatf("AXI read address %010h is not 32-byte aligned", address));
    end
    last_byte = address + 40'(32 * beats - 1);
    if (last_byte[39:12] != address[39:12]) begin
      bench_error($sformatf("AXI read ID %0d from %010h to %010h crosses a 4 KB boundary", id, address, last_byte));
    end
    for (int k = 0; k < beats; k++) begin
      data = '0;
      error_beat = 0;
      case (id)
        4'hF: begin
          offset = address - blocklist_base;
          superblock = offset[17:8];
          if (k == 0 && (length != 8'd7 || offset[39:18] != 0 || offset[7:0] != 0)) begin
            bench_error($sformatf("block-list read at %010h length %0d", address, length));
          end
          if (k == 0) begin
            if (victims_read < expected_order.size() && expected_order[victims_read] != superblock) begin
              bench_error($sformatf("victim %0d is superblock %0d, expected %0d by rank", victims_read,
                                    superblock, expected_order[victims_read]));
            end
            victims_read++;
            victims_started.push_back(superblock);
            $display("dram: block list of superblock %0d requested at cycle %0d", superblock, cycle);
          end
          data = blocklist_beat(superblock, k);
        end
        4'hE: begin
          offset = address - bitmap_base;
          block = offset[28:7];
          if (k == 0 && (length != 8'd3 || offset[39:29] != 0 || offset[6:0] != 0 ||
                         !is_victim_block(block) || !victim_in_epoch(block[15:6]))) begin
            bench_error($sformatf("bitmap read at %010h length %0d", address, length));
          end
          data = window_bits(block, 2'(k));
          if (error_beats > 0) begin
            error_beat = 1;
            error_beats--;
          end
        end
        4'hA, 4'hB, 4'hC, 4'hD: begin
          offset = address - maptable_base;
          if (length != 0 || offset[39:34] != 0) begin
            bench_error($sformatf("map-line read at %010h length %0d", address, length));
          end
          if (map_outstanding[id] >= 16) begin
            bench_error($sformatf("map-line ID %0d has a 17th line in flight", id));
          end
          map_outstanding[id]++;
          data = maptable_beat(offset[33:5]);
          held = take_hold(offset[33:5]);
          line_reads[offset[33:5]] = line_reads.exists(offset[33:5]) ? line_reads[offset[33:5]] + 1 : 1;
        end
        default: begin
          offset = address - revmap_base;
          block = offset[33:12];
          if (int'(id) >= lane_count) begin
            bench_error($sformatf("AXI read with unknown ID %0h", id));
          end else if (length != 0 || offset[39:34] != 0 || lane_of_block(block) != int'(id) ||
                       !is_victim_block(block) || !victim_in_epoch(block[15:6])) begin
            bench_error($sformatf("reverse-map read at %010h ID %0d length %0d", address, id, length));
          end
          if (lane_outstanding[id] >= 16) begin
            bench_error($sformatf("lane %0d has a 17th reverse-map beat in flight", id));
          end
          lane_outstanding[id]++;
          data = revmap_beat(block, int'(offset[11:5]));
        end
      endcase
      pending[id].push_back('{id: id, data: data, last: k == beats - 1, resp: error_beat ? 2'b10 : 2'b00,
                              due: due + longint'(k), line: offset[33:5], held: held});
    end
  endtask

  // The R payload means nothing while axi_rvalid is low (AMBA AXI protocol
  // specification, A3.2.1), so it changes every idle cycle, in reset too. Each
  // reset holds a beat of the bitmap or block-list ID in turn, the IDs whose
  // beats the engine counts, so that a beat taken from the idle payload around
  // a reset shows in the next tables that the engine reads.
  // in_reset covers the cycles that the engine's reset synchronizer adds.
  int resets_seen = 0;
  int settle = 0;
  wire in_reset = (settle != 0);

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 8;
    end else if (settle != 0) begin
      settle <= settle - 1;
      if (settle == 1) begin
        resets_seen <= resets_seen + 1;
      end
    end
  end

  task automatic idle_payload();
    axi_rdata <= {8{$urandom()}};
    axi_rresp <= 2'($urandom());
    if (!rst_n || in_reset) begin
      axi_rid <= (resets_seen % 2 == 0) ? 4'd14 : 4'd15;
      axi_rlast <= 0;
    end else begin
      axi_rid <= 4'($urandom());
      axi_rlast <= 1'($urandom());
    end
  endtask

  // Both channels in one process, beats before requests, so that a beat and a request of one lane
  // in the same cycle count as one in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 0;
      axi_rvalid <= 0;
      idle_payload();
      ar_waiting <= 0;
      foreach (pending[i]) begin
        pending[i].delete();
      end
      foreach (lane_outstanding[i]) begin
        lane_outstanding[i] = 0;
        map_outstanding[i] = 0;
      end
    end else begin
      if (axi_rvalid && axi_rready) begin
        if (int'(axi_rid) < lane_count) begin
          lane_outstanding[axi_rid]--;
        end else if (int'(axi_rid) >= MAP_ID_FIRST && int'(axi_rid) <= MAP_ID_LAST) begin
          map_outstanding[axi_rid]--;
        end
        void'(pending[axi_rid].pop_front());
      end

      // Address channel
      if (ar_waiting) begin
        if (!axi_arvalid || axi_arid != ar_held_id || axi_araddr != ar_held_addr || axi_arlen != ar_held_len) begin
          bench_error("axi_arvalid or the request changed before axi_arready");
        end
      end
      if (axi_arvalid && axi_arready) begin
        accept_request(axi_arid, axi_araddr, axi_arlen);
      end
      ar_waiting <= axi_arvalid && !axi_arready;
      ar_held_id <= axi_arid;
      ar_held_addr <= axi_araddr;
      ar_held_len <= axi_arlen;
      axi_arready <= ($urandom_range(99) < arready_percent);

      // Read data channel, interleaving IDs
      if (!axi_rvalid || axi_rready) begin
        choices = {};
        for (int i = 0; i < 16; i++) begin
          if (pending[i].size() > 0 && pending[i][0].due <= cycle && !pending[i][0].held) begin
            choices.push_back(i);
          end
        end
        if (choices.size() > 0 && $urandom_range(99) >= gap_percent) begin
          pick = 4'(choices[$urandom_range(choices.size() - 1)]);
          axi_rvalid <= 1;
          axi_rid <= pick;
          axi_rdata <= pending[pick][0].data;
          axi_rresp <= pending[pick][0].resp;
          axi_rlast <= pending[pick][0].last;
        end else begin
          axi_rvalid <= 0;
          idle_payload();
        end
      end
    end
  end

endmodule
