# Ginan-GC clock tree report

source [file dirname [info script]]/../flow/$::env(DESIGN)/setup.tcl

# Stop the run on an input that can't be used
proc stop {message} {
  puts "FAIL $message"
  puts "clock report: stopped"
  exit 1
}

# Mode and corner
foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} {
    stop "input: set $name"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  stop "input: MODE is $mode, not func or shift"
}
if {$corner ni {SS TT FF}} {
  stop "input: CORNER is $corner, not SS, TT or FF"
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && (![string is double -strict $::env(CLOCK_SLEW_LIMIT)] || $::env(CLOCK_SLEW_LIMIT) <= 0)} {
  stop "input: CLOCK_SLEW_LIMIT is $::env(CLOCK_SLEW_LIMIT), not a time in ps"
}

# Input files
set repository [file normalize [file dirname [info script]]/..]
set database_file [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build_dir/final/$design.odb"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final/$design.spef"}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$repository/constraints/${design}_$mode.sdc"}]
foreach file [list $database_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "input: $file can't be read"
  }
}
puts "clock report: mode $mode, corner $corner"
puts "clock report: $database_file"

# Read the corner's Liberty
# Take the slow corner's list from the setup and swap the process, so every
# corner reads the same cells in the same order. The SRAM views carry no
# process in their names and serve each corner unchanged. A partition's
# views end in the corner's name.
set library_files [lmap file $liberty_files(slow) {
  string map [list _SS_ _${corner}_ _ss.lib _[string tolower $corner].lib] $file
}]
foreach file $library_files {
  if {![file readable $file]} {
    stop "input: Liberty $file is missing"
  }
  if {[catch {read_liberty $file} message]} {
    stop "input: Liberty $file: $message"
  }
}
puts "clock report: read [llength $library_files] Liberty files for $corner"

# Read the routed database
if {[catch {read_db $database_file} message]} {
  stop "input: database $database_file: $message"
}

# Record clock-path slew limits as the constraints set them
# The limit is caught on its way into the timer, because the timer only
# reports the tightest of the Liberty and constraint limits at a pin.
set clock_path_limits [dict create]
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  global clock_path_limits
  set value ""
  set objects {}
  set clock_path 0
  foreach word $args {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {[string index $word 0] ne "-"} {
      if {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
  }
  if {$clock_path} {
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        set name [get_name $object]
        if {![dict exists $clock_path_limits $name] || $value < [dict get $clock_path_limits $name]} {
          dict set clock_path_limits $name $value
        }
      }
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

# Read the constraints and parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "input: constraints $sdc_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  stop "input: SPEF $spef_file: $message"
}
set_propagated_clock [all_clocks]
puts "clock report: read [file tail $sdc_file] and [file tail $spef_file]"

# Time unit of the session, in units per picosecond
set unit [sta::time_sta_ui 1e-12]
if {![string is double -strict $unit] || $unit <= 0} {
  stop "input: time unit not known ($unit)"
}

# Walk a clock tree from its source through buffers, inverters and clock
# gates, and sort every pin on the way. A partition's clock pin ends the walk
# as a sink.
proc walk_tree {clock} {
  global block_masters
  set tree [dict create flop {} sram {} slice {} gate {} buffer {} other {}]
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend frontier [list [get_nets -of_objects $source] 0]
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $block_masters} {
          set kind [expr {[get_property $pin is_clock] || [get_property $pin name] eq "clk" ? "slice" : "other"}]
          dict lappend tree $kind [list $pin $inverted]
        } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
          set kind [expr {[get_property $pin is_register_clock] ? "sram" : "other"}]
          dict lappend tree $kind [list $pin $inverted]
        } elseif {[get_property $inst is_clock_gate]} {
          if {[get_property $pin is_clock]} {
            dict lappend tree gate [list $pin $inverted]
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
              dict lappend tree gate [list $output $inverted]
              lappend next [list [get_nets -of_objects $output] $inverted]
            }
          } else {
            dict lappend tree other [list $pin $inverted]
          }
        } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
          set flip [expr {$inverted ^ [get_property $inst is_inverter]}]
          dict lappend tree buffer [list $pin $inverted]
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            dict lappend tree buffer [list $output $flip]
            lappend next [list [get_nets -of_objects $output] $flip]
          }
        } elseif {[get_property $pin is_register_clock]} {
          dict lappend tree flop [list $pin $inverted]
        } else {
          dict lappend tree other [list $pin $inverted]
        }
      }
    }
    set frontier $next
  }
  return $tree
}

# Give a pin's clock arrival in ps, midway between early and late
# The sign-off takes its latency figures the same way, so the two compare.
proc arrival {clock pin inverted} {
  global unit
  set edge [sta::time_sta_ui [lindex [$clock waveform] $inverted]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {(($early + $late) / 2.0 - $edge) / $unit}]
}

# Give a pin's worst slew in ps
proc slew {pin} {
  global unit
  set value [get_property $pin slew_max]
  if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
    return ""
  }
  return [expr {$value / $unit}]
}

# Give count, min, mean and max of a list
proc spread {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Format a figure, or a dash for none
proc ps {value} {
  expr {$value eq "-" ? "-" : [format %.1f $value]}
}

set failures 0
set listed_pins 40
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
set clocks [lsort $clocks]
if {![llength $clocks]} {
  stop "clocks: the constraints define none"
}
puts "clock report: clocks [join $clocks]"

foreach name $clocks {
  set clock [lindex [get_clocks $name] 0]
  set tree [walk_tree $clock]

  # Check the pins found
  if {[llength [dict get $tree flop]] == 0} {
    puts "FAIL pins $name: no flop clock pins found"
    incr failures
    continue
  }
  if {[llength [dict get $tree other]]} {
    set names [lmap item [lrange [dict get $tree other] 0 4] {get_full_name [lindex $item 0]}]
    puts "FAIL pins $name: [llength [dict get $tree other]] pins on the clock are neither tree cells nor register clocks ([join $names {, }])"
    incr failures
  }
  puts [format "clock %s: %d flops, %d SRAMs, %d slices, %d clock gates, %d buffer pins" $name \
    [llength [dict get $tree flop]] [llength [dict get $tree sram]] [llength [dict get $tree slice]] \
    [expr {[llength [dict get $tree gate]] / 2}] [llength [dict get $tree buffer]]]

  # Insertion delay by kind of sink
  set unparsed {}
  foreach kind {flop sram slice gate} {
    set times {}
    foreach item [dict get $tree $kind] {
      lassign $item pin inverted
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set time [arrival $clock $pin $inverted]
      if {$time eq ""} {
        lappend unparsed [get_full_name $pin]
      } else {
        lappend times $time
      }
    }
    lassign [spread $times] count($kind) low($kind) mean($kind) high($kind)
    if {$kind eq "slice" && ![llength $block_masters]} {
      continue
    }
    puts [format "clock %s: %-5s insertion %s / %s / %s ps (min / mean / max) over %d pins" \
      $name $kind [ps $low($kind)] [ps $mean($kind)] [ps $high($kind)] $count($kind)]
  }

  # Skew at the flops
  set skew -
  set deviation -
  if {$count(flop)} {
    set skew [expr {$high(flop) - $low(flop)}]
    set deviation [expr {max($high(flop) - $mean(flop), $mean(flop) - $low(flop))}]
  }
  puts "clock $name: flop skew [ps $skew] ps, largest deviation from the mean [ps $deviation] ps"

  # Slew at every pin of the tree
  set default_slew_limit 60.0
  if {[dict exists $clock_path_limits $name]} {
    set limit [expr {[dict get $clock_path_limits $name] / $unit}]
    set source "the constraints"
  } else {
    set limit $default_slew_limit
    set source "the default"
  }
  if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set limit $::env(CLOCK_SLEW_LIMIT)
    set source "CLOCK_SLEW_LIMIT"
  }
  set over {}
  set worst 0.0
  set worst_pin -
  set pins 0
  foreach kind {buffer gate flop sram slice} {
    set kind_worst 0.0
    set kind_over($kind) 0
    foreach item [dict get $tree $kind] {
      set pin [lindex $item 0]
      set value [slew $pin]
      if {$value eq ""} {
        lappend unparsed [get_full_name $pin]
        continue
      }
      incr pins
      set kind_worst [expr {max($kind_worst, $value)}]
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$value > $limit} {
        lappend over [list [get_full_name $pin] $value]
        incr kind_over($kind)
      }
    }
    if {[llength [dict get $tree $kind]]} {
      puts [format "clock %s: %-6s worst slew %.1f ps, %d of %d pins over the limit" \
        $name $kind $kind_worst $kind_over($kind) [llength [dict get $tree $kind]]]
    }
  }
  puts [format "clock %s: worst slew %.1f ps at %s, limit %.1f ps from %s" $name $worst $worst_pin $limit $source]

  # Verdicts
  if {[llength $unparsed]} {
    puts "FAIL figures $name: no arrival or slew at [llength $unparsed] pins ([join [lrange $unparsed 0 4] {, }])"
    incr failures
  }
  if {[llength $over]} {
    puts [format "FAIL slew %s: %d of %d clock pins over %.1f ps, worst %.1f ps at %s" \
      $name [llength $over] $pins $limit $worst $worst_pin]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$listed_pins - 1}]] {
      puts [format "  over %s %.1f ps" {*}$item]
    }
    incr failures
  } else {
    puts [format "pass slew %s: %d clock pins within %.1f ps" $name $pins $limit]
  }

  # Summary line for the driver
  puts [join [list result $mode $corner $name \
    $count(flop) [ps $low(flop)] [ps $mean(flop)] [ps $high(flop)] [ps $skew] [ps $deviation] \
    $count(sram) [ps $low(sram)] [ps $mean(sram)] [ps $high(sram)] \
    $count(gate) [ps $low(gate)] [ps $mean(gate)] [ps $high(gate)] \
    $count(slice) [ps $low(slice)] [ps $mean(slice)] [ps $high(slice)] \
    $pins [ps $worst] [ps $limit] [llength $over] $kind_over(flop) $worst_pin]]
}

if {$failures} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: passed"
exit 0
