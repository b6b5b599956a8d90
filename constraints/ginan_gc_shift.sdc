# Ginan-GC scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Hold scan_en high, because every flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains
# Chain 31 holds the pclk flops, so its ports count from pclk.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_chain_input [get_ports {scan_in[31]}]
set apb_chain_output [get_ports {scan_out[31]}]
set_input_delay {*}$core -max 4000 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 4000 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$apb -max 4000 $apb_chain_input
set_input_delay {*}$apb -min 0 $apb_chain_input
set_output_delay {*}$apb -max 4000 $apb_chain_output
set_output_delay {*}$apb -min 0 $apb_chain_output

# Core ports
# The functional ports sit still during shift. They get the same 4 ns as the
# chains so that every endpoint stays constrained.
set core_inputs [get_ports {wbus_in[*] hup_valid hup_data[*] cpy_credit cmp_valid cmp_data[*] axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set core_outputs [get_ports {wbus_out[*] hup_ready cpy_valid cpy_data[*] cpy_link_up cmp_ready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Raw resets
# Bound each raw reset to its synchronizer's first stage within one period.
# The two-flop chain absorbs the arrival, so hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# Keep the APB handshake bounded as in functional mode. No chain mixes the
# two clocks, so no shift path crosses and hold is not checked across them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
