# Ginan-GC scan insertion

# Swap every plain flop for its scan twin and tie its enable to scan_en
proc swap_scan_flops {} {
  global scan_swap
  set block [ord::get_db_block]
  set database [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} {
      continue
    }

    # Rebuild the flop under its own name and in its own fence, because the
    # two masters differ in pin count and swapMaster refuses that.
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set flop_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$database findMaster [dict get $scan_swap $name]] $flop_name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # Stop on any flop left without a scan twin
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan: swapped $swapped flops"
}

# Find the clock port behind a flop's clock pin, through buffers and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  error "no clock port found for [$inst getName]"
}

# Order flops down one half of a strip and back up the other
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

# Give a net to an output pin that has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a net that nothing reads any more, back to the tie cell
proc remove_unread_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the chains by location: any pclk flops form the last chain, the
# core flops are cut into vertical strips of equal count, one chain a strip.
# A level may hand some chain ports to the chains of its partitions first
# (partition_chains: port chain, instance, the instance's chain), and give
# the rest of its flops to the others.
proc stitch_scan_chains {} {
  global scan_chains synchronizer_first_stage
  if {![info exists ::partition_chains]} {
    set ::partition_chains {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    switch [clock_port $inst] {
      clk     { lappend core_flops $entry }
      pclk    { lappend apb_flops $entry }
      default { error "flop [$inst getName] is on clock [clock_port $inst]" }
    }
  }

  file mkdir $::build_dir/place
  set record [open $::build_dir/place/scan_chains.txt w]

  set own_chains [expr {$scan_chains - [llength $::partition_chains] - ([llength $apb_flops] > 0)}]

  # Put the level's own flops nearest each partition's chain pins behind
  # that chain, so that every core chain comes out about as long
  set chains {}
  set extra 0
  if {[llength $::partition_chains] && [info exists ::partition_chain_length]} {
    set total [expr {[llength $core_flops] + [llength $::partition_chains] * $::partition_chain_length}]
    set target [expr {$total / ([llength $::partition_chains] + $own_chains)}]
    set extra [expr {max(0, $target - $::partition_chain_length)}]
  }
  foreach entry $::partition_chains {
    lassign $entry port_chain instance_name instance_chain
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
      set instance [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
    }
    if {$instance eq "NULL" || $extra == 0} {
      lappend chains {}
      continue
    }
    set pin [[$instance findITerm "scan_in\[$instance_chain\]"] getBBox]
    set pin_x [expr {[$pin xCenter] / double($dbu)}]
    set pin_y [expr {[$pin yCenter] / double($dbu)}]
    set by_distance [lsort -real -index 3 [lmap entry $core_flops {
      lassign $entry inst x y
      list $inst $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]]
    lappend chains [strip_order [lmap entry [lrange $by_distance 0 [expr {$extra - 1}]] {lrange $entry 0 2}]]
    set core_flops [lmap entry [lrange $by_distance $extra end] {lrange $entry 0 2}]
  }
  set by_x [lsort -real -index 1 $core_flops]
  set count [llength $by_x]
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    set first [expr {$chain * $count / $own_chains}]
    set last [expr {($chain + 1) * $count / $own_chains - 1}]
    lappend chains [strip_order [lrange $by_x $first $last]]
  }
  if {[llength $apb_flops]} {
    lappend chains [strip_order $apb_flops]
  }

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    foreach entry [lindex $chains $chain] {
      lappend flops [lindex $entry 0]
    }

    # Move a synchronizer's first stage off the chain end, because its output
    # would then reach scan_out as a crossing.
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
      if {![string match $synchronizer_first_stage [[lindex $flops $index] getName]]} {
        break
      }
    }
    if {$index != [llength $flops] - 1} {
      set tail [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $tail
    }

    # Connect scan_in to the head and each QN to the next SI. The data
    # inverts at every flop, because the scan flops have only QN.
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }

    # Enter a partition's own chain first, whose scan pins the synthesized
    # netlist leaves tied, and put the level's flops behind it. Its scan input
    # then stays the port's, which functional mode holds.
    set members {}
    if {$chain < [llength $::partition_chains]} {
      lassign [lindex $::partition_chains $chain] port_chain instance_name instance_chain
      set instance [$block findInst $instance_name]
      if {$instance eq "NULL"} {
        set instance [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
      }
      if {$instance eq "NULL"} {
        error "scan: no partition instance $instance_name"
      }
      set chain_in [$instance findITerm "scan_in\[$instance_chain\]"]
      set chain_out [$instance findITerm "scan_out\[$instance_chain\]"]
      foreach iterm [list $chain_in $chain_out] {
        set old [$iterm getNet]
        $iterm disconnect
        remove_unread_driver $old
      }
      $chain_in connect $previous
      regsub -all {[^A-Za-z0-9_]} $instance_name _ safe_name
      set previous [odb::dbNet_create $block "scan_${safe_name}_$instance_chain"]
      $chain_out connect $previous
      lappend members $instance
    }

    foreach flop $flops {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN]]
      lappend members $flop
    }
    set flops $members

    # Hand scan_out from its constant driver to the tail, and remove the
    # driver, because a buffer left on the old net drives a net of the
    # port's name that sign-off reads as a second driver
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    remove_unread_driver $old_net
    $output connect $previous
    puts $record "$chain [lmap flop $flops {$flop getName}]"
    puts "scan: chain $chain has [llength $flops] flops"
  }
  close $record
}

# Split placed points into clusters of at most a given size by halving the longer side
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] [split_points [lrange $sorted $half end] $size]]
}

# Walk the scan_en tree through buffers and inverter pairs, and give its
# driver count and largest fanout
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  return [list $buffers $widest]
}

# Buffer scan_en as a tree of clusters, leaves first, unless placement has
# already buffered it within the fanout limit
proc build_scan_enable_tree {} {
  global scan_enable_fanout scan_enable_buffer
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set root [[$block findBTerm scan_en] getNet]

  # Start from every sink of the port
  set points {}
  foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }

  set level 0
  set buffers 0
  while {[llength $points] > $scan_enable_fanout} {
    set next {}
    foreach cluster [split_points $points $scan_enable_fanout] {
      set name "scan_enable_${level}_$buffers"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      set x 0.0
      set y 0.0
      foreach point $cluster {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr buffers
    }
    set points $next
    incr level
  }
  lassign [scan_enable_tree] total widest
  puts "scan: scan_en tree of $total buffers ($buffers added here), largest fanout $widest"
}
