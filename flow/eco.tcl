# Ginan-GC timing ECO

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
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

# Lock the cells in place, so that only new and resized cells move
set before [all_net_pins]
remove_fillers
set locked [lock_cells]

# Add the level's supply straps to the routed grid, once, in the first pass
set grid_patch_script [file join [file dirname [info script]] $design grid_patch.tcl]
set patched [expr {[file exists $grid_patch_script] && $source_stage eq "final"}]
if {$patched} {
  source $grid_patch_script
  grid_patch
}

# Repair slew on the routed parasitics, then setup and hold on the paths
# that fail by less than the margins. Repair only real slew misses here,
# because a margin buffered some 170 nets of a slice that met its limits, and
# the patch then left shorts in the pin strip that six rounds could not clear.
set eco_slew_margin 0

# Repair data slew to 270 ps at the top, whose SDC leaves the library's limit
# of 320 ps. Sign-off's maximum-RC extraction read 326 ps at a pass-bus flop
# whose slew the flow's extraction put at 280 ps (run R96).
if {$design eq "ginan_gc"} {
  set_max_transition 270 [current_design]
}

global_route -start_incremental
if {$patched} {
  clear_patched_nets
}

# Split each tree buffer whose routed net leaves a load near the clock slew
# limit. A copy of the buffer on the same input takes the loads on the far
# side, so every load keeps its depth in the tree. Placement estimates put
# every clock pin of the tree under 53 ps, and one branch in the band came
# out of routing at 96 ps (run R61).
set eco_clock_slew 55
set block [ord::get_db_block]
set unit [sta::time_sta_ui 1e-12]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer] || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  # Find the loads and their slew
  set loads {}
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max] / $unit)}]
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$worst <= $eco_clock_slew || [llength $loads] < 2} {
    continue
  }

  # Seed the far group with the load farthest from the driver, and the near
  # group with the load farthest from that one
  set box [$inst getBBox]
  set seeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach step {far near} {
    set longest -1
    foreach load $loads {
      lassign $load pin x y
      set distance [expr {abs($x - [lindex $seeds end-1]) + abs($y - [lindex $seeds end])}]
      if {$distance > $longest} {
        set longest $distance
        set seed [list $x $y]
      }
    }
    lappend seeds {*}$seed
  }
  lassign [lrange $seeds 2 end] far_x far_y near_x near_y
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y
    if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
      lappend moved $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $moved]} {
    continue
  }

  # Hang the copy on the same input, beside the far group
  # Number the copy past any that an earlier pass made
  set suffix _split
  set count 1
  while {[$block findInst [$inst getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {
    incr count
    set suffix _split$count
  }
  set name [$inst getName]$suffix
  make_instance $name [[$inst getMaster] getName]
  make_net [$net getName]$suffix
  connect_pin [get_full_name [get_nets -of_objects [get_pins [$inst getName]/A]]] [get_pins $name/A]
  connect_pin [$net getName]$suffix [get_pins $name/Y]
  foreach pin $moved {
    disconnect_pin [$net getName] $pin
    connect_pin [$net getName]$suffix $pin
  }
  set copy [$block findInst $name]
  set copy_net [$block findNet [$net getName]$suffix]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  $copy setLocation [expr {round($sum_x / double([llength $moved]))}] [expr {round($sum_y / double([llength $moved]))}]
  $copy setPlacementStatus PLACED
  puts [format "eco: %s had %.1f ps of clock slew, %d of %d loads moved to %s" \
    [$inst getName] $worst [llength $moved] [llength $loads] $name]
}

# Take out the hold buffers that setup pays for and hold no longer needs
# Hold was padded on placement and global-route estimates. On the routed
# layout 75 of the 80 endpoints that missed setup had such buffers on their
# worst path and 50 to 120 ps of hold slack at FF (run R61), and the setup
# repair takes none of them out. A hold buffer goes where every path through
# it keeps the hold margin without its delay. Paths within the setup repair's
# margin count too, since sign-off read 13 AXI read-data inputs, each behind
# five hold buffers, up to 6 ps short where the flow saw them meet (run R65).
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach point [get_property $path points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[string match hold* $cell] && $cell ni $candidates} {
      lappend candidates $cell
    }
  }
}
set unpadded 0
foreach cell $candidates {
  set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set delay [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall]) -
    min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
  if {[get_property $output slack_min] - $delay >= $eco_hold_margin} {
    set locked [lsearch -all -inline -not -exact $locked [$block findInst $cell]]
    remove_buffers [get_cells $cell]
    if {[get_cells -quiet $cell] eq ""} {
      incr unpadded
    }
  }
}
puts "eco: $unpadded of [llength $candidates] hold buffers on failing setup paths taken out"

repair_design -slew_margin $eco_slew_margin
buffer_channel_crossings
repair_timing -setup -setup_margin $eco_setup_margin

# Swap the gates of paths that still miss setup to their SLVT twins
# The setup repair leaves a miss of a few percent of the period at its area
# price. The victim selector's comparator missed by 16.5 ps with LVT gates,
# where the layout of run R57 met the same path by 35 ps with SLVT gates on
# it (run R61). The twins share the footprint, so no wire moves.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem] ||
          [get_property $cell is_sequential] || [$inst isDoNotTouch] ||
          [get_lib_cells -quiet */${stem}SL] eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr count
    }
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped gates on paths that miss setup swapped to SLVT"
repair_timing -hold -hold_margin $eco_hold_margin

# Pad the fenced flops' scan inputs that are short of the scan hold margin
# Sign-off read three scan links between the pass-through stages' flops 13 ps
# short of hold at FF, where the flow saw +6 ps (run R47), because those flops'
# clock pins see up to 139 ps of slew (signoff/pending). Each such scan input
# gets a hold buffer beside its flop, in the flop's fence. Padding every scan
# input under the margin took 12,774 buffers (run R56).
set eco_scan_hold_margin 20
set eco_scan_hold_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
#
# Their data inputs get the same: sign-off read the bus's first stage 4.3 ps
# short of hold at FF from wbus_in[26] and wbus_in[66], where the flow saw
# +6.9 and +10.8 ps (run R59), from the same clock slew. A data input is padded
# only where its setup slack leaves room for the buffer.
set eco_data_setup_room 100
set padded 0
foreach pin [concat [get_pins -quiet */SI] [get_pins -quiet */D]] {
  set flop [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[$flop getGroup] eq "NULL"} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack >= $eco_scan_hold_margin} {
    continue
  }
  if {[string match */D [get_full_name $pin]]} {
    set room [get_property $pin slack_max]
    if {$room eq "INF" || $room < $eco_data_setup_room} {
      continue
    }
  }
  set box [$flop getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $eco_scan_hold_buffer -load_pins $pin -location $location \
    -buffer_name scan_hold -net_name scan_hold_net]
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst $name]
  }
  incr padded
}
puts "eco: $padded scan and data inputs of fenced flops padded for hold"
detailed_placement
unlock_cells $locked

# Route the nets that the repair touched
route_changed $before $build_dir/$stage/drc.rpt
finish_stage $stage
