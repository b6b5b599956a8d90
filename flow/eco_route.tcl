# Ginan-GC ECO routing

# Note a net's pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# Note the pins of every signal net, to find the nets that an edit touches
proc all_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Lock every placed cell, so that only new, resized and released cells move
proc lock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Find the nets whose wires come within reach of a marker, in um
proc nets_near_markers {text reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \( ?([-0-9.]+), ([-0-9.]+) ?\) - \( ?([-0-9.]+), ([-0-9.]+) ?\)} $text] {
    lappend boxes [expr {($x0 - $reach) * $dbu}] [expr {($y0 - $reach) * $dbu}] [expr {($x1 + $reach) * $dbu}] [expr {($y1 + $reach) * $dbu}]
  }
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set box [$wire getBBox]
    foreach {x0 y0 x1 y1} $boxes {
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend names "net:[$net getName]"
        break
      }
    }
  }
  return $names
}

# Route every net whose pins changed or moved since the pins noted before
# Where the router leaves a violation, the wires come off the nets it names
# and they are routed again, because the patch can knot a neighbour that the
# first pass kept. From the second round the nets whose wires pass within
# reach of a marker go too, and each round draws another seed of the router's
# random choices, because the top's ECO left the same four pin opens in five
# rounds of rerouting the flagged nets alone (run R51).
proc route_changed {before drc_report {rounds 6} {reach 1.5}} {
  global signal_layers
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"
  global_route -end_incremental

  for {set round 1} {1} {incr round} {
    detailed_route \
      -output_drc $drc_report \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] \
      -or_seed [expr {7 * ($round - 1)}] \
      -verbose 1
    set file [open $drc_report]
    set text [read $file]
    close $file
    set markers [regexp -all {violation type} $text]
    if {$markers == 0} {
      break
    }
    if {$round == $rounds} {
      error "detailed routing left $markers violations after $round rounds, see $drc_report"
    }
    set names [regexp -all -inline {net:[^ \n]+} $text]
    if {$round > 1} {
      set names [concat $names [nets_near_markers $text $reach]]
    }
    set names [lsort -unique $names]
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
}

# Fill, save, extract and report a stage
proc finish_stage {stage} {
  global design build_dir filler_cells platform corners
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
}

# Buffer the long nets that cross a fenced channel, inside the channel
# Over the slices there are no rows, so a net from one side of a slice to the
# other has no repeater for 110 um or more of M6. The flow's repair puts its
# buffers at the ends, and sign-off read five such nets over the 0.32 ns slew
# limit at SS, up to 0.378 ns, where the flow read 0.197 to 0.345 ns (run R59).
# A net that crosses a channel with loads on the far side and a load slew
# above the threshold gets a buffer in the channel, in the channel's fence,
# at the height of its driver, driving the far loads.
proc buffer_channel_crossings {{min_span 150.0} {min_slew 180.0} {cell BUFx6f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    set fence [lindex [$region getBoundaries] 0]
    set fx0 [$fence xMin]
    set fx1 [$fence xMax]
    set candidates {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # Span the net by its wire, or by its pins where the repair has just
      # made it and it has no wire yet (run R62 missed such a net)
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set box [$wire getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
      } else {
        set xs {}
        foreach iterm [$net getITerms] {
          lappend xs [lindex [[$iterm getInst] getLocation] 0]
        }
        if {[llength $xs] < 2} {
          continue
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
      }
      if {$x0 >= $fx0 || $x1 <= $fx1 || $x1 - $x0 < $min_span * $dbu} {
        continue
      }
      lappend candidates [list $net [expr {$wire eq "NULL"}]]
    }
    foreach candidate $candidates {
      lassign $candidate net unrouted
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      # Skip nets with a clock on them and nets driven from inside a fence
      if {[[$driver getInst] getGroup] ne "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set far {}
      set worst 0
      foreach load $loads {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          set far {}
          break
        }
        lassign [[$load getInst] getLocation] lx ly
        if {($dx < $fx0 && $lx > $fx1) || ($dx > $fx1 && $lx < $fx0)} {
          set name [[$load getInst] getName]/[[$load getMTerm] getName]
          set load_pin [get_pins -quiet $name]
          if {$load_pin eq ""} {
            continue
          }
          lappend far $load_pin
          set slew [get_property $load_pin slew_max]
          if {$slew ne "INF" && $slew > $worst} {
            set worst $slew
          }
        }
      }
      # A net without a wire has no parasitics to judge its slew by, so its
      # span alone decides
      if {[llength $far] == 0 || (!$unrouted && $worst < $min_slew)} {
        continue
      }
      set y [expr {min(max($dy, [$fence yMin] + $dbu), [$fence yMax] - 2 * $dbu)}]
      set location [list [expr {($fx0 + $fx1) / 2.0 / $dbu - 0.5}] [expr {$y / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $far -location $location \
        -buffer_name channel_repeater -net_name channel_repeater_net]
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }
      $group addInst [$block findInst $name]
      puts [format "eco: %s crosses %s with %d far loads at %s, buffered by %s" \
        [$net getName] [$region getName] [llength $far] \
        [expr {$unrouted ? "no wire yet" : [format "%.0f ps" $worst]}] $name]
      incr inserted
    }
  }
  puts "eco: $inserted channel crossings buffered"
}
