# Ginan-GC lane slice layout settings

set design ginan_slice
source [file join [file dirname [info script]] .. common.tcl]

# Floorplan
# The core width is a quarter of the top's core less the bus channels,
# halos and about 40 um of spare width, and the height follows from the area.
# The slice is filled to 68% of its own core, so that the band between the
# slice rows keeps room for the crossbar's wiring (plan, section Floorplan).
# At the width of the narrower slice before the 16-beat buffer, 106.92 um,
# the taller slices left a band of 70.7 um that overflowed (run R80).
set core_utilization 0.68
set core_width 117.72
set core_margin 0.54
set macro_halo 1.0
set port_strip 12.0
set bank_inset 1.0
set sram_pin_keepout 5.0
set sram_pin_density 50

# Pins along the band edge, on two layers, with the clock and scan at its centre
set pin_layers {M3 M5}
set pin_edge south
set centre_pins {clk scan_en scan_in scan_out rst slice_id}

# Power grid: rails, and M5 straps that are the slice's supply pins
set rail_width 0.018
set rail_pitch 0.54
set strap_layers [dict create M5 {0.12 0.072 5.4 0.3}]

# Scan chains
set scan_chains 3

# Placement
set place_density 0.65
set spare_anchors {}
set port_pull_depth 1.0
set port_register_exempt {clk scan_en scan_in* scan_out*}

# Clock tree
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_max_skew 25
set setup_margin 15
set hold_margin 16
set clock_ports {clk}

# Routing: M6 and M7 belong to the top
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
set routing_adjustment 0.25
set slew_margin 15
set final_slew_rounds 1

# The west end of the pin strip, below and beside the west map bank's SRAM,
# holds both banks' request and response pins, and its routes detour round
# that SRAM (die coordinates in um)
set detour_area {0 0 32 20}
set detour_flop_sizes {SDFHx1_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set eco_setup_margin 12
set eco_hold_margin 4

# Hand-off views: one output and one input whose arcs show each corner
set view_arc_output {request_valid}
set view_arc_input {beat_data[0]}
