// APB firmware driver for the testbench
module ginan_gc_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import ginan_gc_model::*;

  localparam int TIMEOUT_PCLK = 400;

  // Result of the last transfer
  bit [31:0] read_data;
  bit error_response;
  bit aborted;
  bit busy;
  int wait_limit;

  initial begin
    read_data = '0;
    error_response = 0;
    aborted = 0;
    busy = 0;
    wait_limit = TIMEOUT_PCLK;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
  end

  // Run one transfer, ending early if presetn falls
  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data);
    int waited;
    busy = 1;
    aborted = 0;
    error_response = 0;
    read_data = '0;
    @(posedge pclk);
    while (!presetn) begin
      @(posedge pclk);
    end

    // Setup phase
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom();
    @(posedge pclk);

    // Access phase
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error_response = apb_pslverr;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        bench_error($sformatf("APB transfer to %03h got no apb_pready in %0d pclk cycles", address, waited));
        aborted = 1;
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_paddr <= $urandom();
    apb_pwrite <= $urandom();
    busy = 0;
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    transfer(1, address, data);
  endtask

  task automatic read(bit [11:0] address);
    transfer(0, address, 32'b0);
  endtask

  // Write and require an OKAY response
  task automatic write_ok(bit [11:0] address, bit [31:0] data);
    transfer(1, address, data);
    if (aborted || error_response) begin
      bench_error($sformatf("APB write of %08h to %03h failed (error %0d, aborted %0d)", data, address,
                            error_response, aborted));
    end
  endtask

  task automatic read_ok(bit [11:0] address, output bit [31:0] data);
    transfer(0, address, 32'b0);
    if (aborted || error_response) begin
      bench_error($sformatf("APB read of %03h failed (error %0d, aborted %0d)", address, error_response,
                            aborted));
    end
    data = read_data;
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (expected & mask)) begin
      bench_error($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
    end
  endtask

  // Require an error response with no effect checked by the caller
  task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data);
    transfer(write, address, data);
    if (!error_response || aborted) begin
      bench_error($sformatf("APB %s of %03h did not end with apb_pslverr", write ? "write" : "read", address));
    end
  endtask

endmodule
