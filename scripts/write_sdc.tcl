#!/usr/bin/env tclsh
# Self-contained SDC of one mode at one corner: tclsh scripts/write_sdc.tcl MODE.sdc ARRIVALS CORNER OUT.sdc

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/write_sdc.tcl MODE.sdc ARRIVALS CORNER OUT.sdc"
  exit 2
}
lassign $argv source_sdc arrivals_file corner out_sdc
set arrival_script /opt/signoff/sdc.tcl
set self [file normalize [info script]]

# measured arrivals
set arrival {}
set file [open $arrivals_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[scan $line "%s %f %f %f %d" clock early late mean count] != 5} {
    error "write_sdc: $arrivals_file: can't read '$line'"
  }
  dict set arrival $clock [dict create early $early late $late mean $mean count $count]
}
close $file

set output {}
set printed {}
set lines {}

proc emit {text} {
  lappend ::output $text
}

proc number {value} {
  set text [format %.2f $value]
  regsub {\.?0+$} $text "" text
  return [expr {$text in {"" "-"} ? "0" : $text}]
}

# Comments that lead the command's paragraph, and those right above the
# command, each once, with a blank line before them
proc comment_block {text first} {
  set last $first
  while {[regexp {^\s*#} [lindex $text [expr {$last - 1}]]]} {
    incr last
  }
  return $last
}

proc comments_for {frame} {
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    return
  }
  set path [dict get $frame file]
  set line [dict get $frame line]
  if {![dict exists $::lines $path]} {
    set file [open $path]
    dict set ::lines $path [split [read $file] \n]
    close $file
  }
  set text [dict get $::lines $path]
  set paragraph $line
  while {$paragraph > 1 && [string trim [lindex $text [expr {$paragraph - 2}]]] ne ""} {
    incr paragraph -1
  }
  set above $line
  while {$above > 1 && [regexp {^\s*#} [lindex $text [expr {$above - 2}]]]} {
    incr above -1
  }
  set blocks {}
  if {$paragraph < $line && [regexp {^\s*#} [lindex $text [expr {$paragraph - 1}]]]} {
    lappend blocks $paragraph
  }
  if {$above < $line && $above != $paragraph} {
    lappend blocks $above
  }
  foreach first $blocks {
    if {[dict exists $::printed $path:$first]} {
      continue
    }
    dict set ::printed $path:$first 1
    emit ""
    set last [comment_block $text $first]
    for {set index $first} {$index < $last} {incr index} {
      emit [string trim [lindex $text [expr {$index - 1}]]]
    }
  }
}

proc caller {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::self} {
      return $frame
    }
  }
  return {}
}

proc quote {word} {
  if {[string match {\[*\]} $word] || [string is double -strict $word]} {
    return $word
  }
  return [list $word]
}

proc command {name args} {
  if {"-mean_arrival" in $args} {
    error "write_sdc: $name counts from a mean arrival, which only port delays can have written"
  }
  comments_for [caller]
  emit [join [concat [list $name] [lmap word $args { quote $word }]] " "]
}

# Object queries stay queries, written out with their patterns.
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  proc $name {args} "return \"\\\[$name \[join \[lmap word \$args { list \$word }\] { }\]\\\]\""
}
foreach name {all_inputs all_outputs all_clocks all_registers} {
  proc $name {args} "return \"\\\[$name\[join \[lmap word \$args { list \$word }\] { }\]\\\]\""
}
proc all_inputs {args} { return {[all_inputs]} }
proc all_outputs {args} { return {[all_outputs]} }
proc all_clocks {args} { return {[all_clocks]} }

foreach name {create_generated_clock set_clock_uncertainty set_propagated_clock set_case_analysis
  set_timing_derate set_driving_cell set_load set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_input_transition set_clock_latency set_clock_transition
  set_max_transition set_max_capacitance set_max_fanout group_path set_sense set_clock_sense} {
  proc $name {args} "command $name {*}\$args"
}

# Each clock's period goes into the title, so that the files of two speed
# grades tell themselves apart.
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  if {"-name" ni $args || "-period" ni $args} {
    error "write_sdc: create_clock without -name or -period: $args"
  }
  lappend ::periods "$name [number $period] ps"
  command create_clock {*}$args
}

# The budgets count from the mean arrival at the registers. A number here
# counts from the clock's edge at the port, so each gets the arrival added:
# the late one where the port's side of the path is late (an input's -max,
# an output's -min), the early one elsewhere, as a reference pin would give.
proc at_mean_arrival {clock} {
  if {![dict exists $::arrival $clock]} {
    error "write_sdc: no measured arrival of $clock"
  }
  dict set ::used $clock 1
  return [list -clock $clock -mean_arrival $clock]
}

proc mean_clock_arrival {clock args} {
  error "write_sdc: mean_clock_arrival has no written form; use at_mean_arrival"
}

proc port_delay {name arguments} {
  set mean ""
  set sides {}
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -mean_arrival {
        incr index
        set mean [lindex $arguments $index]
      }
      -max - -min {
        lappend sides $word
      }
      -clock - -reference_pin {
        lappend options $word [lindex $arguments [incr index]]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$mean eq ""} {
    command $name {*}$arguments
    return
  }
  if {[llength $positional] != 2} {
    error "write_sdc: $name with a mean arrival needs one delay and one object: $arguments"
  }
  lassign $positional delay objects
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  foreach side $sides {
    set late [expr {($name eq "set_input_delay") == ($side eq "-max")}]
    set shift [dict get $::arrival $mean [expr {$late ? "late" : "early"}]]
    set value [expr {$name eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    command $name {*}$options $side [number $value] $objects
  }
}
proc set_input_delay {args} { port_delay set_input_delay $args }
proc set_output_delay {args} { port_delay set_output_delay $args }

# Sign-off's arrival script is not read. The arrivals are stated once, where
# it was sourced.
rename source tcl_source
proc source {path} {
  if {[file normalize $path] eq [file normalize $::arrival_script]} {
    comments_for [caller]
    emit "# Mean arrival at the registers at $::corner, rising edge (ps), with the early and late"
    emit "# arrivals whose means give it. Each port delay below has one of them added, and"
    emit "# the files of the other corners differ from this one in those delays alone."
    dict for {clock times} $::arrival {
      emit [format "#   %-9s mean %s, early %s, late %s, over %d registers" $clock \
        [number [dict get $times mean]] [number [dict get $times early]] [number [dict get $times late]] \
        [dict get $times count]]
    }
    return
  }
  uplevel 1 [list tcl_source $path]
}

# OpenSTA's own variables are carried as they are set.
proc tool_variable {command operation} {
  set name [lindex $command 1]
  if {[llength $command] == 3 && [regexp {^(::)?sta_} $name]} {
    comments_for [caller]
    emit "set $name [quote [lindex $command 2]]"
  }
}
trace add execution set enter tool_variable

set ::clock_tree_built 1
set ::used {}
set ::periods {}
if {[catch {source $source_sdc} message]} {
  puts stderr "write_sdc: $source_sdc: $message"
  exit 1
}
trace remove execution set enter tool_variable
set output [concat [list "# Occlusion-PME, [file rootname [file tail $source_sdc]] mode at $corner (ps, fF)" \
  "# Clocks: [join $::periods {, }]" \
  "# Written by scripts/write_sdc.tcl from [file tail $source_sdc] and the arrivals of the routed layout"] $output]

set file [open $out_sdc w]
puts $file [join $output \n]
close $file
puts "write_sdc: $out_sdc, [llength $output] lines, budgets against [join [dict keys $::used] { and }]"
