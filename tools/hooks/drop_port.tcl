# Drop an output port from a netlist

lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# Take the port off the module header
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set rest [string range $text [expr {$header_end + 1}] end]
set pattern [string map [list PORT $port] {,\s*PORT\M|\mPORT\s*,}]
set count [regsub $pattern $header "" header]
if {$count != 1} {
  puts stderr "drop_port: $port is not in the header of $source"
  exit 1
}

# Keep its drivers on a plain wire
set pattern [string map [list PORT $port] {output(\s+\[[0-9:]+\])?\s+PORT\s*;}]
if {![regsub $pattern $rest "wire\\1 $port;" rest]} {
  puts stderr "drop_port: no output declaration of $port in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file $header$rest
close $file
puts "drop_port: $port dropped from $target"
