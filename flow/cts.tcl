# Ginan-GC clock tree

source [file dirname [info script]]/setup.tcl
load_design place

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Build the trees from the clock ports only, so that each SRAM clock gate is
# a sink of the register tree and its own net stays a single wire.
repair_clock_inverters
set block [ord::get_db_block]
set clock_nets [lmap port $clock_ports {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again, because the port delays count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Give the late clock arrival at a pin at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Find the SRAM clock pin behind a clock gate, through any tree buffers
proc sram_clock_pin {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Hang each SRAM clock gate up the tree, a level a pass, until its SRAM is
# clocked at least the lead ahead of the registers, because the SRAM inputs
# then need far less hold padding. Raise one gate onto a net at most, because
# gates that share a net overload it and break the clock slew limit.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sram_clock_pin $inst] ne ""} {
    lappend gates $inst
  }
}
for {set pass 1} {$pass <= $sram_clock_levels} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
  set raised 0
  set taken {}
  foreach gate $gates {
    if {[late_arrival [sram_clock_pin $gate]] <= $target} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
      if {[dict exists $taken [$parent getName]]} {
        continue
      }
      dict set taken [$parent getName] 1
      $clock_pin disconnect
      $clock_pin connect $parent
      incr raised
    }
  }
  puts "clock: pass $pass raised $raised SRAM gates a level"
}
estimate_parasitics -placement
set arrivals [lsort -real [lmap gate $gates {late_arrival [sram_clock_pin $gate]}]]
puts [format "clock: SRAM clocks %.1f to %.1f ps against a register mean of %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [mean_clock_arrival clk slow]]

# Legalize the tree
detailed_placement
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
