#!/usr/bin/env tclsh
# A copy of a timing model with DELTA ps added to every delay value of the
# arcs into the pins that match PATTERN:
# tclsh scripts/skew_lib.tcl PATTERN DELTA IN.lib OUT.lib

lassign $argv pattern delta source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set pin ""
set pin_depth 0
set depth 0
set in_delay 0
set changed 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_depth [expr {$depth + 1}]
  }
  if {$pin ne "" && [string match $pattern $pin] && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
    set in_delay 1
  }
  if {$in_delay && [regexp {^(\s*(?:values\()?\s*)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set shifted [lmap value [split $numbers ,] { format %.2f [expr {$value + $delta}] }]
    set line "$head\"[join $shifted ,]\"$tail"
    incr changed
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$in_delay && [regexp {\}} $line]} {
    set in_delay 0
  }
  if {$pin ne "" && $depth < $pin_depth} {
    set pin ""
  }
  lappend out $line
}
if {$changed == 0} {
  puts stderr "skew_lib: no delay of a pin matching $pattern in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $out \n]
close $file
puts "skew_lib: $target, $changed rows of delays into $pattern moved by $delta ps"
