# Ginan-GC lane slice functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# Hold scan_en low, because shift is a mode of its own with its own constraints.
set_case_analysis 0 [get_ports scan_en]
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

# Ports to and from the top
# Every port meets a register at its pin, so the top's wire gets 70% of the
# period (583 ps) and the slice keeps the rest for clock-to-output and its
# own short wire. A top register drives every input, and the top's tree
# clocks it with the slice's own registers, so an input changes no earlier
# than a fast clock-to-output (15 ps) after the edge.
set slice_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend slice_inputs $port
  }
}
set slice_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend slice_outputs $port
  }
}
set_input_delay {*}$core -max 583 $slice_inputs
set_input_delay {*}$core -min 15 $slice_inputs
set_output_delay {*}$core -max 583 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# Scan outputs
# Leave the chain outputs untimed here, because they carry nothing while
# scan_en is held low. The shift mode times them.
set_output_delay {*}$core -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
