# Ginan-GC timing ECO

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
set source_stage $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_design $source_stage
set_propagated_clock [all_clocks]

# Time on the routed parasitics
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$source_stage/$design.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Note each net's pins and their places, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Lock the cells in place, so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew on the routed parasitics, then setup and hold on the paths
# that fail by less than the margins. Repair only real slew misses here,
# because a margin buffered some 170 nets of a slice that met its limits, and
# the patch then left shorts in the pin strip that six rounds could not clear.
set eco_slew_margin 0
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# Route the changed nets. Where the router leaves a violation, take the
# wires off the nets it names and route them again, because the patch can
# knot a neighbour that the first pass kept. A slice ECO was seen to leave
# two markers after three such rounds.
set eco_route_rounds 6
for {set round 1} {1} {incr round} {
  detailed_route \
    -output_drc $build_dir/$stage/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  set report [open $build_dir/$stage/drc.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type} $text]
  if {$markers == 0} {
    break
  }
  if {$round == $eco_route_rounds} {
    error "detailed routing left $markers violations after $round rounds, see $build_dir/$stage/drc.rpt"
  }
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  global_route -start_incremental
  foreach source $names {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: round $round left $markers violations, rerouting [llength $names] nets"
}
puts "detailed routing: no violations"
filler_placement $filler_cells
global_connect
check_placement -verbose

save_design $stage

# Extract after the save, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$stage/$design.spef
}

# Timing, setup at the slow corner and hold at the fast one
set timing_report $build_dir/$stage/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "timing paths in $timing_report"

# Record the worst slack for the CI gate, in ps
set summary [open $build_dir/$stage/slack.txt w]
puts $summary "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $summary "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
close $summary
