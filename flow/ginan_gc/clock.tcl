# Ginan-GC top clock tree

source [file join [file dirname [info script]] setup.tcl]
load_design place

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Build the trees from the clock ports only, so that each SRAM clock gate is
# a sink of the register tree and its own net stays a single wire. Bound the
# skew, because the builder otherwise spends it on timing and clocks the SRAM
# gates over 100 ps ahead of the registers.
repair_clock_inverters
set block [ord::get_db_block]
set clock_nets [lmap port $clock_ports {[[$block findBTerm $port] getNet] getName}]

# Lift the bus fences while the tree is built
# The builder legalizes its own buffers and keeps them out of every region,
# whatever its type. With the fences standing it gave 634 of the channels'
# flops a leaf each in the nearest free rows, up to 116 um away (run R61).
# With the fences lifted it clusters and buffers those flops inside the
# channels.
set fences {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$region getName] [$region getRegionType] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_build_diameter \
  -balance_levels \
  -repair_clock_nets \
  -max_skew $clock_max_skew

# Put the fences back as the floorplan drew them
foreach fence $fences {
  lassign $fence name type box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# Give the clock net that a tree buffer drives, or nothing for other cells
proc tree_net {inst} {
  global clock_buffers clock_root_buffer
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return ""
}

# Count the registers below a tree buffer, in all and in each fence
proc registers_below {inst} {
  global below
  set name [$inst getName]
  if {![dict exists $below $name]} {
    set counts [dict create all 0]
    foreach iterm [[tree_net $inst] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[tree_net $sink] ne ""} {
        dict for {key count} [registers_below $sink] {
          dict incr counts $key $count
        }
      } else {
        dict incr counts all
        if {[$sink getGroup] ne "NULL"} {
          dict incr counts [[$sink getGroup] getName]
        }
      }
    }
    dict set below $name $counts
  }
  return [dict get $below $name]
}

# Put each tree buffer into the fence that it stands in, or else into the
# fence that holds most of the registers below it, at every level. Counting
# registers rather than the buffer's own loads keeps out the trunks that also
# serve registers outside, which dragged their nets across the die (run R54).
set below [dict create]
set joined [dict create]
foreach inst [$block getInsts] {
  if {[tree_net $inst] eq ""} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home ""
  foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
      set home [$region getName]
    }
  }
  if {$home eq ""} {
    set counts [registers_below $inst]
    dict for {name count} $counts {
      if {$name ne "all" && 2 * $count > [dict get $counts all]} {
        set home $name
      }
    }
  }
  if {$home ne ""} {
    [$block findGroup $home] addInst $inst
    dict incr joined $home
  }
}
dict for {name count} $joined {
  puts "clock tree: $count buffers join $name"
}
set_propagated_clock [all_clocks]

# Read the constraints again, because the port delays count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement

# Stop where a fenced register's clock driver stands beyond a cluster's reach
set dbu [$block getDbUnitsPerMicron]
set far 0
set farthest 0
set farthest_name ""
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[tree_net $inst] ne ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstDriverInst] eq "NULL"} {
        continue
      }
      set sink [$inst getBBox]
      set driver [[$net getFirstDriverInst] getBBox]
      set distance [expr {(abs([$sink xMin] + [$sink xMax] - [$driver xMin] - [$driver xMax]) +
        abs([$sink yMin] + [$sink yMax] - [$driver yMin] - [$driver yMax])) / (2.0 * $dbu)}]
      if {$distance > $clock_fence_reach} {
        incr far
      }
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
      }
    }
  }
}
puts [format "clock tree: farthest fenced register %.1f um from its clock driver (%s)" $farthest $farthest_name]
if {$far > 0} {
  error "clock tree: $far fenced registers stand over $clock_fence_reach um from their clock drivers"
}
report_clock_skew
report_clock_latency

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set timing_report $build_dir/cts/timing.rpt
file mkdir $build_dir/cts
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "timing paths in $timing_report"

save_design cts
