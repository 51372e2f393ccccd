# ============================================================================
# remove_ports.tcl : output ports of a flat netlist become wires
# ============================================================================
# Arguments: netlist in, netlist out, port names.
lassign $argv source_file target_file
set ports [lrange $argv 2 end]

set input [open $source_file]
set text  [read $input]
close $input

# Port list of the module header
if {![regexp -indices {\mmodule\s+\S+\s*\(([^;]*)\);} $text -> list_range]} {
  puts stderr "$source_file: no module header"
  exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]

foreach port $ports {
  if {$port ni $names} {
    puts stderr "$source_file: no port $port"
    exit 1
  }
  set names [lsearch -all -inline -not -exact $names $port]
}
set text [string replace $text $first $last [join $names ",\n    "]]

# Declarations
foreach port $ports {
  set pattern "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?(\\s+$port;)"
  if {[regsub -line $pattern $text {\1wire\2\3} text] != 1} {
    puts stderr "$source_file: no single output declaration of $port"
    exit 1
  }
}

set output [open $target_file w]
puts -nonewline $output $text
close $output
