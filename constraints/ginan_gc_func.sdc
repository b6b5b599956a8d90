# Ginan-GC functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Hold scan_en low, because shift is a mode of its own with its own constraints.
set_case_analysis 0 [get_ports scan_en]

# Park the chain inputs, because the tester holds them at 0 outside shift and
# the chain heads would otherwise be timed against the 833 ps core clock.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Pass-through bus
set_input_delay {*}$core -max 375 [get_ports {wbus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {wbus_in[*]}]
set_output_delay {*}$core -max 375 [get_ports {wbus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {wbus_out[*]}]

# Host updates
set_input_delay {*}$core -max 335 [get_ports {hup_valid hup_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hup_valid hup_data[*]}]
set_output_delay {*}$core -max 335 [get_ports hup_ready]
set_output_delay {*}$core -min 0 [get_ports hup_ready]

# Copy command link
set_input_delay {*}$core -max 415 [get_ports cpy_credit]
set_input_delay {*}$core -min 0 [get_ports cpy_credit]
set_output_delay {*}$core -max 415 [get_ports {cpy_valid cpy_data[*] cpy_link_up}]
set_output_delay {*}$core -min 0 [get_ports {cpy_valid cpy_data[*] cpy_link_up}]

# Completion link
set_input_delay {*}$core -max 415 [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core -max 415 [get_ports cmp_ready]
set_output_delay {*}$core -min 0 [get_ports cmp_ready]

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 455 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 455 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan outputs
# Chain 31 holds the pclk flops, so its output counts from pclk.
set core_chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core -max 0 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_output_delay {*}$apb -max 0 [get_ports {scan_out[31]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[31]}]

# Leave the chain outputs untimed here, because they carry nothing while
# scan_en is held low. The shift mode times them.
set_false_path -to [get_ports {scan_out[*]}]

# Raw resets
# Bound each raw reset to its synchronizer's first stage within one period of
# the clock that samples it. The two-flop chain absorbs the arrival, so hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB toggle handshake
# Bound every path between the two clocks to one core period. The held address,
# data and read data then settle before the toggle that qualifies them clears
# its two synchronizer stages, so hold is not checked across the clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
