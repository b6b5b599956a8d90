# Ginan-GC flat timing across the hierarchy

source [file dirname [info script]]/../flow/$::env(DESIGN)/setup.tcl

# Stop the run on an input that can't be used
proc stop {message} {
  puts "FAIL $message"
  puts "flat timing: stopped"
  exit 1
}

# Mode, folders and files
foreach name {MODE FLAT_DIR FLAT_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "input: set $name"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  stop "input: MODE is $mode, not func or shift"
}
set flat_dir $::env(FLAT_DIR)
set stage $::env(FLAT_STAGE)
set partition_stage [expr {[info exists ::env(FLAT_PARTITION_STAGE)] ? $::env(FLAT_PARTITION_STAGE) : $stage}]
set repository [file normalize [file dirname [info script]]/..]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$repository/constraints/${design}_$mode.sdc"}]

# Each level's netlist and parasitics, the partitions first
set levels [concat $block_masters [list $design]]
foreach level $levels {
  set netlist($level) $flat_dir/$level.v
  set spef($level) [expr {$level eq $design ? "$build_dir/$stage/$design.spef" : "build/$level/$partition_stage/$level.spef"}]
}
if {[info exists ::env(FLAT_SPEF)]} {
  set spef($design) $::env(FLAT_SPEF)
}
foreach file [concat [lmap level $levels {set netlist($level)}] [lmap level $levels {set spef($level)}] [list $sdc_file]] {
  if {![file readable $file]} {
    stop "input: $file can't be read"
  }
}
puts "flat timing: $design in $mode mode from $stage[expr {[llength $block_masters] ? ", [join $block_masters] from $partition_stage" : ""}]"

# Read the cell and SRAM Liberty of both corners
# Leave out the partitions' timing models, because each partition is linked
# from its own netlist.
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  foreach file $liberty_files($corner) {
    if {[regexp {^build/([^/]+)/views/} $file -> master] && $master in $block_masters} {
      continue
    }
    read_liberty -corner $corner $file
  }
}

# Link the level with its partitions as modules
foreach level $levels {
  if {[catch {read_verilog $netlist($level)} message]} {
    stop "input: netlist $netlist($level): $message"
  }
}
# Stop on any connection that the partition's netlist lacks, because the
# linker only warns and leaves such a pin open.
utl::teeStringBegin
set failed [catch {link_design -hier $design} message]
set link_messages [utl::teeStringEnd]
if {$failed || $message eq "0"} {
  stop "link: $design does not link ($message)"
}
set mismatches [regexp -all -line {STA-020[01]} $link_messages]
if {$mismatches} {
  stop "link: $mismatches connections do not fit the partitions' ports, such as [lindex [regexp -all -inline -line {^.*STA-020[01].*$} $link_messages] 0]"
}
set instances [dict create]
foreach master $block_masters {
  set found [get_cells -hierarchical -filter "ref_name == $master"]
  if {![llength $found]} {
    stop "link: no instance of $master"
  }
  foreach inst $found {
    if {![get_property $inst is_hierarchical]} {
      stop "link: [get_full_name $inst] is a leaf cell, not the $master module"
    }
    dict lappend instances $master [get_full_name $inst]
  }
  puts "flat timing: [llength $found] instances of $master linked as modules"
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances in all"

# Read the parasitics, the level's own and each partition instance's
if {[catch {read_spef $spef($design)} message]} {
  stop "input: SPEF $spef($design): $message"
}
dict for {master names} $instances {
  foreach name $names {
    if {[catch {read_spef -path $name $spef($master)} message]} {
      stop "input: SPEF $spef($master) at $name: $message"
    }
  }
  puts "flat timing: read [file tail $spef($master)] for [llength $names] instances"
}

# Read the constraints on the propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "input: constraints $sdc_file: $message"
}
set_propagated_clock [all_clocks]
puts "flat timing: read [file tail $sdc_file], clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Read the listed misses
# A row 'flat-timing-LEVEL-CHECK.MODE.CORNER' in signoff/pending whose text
# starts with the slack as 'N ps' holds that check open down to N ps. A slack
# worse than the listed one still fails, so the row cannot hide a new miss.
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "$repository/signoff/pending"}]
set listed [dict create]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach entry [split [read $file] \n] {
    if {[regexp {^flat-timing-(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?) ps} $entry -> key bound]} {
      dict set listed $key $bound
    }
  }
  close $file
}

# Setup and hold at each corner, with the worst paths kept
set report $flat_dir/${mode}_paths.rpt
file delete $report
set failures 0
foreach {corner process} $corners {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
  set row [list result $mode $process]
  foreach side {max min} name {setup hold} {
    set slack [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    if {![string is double -strict $slack]} {
      puts "FAIL $name $mode $process: no slack ($slack)"
      incr failures
      lappend row - -
      continue
    }
    set line [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $name $mode $process $slack $total]
    set key $design-$name.$mode.$process
    if {$slack < 0 && [dict exists $listed $key] && [format %.1f $slack] >= [dict get $listed $key]} {
      puts "open $line (listed in signoff/pending down to [dict get $listed $key] ps)"
    } elseif {$slack < 0} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "pass $line"
    }
    lappend row [format %.1f $slack] [format %.1f $total]
  }
  puts [join $row]
}
puts "flat timing: worst paths in $report"

if {$failures} {
  puts "flat timing: $failures failed"
  exit 1
}
puts "flat timing: passed"
exit 0
