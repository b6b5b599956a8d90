# Ginan-GC lane slice layout constraints

# Start from the functional constraints
source [file join [file dirname [info script]] ginan_slice_func.sdc]

# Test inputs
# Free scan_en and the chain inputs, because the flow then repairs hold on the
# shift paths too. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

# Data slew
# Aim 40 ps under the 320 ps that sign-off holds every pin to at SS, because
# the flow's repair otherwise leaves long scan and enable nets just over it.
set_max_transition 280 [current_design]

# Clock tree slew
# Hold clock pins to the specification's 60 ps at every corner the flow loads,
# which leaves margin at the typical corner where it is judged.
set_max_transition 60 -clock_path [all_clocks]
