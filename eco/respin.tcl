# Ginan-GC metal-only respin

source [file join [file dirname [info script]] .. flow $::env(DESIGN) setup.tcl]
set respin_dir $::env(RESPIN_DIR)
file mkdir $respin_dir
set ::clock_tree_built 1
load_design $::env(RESPIN_BASE)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$::env(RESPIN_BASE)/$design.spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Name lookups
# The database keeps the brackets of escaped names behind a backslash, and
# synthesis adds the flop kind to each register name, so registers are
# looked up by their RTL name.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_[A-Z_]+$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "respin: no single register $name in the base"
  }
  return [dict get $registers $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "respin: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "respin: [$inst getName]/$name is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Follow a net back through buffers and inverters to the gate that makes it,
# keeping count of the inversions
proc source_gate {net} {
  set inverted 0
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list $net "" $inverted]
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net $inst $inverted]
    }
  }
}

# Tell whether a register lies in the fan-in of a net within a few gates
proc reaches {net target depth} {
  set front [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set inst [lindex [source_gate $net] 1]
      if {$inst eq "" || [dict exists $seen $inst]} {
        continue
      }
      if {$inst eq $target} {
        return 1
      }
      dict set seen $inst 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [input_pins $inst] {
        if {[$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return 0
}

# Find the single input of a gate whose net satisfies a test
proc input_where {inst test} {
  set found {}
  foreach iterm [input_pins $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [uplevel 1 [list apply [list net $test] $net]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "respin: [llength $found] inputs of [$inst getName] ([master_of $inst]) pass the test $test"
  }
  return [lindex $found 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Report a pin's slack
proc slack_at {label iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sta_pin [get_pins [string map {\\ {}} $name]]
  puts [format "respin slack: %s %s setup %.1f ps hold %.1f ps" $label $name \
    [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}

# Spare cells
# A spare is free while every input sits on its kit's tie net. Each gate of a
# change takes the nearest free spare of its kind to the point that it serves.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> kit kind] && $kind ne "tie"} {
    lappend spares [list $inst $kit $kind {*}[location $inst]]
  }
}
set taken {}
set held {}
proc take_spare {kind point change} {
  global spares taken used
  lassign $point x y
  set best ""
  set best_distance 1e9
  foreach spare $spares {
    lassign $spare inst kit spare_kind spare_x spare_y
    if {$spare_kind ne $kind || [lsearch -exact $taken $inst] >= 0} {
      continue
    }
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set free 1
    foreach iterm [input_pins $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${kit}_low"} {
        set free 0
      }
    }
    if {$free} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "respin: no free $kind spare"
  }
  # Free the spare for its edits, and keep it untouched again afterwards
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
    lappend ::held $best
  }
  lappend taken $best
  dict lappend used $change [$best getName]
  puts [format "respin: change %s takes %s, %.1f um from its point" $change [$best getName] $best_distance]
  return $best
}

# Connect a pin to a net, or give an output a net of its own
set edits 0
proc join_pin {inst name net} {
  global edits
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr edits
  puts "respin: [$inst getName]/$name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

proc output_net {inst name label} {
  global block
  set net [odb::dbNet_create $block "respin_$label"]
  join_pin $inst $name $net
  return $net
}

# Note each net's pins, to find the nets that the edits touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set used [dict create]

# Change a: credit reserve
# The base sets issue_allowed with an AO21, !reset & z | next[0], where z is
# the inverse of an AND5 of the zero tests of bits 7 to 1 of
# t = credits + credit_seen. Each credits flop's D is its bit of the next
# count with the reset applied. The respin keeps both gates:
#   next > 2 = t[7:2] != 0 | next[1] & next[0]
# An AO22 of the D nets of credits[1] and credits[0] takes the AO21's next[0]
# input. The AND5's bit 1 test goes to a spare NAND2 whose inputs stay on its
# kit's tie-low net, so that it gives a constant 1 and the AND5 tests t[7:2]
# alone. The bit 1 test is the AO22's term, which the AO21 ORs in anyway.
# Fed from the D nets instead, the NAND2 would put the reset tree ahead of the
# AND5, which cost 119 ps of setup on R109.
set issue_allowed [register u_copy_issue.issue_allowed]
set credit_0 [register {u_copy_issue.credits[0]}]
set credit_1 [register {u_copy_issue.credits[1]}]
set credit_seen [register u_copy_issue.credit_seen]
set next_0 [pin_net $credit_0 D]
set next_1 [pin_net $credit_1 D]

# Find the AO21 and its three inputs
lassign [source_gate [pin_net $issue_allowed D]] - issue_gate issue_inverted
if {![string match AO21* [master_of $issue_gate]] || $issue_inverted || [pin_net $issue_gate B] ne $next_0} {
  error "respin: issue_allowed is not set by an AO21 of the zero compare and bit 0 of the next count"
}
# Tell the zero compare from the reset term by its AND5, since synthesis may
# take the reset from another copy of the reset net than the count's own
set compare_pin [input_where $issue_gate {expr {$net ne $::next_0 && [set gate [lindex [source_gate $net] 1]] ne ""
  && [string match AND5* [master_of $gate]]}}]
lassign [source_gate [$compare_pin getNet]] - zero_gate zero_inverted
if {![string match AND5* [master_of $zero_gate]] || !$zero_inverted} {
  error "respin: the zero compare of issue_allowed is not an inverted AND5"
}

# Find the bit 1 test among the AND5's inputs, the one made from credits[1] and credit_seen
set bit_1_pin [input_where $zero_gate {expr {[reaches $net $::credit_1 1] && [reaches $net $::credit_seen 1]}}]
puts "respin: change a at [$issue_gate getName] and [$zero_gate getName], bit 1 test [[$bit_1_pin getNet] getName], next count bits 1 and 0 [$next_1 getName] [$next_0 getName]"

puts "respin: slack before the edits"
slack_at "a issue_allowed" [pin $issue_allowed D]
slack_at "a compare" [pin $zero_gate Y]

# Take both low bits of the next count into the AO21, and hold the AND5's
# bit 1 test at 1 from a NAND2 whose inputs stay low
set low_ao [take_spare ao22x1 [location $issue_gate] a]
set low_nand [take_spare nand2x1 [location $zero_gate] a]
join_pin $low_ao A1 $next_1
join_pin $low_ao A2 $next_0
join_pin $low_ao B1 $next_1
join_pin $low_ao B2 $next_0
join_pin $issue_gate B [output_net $low_ao Y credit_low]
join_pin $zero_gate [[$bit_1_pin getMTerm] getName] [output_net $low_nand Y credit_bit_1_high]

# Change b: corrected sticky bit
# The flop is a spare SDFH. It holds the bit as synthesis holds every
# register here, so its QN is the complement:
#   D = !local_reset & (corrected_any | sticky & !(access_data[5] & status_write))
# Its reset, status write and access bit come from the gate that sets the
# uncorrectable sticky bit (bit 6) the same way.
set corrected_any [register {u_register_file.g_counter[4].sources_any}]
set uncorrectable [register u_register_file.uncorrectable_sticky]
set access_6 [register {u_register_file.access_data[6]}]
set access_5 [register {u_register_file.access_data[5]}]
set local_reset [register u_register_file.local_reset]
set read_5 [register {u_register_file.apb_read_data[5]}]
set blocklist_5 [register {u_register_file.blocklist_base[5]}]

# Find the reset at the uncorrectable bit's set gate, as local_reset itself
lassign [source_gate [pin_net $uncorrectable D]] - set_gate
set reset_net ""
foreach iterm [input_pins $set_gate] {
  lassign [source_gate [$iterm getNet]] - source inverted
  if {$source eq $local_reset && $inverted} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  error "respin: the sticky bits' reset is not local_reset"
}

# Find the status write, the partner of access_data[6] in an AND group of the
# set gate or of a gate that feeds it
set gates [list $set_gate]
foreach iterm [input_pins $set_gate] {
  set inst [lindex [source_gate [$iterm getNet]] 1]
  if {$inst ne "" && ![[$inst getMaster] isSequential]} {
    lappend gates $inst
  }
}
set write_net ""
foreach gate $gates {
  foreach iterm [input_pins $gate] {
    lassign [source_gate [$iterm getNet]] - source inverted
    if {$source ne $access_6 || !$inverted} {
      continue
    }
    set group [string index [[$iterm getMTerm] getName] 0]
    set partners {}
    foreach other [input_pins $gate] {
      if {$other ne $iterm && [string index [[$other getMTerm] getName] 0] eq $group} {
        lappend partners [$other getNet]
      }
    }
    if {[llength $partners] == 1} {
      set write_net [lindex $partners 0]
    }
  }
}
if {$write_net eq ""} {
  error "respin: no status write term at the uncorrectable sticky bit"
}

# Take bit 5 of the access data from an inverter of its QN
set access_net ""
foreach iterm [[pin_net $access_5 QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
    set access_net [pin_net $inst Y]
    break
  }
}
if {$access_net eq ""} {
  error "respin: access_data[5] has no inverter on its QN"
}

# Find the status read select, paired with the uncorrectable bit's QN in an
# OR group of bit 6's read gate, where it stands as its complement. The bit's
# own set gate can be an OAI with an OR group on QN too, so inverting gates
# are passed over.
set selects {}
foreach iterm [[pin_net $uncorrectable QN] getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match OA* [master_of $gate]] || [string match OAI* [master_of $gate]]} {
    continue
  }
  set group [string index [[$iterm getMTerm] getName] 0]
  foreach other [input_pins $gate] {
    set name [[$other getMTerm] getName]
    if {[string index $name 0] eq $group && [$other getNet] ne [pin_net $uncorrectable QN]} {
      lappend selects [$other getNet]
    }
  }
}
set selects [lsort -unique $selects]
if {[llength $selects] != 1} {
  error "respin: [llength $selects] status read selects at the uncorrectable bit's read gate"
}
set select_inverted [lindex $selects 0]

# Find bit 5's read value, the input of its data gate that reads blocklist_base[5]
lassign [source_gate [pin_net $read_5 D]] - read_gate
set value_pin [input_where $read_gate {reaches $net $::blocklist_5 8}]
set read_value [$value_pin getNet]
puts "respin: change b at [$read_gate getName], reset [$reset_net getName], status write [$write_net getName], access bit [$access_net getName], read select inverted [$select_inverted getName], read value [$read_value getName]"

puts "respin: slack before the edits"
slack_at "b read data" [pin $read_5 D]
slack_at "b read value" [pin [lindex [source_gate $read_value] 1] Y]

# Build the next state beside the uncorrectable bit, the read term beside the read gate
set point [location $uncorrectable]
set flop [take_spare sdfhx1 $point b]
set clear_ao [take_spare ao22x1 $point b]
set hold_nand [take_spare nand2x1 $point b]
set hold_inv [take_spare invx1 $point b]
set next_nor [take_spare nor2x1 $point b]
set point [location $read_gate]
set select_nor [take_spare nor2x1 $point b]
set read_ao [take_spare ao22x1 $point b]

# Set the bit on a corrected read, and clear it on a status write with bit 5
set sticky_inverted [output_net $flop QN corrected_sticky_n]
join_pin $clear_ao A1 $access_net
join_pin $clear_ao A2 $write_net
join_pin $clear_ao B1 $sticky_inverted
join_pin $clear_ao B2 $sticky_inverted
join_pin $hold_nand A [pin_net $corrected_any QN]
join_pin $hold_nand B [output_net $clear_ao Y corrected_clear]
join_pin $hold_inv A [output_net $hold_nand Y corrected_hold]
join_pin $next_nor A $reset_net
join_pin $next_nor B [output_net $hold_inv Y corrected_drop]
join_pin $flop D [output_net $next_nor Y corrected_next]

# OR the bit into read value bit 5 under the status read select
join_pin $select_nor A $select_inverted
join_pin $select_nor B $sticky_inverted
set status_bit [output_net $select_nor Y corrected_status]
join_pin $read_ao A1 $status_bit
join_pin $read_ao A2 $status_bit
join_pin $read_ao B1 $read_value
join_pin $read_ao B2 $read_value
join_pin $read_gate [[$value_pin getMTerm] getName] [output_net $read_ao Y corrected_read]

# Name the flop's register for the equivalence check, as synthesis would
regsub {uncorrectable_sticky} [string map {\\ {}} [$uncorrectable getName]] corrected_sticky register_name
set names [open $respin_dir/registers.txt w]
puts $names "[$flop getName] $register_name"
close $names

# Clock the flop from its nearest leaf of clk, ungated
proc on_clk {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
          return 1
        }
      }
      return 0
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [pin_net $inst A]
  }
}
lassign [location $flop] flop_x flop_y
set leaf ""
set leaf_distance 1e9
set checked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [location $inst] x y
  if {abs($x - $flop_x) > 30 || abs($y - $flop_y) > 30} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [lsearch -exact $checked $clock] >= 0} {
    continue
  }
  lappend checked $clock
  if {![on_clk $clock]} {
    continue
  }
  lassign [location [[driver $clock] getInst]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $leaf_distance} {
    set leaf $clock
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "respin: no leaf of clk within 30 um of [$flop getName]"
}
join_pin $flop CLK $leaf
puts [format "respin: %s joins clock leaf %s, whose buffer is %.1f um away" [$flop getName] [$leaf getName] $leaf_distance]

# Join the scan chain after the nearest flop of that leaf whose QN feeds the
# next flop's SI directly, with that flop's scan enable
set scan_before ""
set scan_distance 1e9
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || ![string match SDFH* [master_of $inst]]} {
    continue
  }
  set next ""
  foreach load [[pin_net $inst QN] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
      set next $load
    }
  }
  lassign [location $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$next ne "" && $distance < $scan_distance} {
    set scan_before $inst
    set scan_after $next
    set scan_distance $distance
  }
}
if {$scan_before eq ""} {
  error "respin: no scan flop on [$leaf getName] to follow"
}
join_pin $flop SI [pin_net $scan_before QN]
join_pin $flop SE [pin_net $scan_before SE]
join_pin [$scan_after getInst] SI $sticky_inverted
puts "respin: [$flop getName] joins the scan chain after [$scan_before getName], before [[$scan_after getInst] getName]"

# Write the chain record with the new flop in place
set record_in [open $::env(RESPIN_CHAINS_IN)]
set record_out [open $respin_dir/scan_chains.txt w]
set placed 0
while {[gets $record_in line] >= 0} {
  set position [lsearch -exact $line [$scan_before getName]]
  if {$position >= 1} {
    set line [linsert $line [expr {$position + 1}] [$flop getName]]
    incr placed
  }
  puts $record_out $line
}
close $record_in
close $record_out
if {$placed != 1} {
  error "respin: [$scan_before getName] is in $placed chains of the record"
}

foreach inst $held {
  $inst setDoNotTouch 1
}

# Record the gates of each change
set record [open $respin_dir/changes.txt w]
foreach change [dict keys $used] {
  puts $record "$change [dict get $used $change]"
}
close $record
puts "respin: $edits pin edits"

# Route the touched nets
# Every net whose pins changed loses its wires, the kits' tie nets and the
# clock leaf included, and the router brings them back over the fixed
# placement. Fill stays where it is, because a metal-only change keeps every
# cell.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "respin: [llength $touched] nets rerouted: [lsort $touched]"
global_route -end_incremental -allow_congestion

set route_rounds 4
for {set round 1} {1} {incr round} {
  detailed_route \
    -output_drc $respin_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  set report [open $respin_dir/drc.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type} $text]
  if {$markers == 0} {
    break
  }
  if {$round == $route_rounds} {
    error "respin: detailed routing left $markers violations after $round rounds, see $respin_dir/drc.rpt"
  }
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  global_route -start_incremental
  foreach source $names {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  puts "respin: round $round left $markers violations, rerouting [llength $names] nets"
}
puts "respin: detailed routing left no violations"
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $respin_dir/$design.odb
write_def $respin_dir/$design.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $respin_dir/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $respin_dir/$design.spef
}

# Timing after the edits
puts "respin: slack after the edits"
slack_at "a issue_allowed" [pin $issue_allowed D]
slack_at "a compare" [pin $zero_gate Y]
slack_at "a low bits" [pin $low_ao Y]
slack_at "b read data" [pin $read_5 D]
slack_at "b read term" [pin $read_ao Y]
slack_at "b sticky next" [pin $flop D]
slack_at "b sticky scan in" [pin $flop SI]
slack_at "b chain next" $scan_after
set timing_report $respin_dir/timing.rpt
report_checks -corner slow -path_delay max -to [get_pins [string map {\\ {}} "[$issue_allowed getName]/D"]] -format full_clock_expanded > $timing_report
report_checks -corner slow -path_delay max -to [get_pins [string map {\\ {}} "[$read_5 getName]/D"]] -format full_clock_expanded >> $timing_report
report_checks -corner slow -path_delay max -to [get_pins [$flop getName]/D] -format full_clock_expanded >> $timing_report
report_checks -corner fast -path_delay min -through [get_pins [$flop getName]/QN] -format full_clock_expanded >> $timing_report
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
puts "respin: timing paths in $timing_report"

set summary [open $respin_dir/slack.txt w]
puts $summary "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $summary "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
close $summary
