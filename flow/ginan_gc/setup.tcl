# Ginan-GC top level layout settings

set design ginan_gc
set block_masters {ginan_slice}
source [file join [file dirname [info script]] .. common.tcl]

# Floorplan
# The core holds every level's cells, spares, taps and SRAMs at the starting
# utilization, counted flat (plan, section Floorplan). At 62% the band was
# 84.8 um tall and its global route overflowed on east-west wiring (runs R29,
# R32). At 57% the band is 100 um and 4% of the die overflowed (run R33),
# and 55% did no better (run R34), where the peaks moved to the slices' pin
# edges. The outline is drawn at 57%, and the pin edges are kept thin. With
# the crosstalk cures off and thin pin edges, 62% still overflowed on 24% of
# the die round the north pin edge (run R77), so 57% stands as a listed miss.
set core_utilization 0.57
set aspect_ratio 1.25
set core_margin 1.08
set macro_halo 1.0
set slice_halo 0.54
set heap_channel 10.0
set heap_back_gap 2.5
set heap_edge_clearance 6.0
set bus_column_width 6.0
set bus_stages {*u_pass_bus.wbus_stage* *u_pass_bus.wbus_out*}
set slice_columns 4
# The AXI address skid's fence: inset from the middle slices, clear of the
# port buffers along the north edge
set skid_fence_pattern {u_fill_engine.u_address_skid.*}
set skid_fence_inset 1.0
set skid_fence_width 8.0
set skid_fence_clearance 16.0
set skid_fence_height 24.0

# Power grid: rails and M5 straps where the top has rows, M6 and M7 straps
# over everything, M7 as the block's supply pins
set rail_width 0.018
set rail_pitch 0.54
set strap_layers [dict create \
  M5 {0.12 0.072 5.4 0.3} \
  M6 {0.288 0.096 5.4 0.513} \
  M7 {0.544 0.128 10.8 2.0}]
set m7_cut_pitch {0.08 0.08}
set macro_strap_width 0.216
set macro_strap_pitch 2.7
set macro_strap_offset 1.0

# Scan: 32 chains at the ports, three through each slice, then the top's own
# core chains and the pclk chain last
set scan_chains 32
set slice_chains 3
set partition_chains {}
# Flops in each of the slice's chains, from its layout (4,852 to 4,853, run R83)
set partition_chain_length 4853
for {set slice 0} {$slice < 8} {incr slice} {
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    lappend partition_chains [list [llength $partition_chains] "g_slice\[$slice\].u_slice" $chain]
  }
}

# Placement
set place_density 0.65
# The deferred queue's 16 entries of 66 bits and their read muxes packed into
# a patch of the band that the router left with 42 markers after three calls
# (run R107)
set padded_registers {u_deferred_queue.u_queue.storage*}
set register_padding 2
set slice_pin_keepout 6.0
set slice_pin_density 50
set spare_anchors {*u_copy_issue*credit* *u_register_file*sticky*}
# The north and south pins sit over a slice row, with no rows beside them, so
# their registers stay in the band and their wires cross the row on M7.
set port_pull_depth 1.0
set port_register_exempt {clk pclk scan_en scan_in* scan_out* wbus_* axi_* apb_* rst_n presetn cpy_* cmp_*}

# Clock tree
set clock_cluster_size 12
# Build the clusters tighter than the reach that the tree stage checks, and
# check the fenced registers at 25 um. The buffers that join a bus channel's
# fence are legalized along its 6 um width, which left stage registers 23.4
# and 22.7 um from their drivers (runs R88, R91). Sign-off's clock slew and
# the clock report judge what such a wire does to the edge.
set clock_build_diameter 16
set clock_fence_reach 25
set clock_max_skew 25
set setup_margin 15
set hold_margin 12
set clock_ports {clk pclk}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
# The band's east-west wiring fills its tracks evenly, so the global route
# keeps a fifth of each layer in reserve rather than a quarter, and ends with
# the few gcells one or two tracks over that the detailed router resolves
# (runs R35 to R37).
set routing_adjustment 0.20
set allow_congestion 1
set slew_margin 15
set eco_setup_margin 12
set eco_hold_margin 6
set pass_bus_layer M6
set pass_bus_span 10.0

# Hand-off views: one output and one input whose arcs show each corner
set view_arc_output {wbus_out[0]}
set view_arc_input {wbus_in[0]}
