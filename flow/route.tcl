# Ginan-GC routing

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
set ::clock_tree_built 1
load_design cts
set_propagated_clock [all_clocks]

# Keep the pass-through bus on its layer where the level carries it
set block [ord::get_db_block]
if {[info exists bus_stages]} {
  source [file join [file dirname [info script]] bus_nets.tcl]
}

# Size up the scan flops where routes detour
# Global routing leads many nets out of a crowded pin strip round the nearest
# SRAM, at three to five times their placed length, and does so again after
# each repair. Where a level names such an area, its x1 scan flops become the
# stronger twin, which drives a detour within the slew limit for one more
# site. This is done here, because the tree stage's repair sizes them down.
if {[info exists detour_area]} {
  lassign $detour_area left bottom right top
  set dbu [$block getDefUnits]
  set strong_masters [dict map {weak strong} $detour_flop_sizes {[ord::get_db] findMaster $strong}]
  set sized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $strong_masters $master] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      $inst swapMaster [dict get $strong_masters $master]
      incr sized
    }
  }
  detailed_placement
  puts "sized up $sized scan flops in the detour area"
}

# Global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/route
set route_options {}
if {[info exists allow_congestion] && $allow_congestion} {
  lappend route_options -allow_congestion
}
global_route -congestion_report_file $build_dir/route/congestion.rpt {*}$route_options

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair slew again, because rebuffering for setup can leave weak drivers on long nets
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options

# Repair slew on the routes that the last update gave, for the rounds that
# the level asks for, because that update leads nets round congestion after
# the repair above has sized their drivers
if {[info exists final_slew_rounds]} {
  for {set round 1} {$round <= $final_slew_rounds} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$route_options
  }
}
global_connect

# Stop here when only the global route is asked for, to judge a change
# before detailed routing
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  estimate_parasitics -global_routing
  file mkdir $build_dir/groute
  set timing_report $build_dir/groute/timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  save_design groute
  exit
}

# Detailed route
proc route_details {} {
  global build_dir signal_layers
  detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  set report [open $build_dir/route/drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  return $markers
}
set markers [route_details]

# Route on from the wires where markers remain, in up to two more calls
# The router stops once its count no longer falls, and a further call that
# starts from its wires can clear the rest. R105 left 174 markers in a 10 by
# 14 um patch of the band beside the deferred queue's registers.
for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
  puts "detailed routing: $markers violations left, call $call goes on from the wires"
  set markers [route_details]
}

# Stop on any marker that the router left
if {$markers > 0} {
  error "detailed routing left $markers violations, see $build_dir/route/drc.rpt"
}
puts "detailed routing: no violations"

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose

save_design final

# Extract after the save, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final/$design.spef
}

# Timing, setup at the slow corner and hold at the fast one
set timing_report $build_dir/final/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "timing paths in $timing_report"

# Record the worst slack for the CI gate, in ps
set summary [open $build_dir/final/slack.txt w]
puts $summary "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $summary "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
close $summary
