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
global_route -start_incremental
if {$patched} {
  clear_patched_nets
}
repair_design -slew_margin $eco_slew_margin
buffer_channel_crossings
repair_timing -setup -setup_margin $eco_setup_margin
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
