# Ginan-GC hand-off views

source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]

foreach name {VIEW DATABASE SPEF GDS VIEWS_DIR WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set view $::env(VIEW)
set database $::env(DATABASE)
set spef $::env(SPEF)
set gds $::env(GDS)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set constraints_dir [file normalize [file dirname [info script]]/../constraints]
file mkdir $views_dir $work_dir

# Stop on a missing or empty file
proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "views: $path is missing or empty"
  }
}

# Report a written view
proc written {path} {
  require_file $path
  puts "views: wrote $path ([file size $path] bytes)"
}

# Cell and macro Liberty of one corner
# The TT and FF cell files follow the SS names. The SRAMs have a typical view only.
proc corner_liberty {corner} {
  global liberty_files
  set process [string toupper $corner]
  set files [string map [list _SS_ _${process}_ _ss.lib _${corner}.lib] $liberty_files(slow)]
  foreach file $files {
    require_file $file
  }
  return $files
}

# Worst setup and hold slack, as the SDC round trip compares them
proc worst_slacks {} {
  return [list [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]]
}

# Run a command, echo its messages and return them
proc with_messages {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  return $messages
}

# Stop where two name lists differ
proc compare_names {what found expected} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $found] != [llength $expected] || [llength $missing] || [llength $extra]} {
    error "views: $what has [llength $found] pins for [llength $expected] ports,\
      missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  puts "views: $what pins match the [llength $expected] ports"
}

# First table entry of one arc in a model
# The model gives a clock-to-output arc twice, with the early times in the group that has an sdf_cond.
proc first_value {text pin type table late} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "views: no pin $pin"
  }
  set end [string first "\n    \}\n" $text $start]
  set groups [lrange [split [string map [list "timing() \{" \x01] [string range $text $start $end]] \x01] 1 end]
  foreach group $groups {
    if {![regexp "timing_type : $type;" $group] || [regexp {sdf_cond} $group] == $late} {
      continue
    }
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{\s*values\("([-0-9.eE]+)}]
    if {[regexp $pattern $group -> value]} {
      return $value
    }
  }
  error "views: no $type $table on $pin"
}

# Names of all ports and of the signal ports
proc block_ports {} {
  set ports {}
  set signal_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports [$bterm getName]
    }
  }
  return [list [lsort $ports] [lsort $signal_ports]]
}

# Read the routed block for timing
proc read_routed {} {
  global database spef
  require_file $database
  require_file $spef
  read_db $database
  read_spef $spef
  set block [ord::get_db_block]
  puts "views: read [$block getName], [llength [$block getInsts]] instances, with [file tail $spef]"
}

puts "views: $view"

switch -- $view {
  abstract {
    require_file $database
    read_db $database
    set block [ord::get_db_block]
    puts "views: [$block getName] has [llength [$block getBTerms]] ports"

    # Abstract with the used layers blocked whole
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    written $views_dir/$design.lef

    # Netlists
    # The plain netlist leaves out taps, fillers and decaps, which carry no logic.
    # The one with supplies keeps every cell, as LVS needs them.
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$design.v
    written $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
    written $views_dir/${design}_pg.v
  }

  func -
  shift {
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
      foreach file $liberty_files($corner) {
        read_liberty -corner $corner $file
      }
    }
    read_routed

    # Resolve the port budgets against the routed tree
    set source $constraints_dir/${design}_$view.sdc
    require_file $source
    set ::clock_tree_built 1
    read_sdc $source
    set_propagated_clock [all_clocks]

    write_sdc $views_dir/${design}_$view.sdc

    # Drop the slow library's name from the port drivers
    # The writer names the library of the first corner, which a session
    # at another corner does not load. The cell name alone serves every corner.
    set file [open $views_dir/${design}_$view.sdc]
    set text [read $file]
    close $file
    set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set file [open $views_dir/${design}_$view.sdc w]
    puts -nonewline $file $text
    close $file
    puts "views: $drivers port drivers no longer name a library"
    written $views_dir/${design}_$view.sdc

    # Keep the slack for the round trip
    set slacks [worst_slacks]
    set file [open $work_dir/${view}_slack.txt w]
    puts $file $slacks
    close $file
    puts "views: $view worst setup and hold slack $slacks ps"
  }

  ss -
  tt -
  ff {
    foreach file [corner_liberty $view] {
      read_liberty $file
    }
    read_routed

    # Copy the functional SDC without set_driving_cell
    # A driving cell on the ports would be counted into every arc of the model,
    # and the top adds its own driver again.
    set source $constraints_dir/${design}_func.sdc
    require_file $source
    set file [open $source]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set dropped [expr {[llength $lines] - [llength $kept]}]
    if {$dropped == 0} {
      error "views: no set_driving_cell line in $source"
    }
    set model_sdc $work_dir/${design}_func_$view.sdc
    set file [open $model_sdc w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "views: dropped $dropped set_driving_cell line(s) from [file tail $source]"

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    puts "views: $view worst setup and hold slack [worst_slacks] ps"

    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    written $views_dir/${design}_$view.lib
  }

  check {
    foreach name [list $design.lef $design.v ${design}_pg.v ${design}_func.sdc ${design}_shift.sdc \
                    ${design}_ss.lib ${design}_tt.lib ${design}_ff.lib $design.spef $design.gds] {
      require_file $views_dir/$name
    }

    # Compare the copies with their sources
    foreach {copy source} [list $views_dir/$design.spef $spef $views_dir/$design.gds $gds] {
      if {[file size $copy] != [file size $source]} {
        error "views: $copy has [file size $copy] bytes, $source has [file size $source]"
      }
    }

    # Collect the ports of the block
    require_file $database
    read_db $database
    set block [ord::get_db_block]
    lassign [block_ports] ports signal_ports
    puts "views: block has [llength $ports] ports, [llength $signal_ports] of them signals"

    # Read the abstract back
    set messages [with_messages {read_lef $views_dir/$design.lef}]
    if {[regexp {WARNING|ERROR} $messages]} {
      error "views: $design.lef read with messages"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || $master eq ""} {
      error "views: $design.lef has no macro $design"
    }
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "views: macro $design is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    compare_names $design.lef $pins $ports

    # Take one arc from each corner
    set output_late "clk to $view_arc_output, late"
    set output_early "clk to $view_arc_output, early"
    set arcs [dict create \
      $output_late                [list $view_arc_output rising_edge cell_rise 1] \
      $output_early               [list $view_arc_output rising_edge cell_rise 0] \
      "$view_arc_input setup"     [list $view_arc_input setup_rising rise_constraint 1] \
      "$view_arc_input hold"      [list $view_arc_input hold_rising rise_constraint 1]]
    set values {}
    foreach corner {ss tt ff} {
      set file [open $views_dir/${design}_$corner.lib]
      set text [read $file]
      close $file
      if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] ||
          ![regexp {nom_temperature : ([-0-9.]+);} $text -> temperature]} {
        error "views: ${design}_$corner.lib has no nominal voltage or temperature"
      }
      puts "views: $corner at $voltage V and $temperature C"
      dict for {label arc} $arcs {
        dict set values $label $corner [first_value $text {*}$arc]
      }
    }
    puts [format "views: %-28s %9s %9s %9s" "arc (ps, first table entry)" ss tt ff]
    dict for {label corner_values} $values {
      puts [format "views: %-28s %9s %9s %9s" $label {*}[dict values $corner_values]]
    }

    # A view that was written with another corner loaded breaks this order
    foreach label [list $output_late $output_early] {
      lassign [dict values [dict get $values $label]] slow typical fast
      if {!($slow > $typical && $typical > $fast)} {
        error "views: $label is $slow, $typical and $fast ps at ss, tt and ff, not slowest at ss and fastest at ff"
      }
    }
    puts "views: every corner has its own clock-to-output"
  }

  check_ss -
  check_tt -
  check_ff {
    set library ${design}_[string range $view 6 end]
    require_file $views_dir/$library.lib
    require_file $database
    read_db $database
    lassign [block_ports] ports signal_ports

    # Read the model back
    # Outputs that are tied off have no arc, which the reader warns of (STA-9716).
    set messages [with_messages {read_liberty $views_dir/$library.lib}]
    foreach line [split $messages \n] {
      if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-9716*} $line]} {
        error "views: $library.lib: $line"
      }
    }
    if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
      error "views: $library.lib has no cell $design"
    }
    set pins [lsort [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
    compare_names $library.lib $pins $signal_ports
  }

  check_func -
  check_shift {
    set mode [string range $view 6 end]
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
      foreach file $liberty_files($corner) {
        read_liberty -corner $corner $file
      }
    }
    read_routed

    # Read the written SDC back and time it as before
    set written_sdc $views_dir/${design}_$mode.sdc
    require_file $written_sdc
    require_file $work_dir/${mode}_slack.txt
    set messages [with_messages {read_sdc $written_sdc}]
    if {[regexp {WARNING|ERROR} $messages]} {
      error "views: [file tail $written_sdc] read with messages"
    }
    set file [open $work_dir/${mode}_slack.txt]
    set expected [string trim [read $file]]
    close $file
    set slacks [worst_slacks]
    if {$slacks ne $expected} {
      error "views: [file tail $written_sdc] gives setup and hold slack $slacks ps, the source SDC $expected"
    }
    puts "views: [file tail $written_sdc] gives the same setup and hold slack, $slacks ps"
  }

  default {
    error "views: unknown view $view"
  }
}
