# Rename registers of a netlist

lassign $argv source target names

set file [open $source]
set text [read $file]
close $file

# Give each listed instance its register's name, as an escaped identifier
set file [open $names]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line old new
  set pattern "(\\s)[string map {. \\. \[ \\\[ \] \\\] $ \\$} $old](\\s+\\()"
  set count [regsub -all $pattern $text "\\1\\\\[string map {& \\& \\ \\\\} $new] \\2" text]
  if {$count != 1} {
    puts stderr "rename_register: $old is named $count times in $source"
    exit 1
  }
  puts "rename_register: $old is now $new"
}
close $file

set file [open $target w]
puts -nonewline $file $text
close $file
