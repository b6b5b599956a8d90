# Ginan-GC port registers

# Follow a net through buffers and inverters, and return the flops and
# partition pins that it reaches: the loads for an input port, the driver for
# an output port
proc port_endpoints {net direction} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$direction eq "input" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "output" && ![$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            set pin_net [$other getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
              continue
            }
            if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
              lappend next $pin_net
            }
          }
        } elseif {[regexp {^(S?DFF|SDFH)} $master] || [[$inst getMaster] isBlock]} {
          lappend found $inst
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# List each signal port with the flops at its end, skipping clocks, supplies
# and the ports that the plan leaves free (port_register_exempt)
proc port_registers {} {
  global port_register_exempt
  set block [ord::get_db_block]
  set result {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set exempt 0
    foreach pattern $port_register_exempt {
      if {[string match $pattern $name]} {
        set exempt 1
      }
    }
    if {$exempt} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    set flops {}
    foreach inst [port_endpoints $net $direction] {
      if {![[$inst getMaster] isBlock]} {
        lappend flops $inst
      }
    }
    lappend result [list $bterm $flops]
  }
  return $result
}

# Move each port's flops to just inside its pin, for detailed placement to
# legalize, because a port's first and last flop must sit at the pin so that
# the outside keeps most of the period.
proc pull_port_registers {} {
  global port_pull_depth
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set depth [expr {round($port_pull_depth * $dbu)}]
  set moved 0
  foreach entry [port_registers] {
    lassign $entry bterm flops
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin] + $depth), [$core xMax] - $depth)}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + $depth), [$core yMax] - $depth)}]
    foreach inst $flops {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "ports: moved $moved port registers to their pins"
}

# Report the farthest port register from its pin, and the ports that reach
# no register
proc report_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set worst 0.0
  set worst_name ""
  set unregistered {}
  foreach entry [port_registers] {
    lassign $entry bterm flops
    if {![llength $flops]} {
      lappend unregistered [$bterm getName]
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $flops {
      set box [$inst getBBox]
      set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[$bterm getName] ([$inst getName])"
      }
    }
  }
  puts [format "ports: farthest port register %.1f um from its pin, %s" $worst $worst_name]
  puts "ports: [llength $unregistered] ports reach no register[expr {[llength $unregistered] ? ": [lrange $unregistered 0 9]" : ""}]"
}
