# Ginan-GC layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ginan_gc_func.sdc]

# Test inputs
# Free scan_en and the chain inputs, because the flow then repairs hold on the
# shift paths too. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Time scan_en's setup over the shift period of 10 ns (12 core periods) and
# keep its hold at the launch edge. scan_en changes only between shift and
# capture, and both sign-off modes hold it by case analysis (0 in func, 1 in
# shift), so no sign-off mode times these paths and only the flow does, here.
# Timed at the core clock, its 31,000 loads across the die took hundreds of
# repair buffers for no path that exists (runs R35, R36).
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold 11 -from [get_ports scan_en]

# Give the chain inputs a short budget, because shift runs at 100 MHz and the
# flow only needs their hold paths. The minimum matches the shift mode.
set core_chain_inputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_input_delay {*}$apb -max 200 [get_ports {scan_in[31]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[31]}]

# Clock tree slew
# Hold clock pins to the specification's 60 ps at every corner the flow loads,
# which leaves margin at the typical corner where it is judged.
set_max_transition 60 -clock_path [all_clocks]
