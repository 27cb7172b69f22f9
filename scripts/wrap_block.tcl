#!/usr/bin/env tclsh
# A top that holds one instance of the block, port for port:
# tclsh scripts/wrap_block.tcl NETLIST DESIGN TOP INSTANCE OUT.v

lassign $argv netlist design top instance out
set file [open $netlist]
set text [read $file]
close $file

set inside 0
set ports {}
foreach line [split $text \n] {
  if {[regexp "^\\s*module\\s+$design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);} \
    $line -> direction range names]} {
    foreach name [split $names ,] {
      lappend ports [list [string trim $name] $direction $range]
    }
  }
}
if {[llength $ports] == 0} {
  puts stderr "wrap_block: $netlist has no ports of module $design"
  exit 1
}

set file [open $out w]
puts $file "// Written by scripts/wrap_block.tcl from $design's netlist"
puts $file "module $top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $file "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $file "  $design $instance ("
puts $file [join [lmap port $ports { format "    .%s(%s)" [lindex $port 0] [lindex $port 0] }] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
