// Flash back-end model for the testbench
module ginan_gc_tb_backend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cpy_valid,
  input  logic [95:0] cpy_data,
  output logic        cpy_credit,
  input  logic        cpy_link_up,
  output logic        cmp_valid,
  input  logic        cmp_ready,
  output logic [39:0] cmp_data
);
  import ginan_gc_model::*;

  typedef struct {
    bit [7:0] tag;
    bit [31:0] first;
    bit [31:0] second;
    bit two;
    bit [31:0] destination;
    longint unsigned due;
  } command_t;

  // Settings driven by the test
  int pool;
  bit grant_enable;
  int grant_once;
  int round_trip_min;
  int round_trip_max;
  bit [31:0] hold_page[$];
  bit [31:0] destination_override[bit [31:0]];

  // State and statistics
  int credits_granted;
  int credits_held;
  int credits_before_link;
  int commands;
  int completions;
  int outstanding_count;
  bit outstanding[256];
  command_t scheduled[$];
  command_t held[$];
  command_t current;
  bit [25:0] next_destination;
  bit credit_pending;

  initial begin
    pool = 200;
    grant_enable = 1;
    grant_once = 0;
    round_trip_min = 20;
    round_trip_max = 200;
    credits_granted = 0;
    credits_held = 0;
    credits_before_link = 0;
    commands = 0;
    completions = 0;
    outstanding_count = 0;
    next_destination = 26'h40;
    credit_pending = 0;
    cpy_credit = 0;
    cmp_valid = 0;
    cmp_data = '0;
    foreach (outstanding[i]) begin
      outstanding[i] = 0;
    end
  end

  function automatic bit held_page(bit [31:0] ppa);
    foreach (hold_page[i]) begin
      if (hold_page[i] == ppa) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit is_held(bit [31:0] ppa);
    foreach (held[i]) begin
      if (held[i].first == ppa || (held[i].two && held[i].second == ppa)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Release the held command of one page after the given delay
  function automatic void release_page(bit [31:0] ppa, int delay);
    command_t command;
    for (int i = 0; i < held.size(); i++) begin
      if (held[i].first == ppa || (held[i].two && held[i].second == ppa)) begin
        command = held[i];
        held.delete(i);
        command.due = cycle + longint'(delay);
        scheduled.push_back(command);
        return;
      end
    end
  endfunction

  // Check one copy command and plan its completion
  task automatic take_command(bit [95:0] data);
    command_t command;
    command.tag = data[95:88];
    command.two = data[87];
    command.first = data[86:55];
    command.second = data[54:23];
    if (data[22:0] != 0) begin
      bench_error($sformatf("copy command %024h has nonzero bits [22:0]", data));
    end
    if (int'(command.tag[7:4]) >= lane_count) begin
      bench_error($sformatf("copy command tag %02h names no lane", command.tag));
    end
    if (outstanding[command.tag]) begin
      bench_error($sformatf("copy command reuses tag %02h before its completion", command.tag));
    end
    if (!command.two && command.second != 0) begin
      bench_error($sformatf("one-page copy command with second page %08h", command.second));
    end
    if (command.two && (command.first[31:10] != command.second[31:10] || command.first == command.second)) begin
      bench_error($sformatf("two-page command %08h %08h not of one block", command.first, command.second));
    end
    check_copy_source(command.first, int'(command.tag[7:4]));
    if (command.two) begin
      check_copy_source(command.second, int'(command.tag[7:4]));
    end

    // Allocate an even pair of destination pages
    if (destination_override.exists(command.first)) begin
      command.destination = destination_override[command.first];
    end else begin
      command.destination = {DEST_SALT, next_destination};
      next_destination = next_destination + 26'd2;
    end
    copy_destination[command.first] = command.destination;
    if (command.two) begin
      copy_destination[command.second] = command.destination + 32'd1;
    end
    outstanding[command.tag] = 1;
    outstanding_count++;
    commands++;
    command.due = cycle + longint'(round_trip_min) + longint'($urandom_range(round_trip_max - round_trip_min));
    if (held_page(command.first) || (command.two && held_page(command.second))) begin
      $display("backend: holding command %02h for page %08h at cycle %0d", command.tag, command.first, cycle);
      held.push_back(command);
    end else begin
      scheduled.push_back(command);
    end
  endtask

  // Credits and commands
  always @(posedge clk) begin
    if (!rst_n) begin
      cpy_credit <= 0;
      credits_held = 0;
      credits_granted = 0;
      outstanding_count = 0;
      foreach (outstanding[i]) begin
        outstanding[i] = 0;
      end
      scheduled.delete();
      held.delete();
    end else begin
      if (cpy_valid) begin
        if (credits_held < 1) begin
          bench_error("cpy_valid with no credit held");
        end
        credits_held--;
        take_command(cpy_data);
      end
      if (cpy_credit && cpy_link_up) begin
        credits_held++;
      end else if (cpy_credit) begin
        // The engine drops a credit sent before cpy_link_up, so it is no longer outstanding
        credits_before_link++;
        credits_granted--;
      end
      credit_pending = 0;
      if (cpy_link_up && grant_enable && credits_granted < pool) begin
        credit_pending = 1;
      end else if (grant_once > 0) begin
        credit_pending = 1;
        grant_once--;
      end
      if (credit_pending && credits_granted < 255) begin
        credits_granted++;
      end else begin
        credit_pending = 0;
      end
      cpy_credit <= credit_pending;
    end
  end

  // Completions, one a cycle in order of their due times
  always @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 0;
    end else begin
      if (cmp_valid && cmp_ready) begin
        completions++;
        outstanding[current.tag] = 0;
        outstanding_count--;
        credits_granted--;
        copy_completion_cycle[current.first] = cycle;
        if (current.two) begin
          copy_completion_cycle[current.second] = cycle;
        end
      end
      if (!cmp_valid || cmp_ready) begin
        cmp_valid <= 0;
        for (int i = 0; i < scheduled.size(); i++) begin
          if (scheduled[i].due <= cycle) begin
            current = scheduled[i];
            scheduled.delete(i);
            cmp_valid <= 1;
            cmp_data <= {current.tag, current.destination};
            break;
          end
        end
      end
    end
  end

endmodule
