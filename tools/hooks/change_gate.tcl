# Change one gate of a netlist

lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# Find the buffer that drives the port
set escaped [string map {[ \\[ ] \\]} $port]
set pattern [string map [list PORT $escaped] {\n(\s*)BUF(x[0-9]+)(_ASAP7_75t_[A-Z]+)(\s+[^\s(]+\s*\([^;]*\.Y\(PORT\)\);)}]
if {![regexp -indices $pattern $text match]} {
  puts stderr "change_gate: no buffer drives $port in $source"
  exit 1
}

# Make it an inverter of the same size
set gate [string range $text {*}$match]
regsub $pattern $gate "\n\\1INV\\2\\3\\4" changed
set text [string replace $text {*}$match $changed]

set file [open $target w]
puts -nonewline $file $text
close $file
regexp {(INV\S+)\s+(\S+)} $changed -> master instance
puts "change_gate: $instance, which drives $port, is now $master in $target"
