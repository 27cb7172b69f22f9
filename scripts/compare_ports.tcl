#!/usr/bin/env tclsh
# Port slacks through the timing models against the flat block, and of the
# written constraints against sign-off's:
# tclsh scripts/compare_ports.tcl WORK VIEWS DESIGN OPEN_LIST MODES CORNERS

if {[llength $argv] != 6} {
  puts stderr "usage: tclsh scripts/compare_ports.tcl WORK VIEWS DESIGN OPEN_LIST MODES CORNERS"
  exit 2
}
lassign $argv work views design open_list modes corners

# Tolerance of a port, in ps: interpolation and rounding in the model, plus
# what the assumed driver's delay can change by when the model stands for
# the port's wire, and the clock pin's, as a lumped capacitance.
set base_ps 1.0
set driver_ps_per_ff 2.1
# Written constraints may be tighter than sign-off's, never looser by more
# than the rounding of the arrivals and slacks and the distance between the
# mean arrival, from which the written budgets count, and the arrival of
# sign-off's reference register, which is chosen over all three corners.
# That distance was 0.67 ps at SS on the layout of run r35 and 0.77 ps on
# run r36, so we allow 1 ps at each end of a path from an input to an
# output.
set sdc_ps 2.0

set failures 0
set opens 0
proc report {status rule text} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  if {$status eq "OPEN"} {
    incr ::opens
  }
  puts "$status $rule $text"
}

proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 4} {
      error "$path: can't read '$line'"
    }
    lassign $line port direction setup hold
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} {
        error "$path: can't read '$line'"
      }
    }
    dict set slacks $port [list $direction $setup $hold]
  }
  close $file
  if {[dict size $slacks] == 0} {
    error "$path holds no port"
  }
  return $slacks
}

# Each pin of a model: its capacitance in fF and the clocks its arcs name
proc read_pins {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set depth 0
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth [expr {$depth + 1}]
      dict set found $pin [dict create capacitance 0.0 clocks {}]
    } elseif {$pin ne "" && $depth == $pin_depth && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set found $pin capacitance $value
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
      if {$clock ni [dict get $found $pin clocks]} {
        dict set found $pin clocks [concat [dict get $found $pin clocks] [list $clock]]
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth < $pin_depth} {
      set pin ""
    }
  }
  if {[dict size $found] == 0} {
    error "$path: no pin found"
  }
  return $found
}

# Listed open differences: PORT CHECK MODE CORNER KIND REASON, with glob patterns
set listed {}
if {[file exists $open_list]} {
  set file [open $open_list]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] < 6} {
      error "$open_list: can't read '$line'"
    }
    lappend listed [lrange $line 0 4]
  }
  close $file
}
set listed_used {}
set compared_kinds {}
proc listed_index {port check mode corner kind} {
  set index 0
  foreach row $::listed {
    lassign $row port_pattern check_pattern mode_pattern corner_pattern kind_pattern
    if {[string match $port_pattern $port] && [string match $check_pattern $check]
      && [string match $mode_pattern $mode] && [string match $corner_pattern $corner] && $kind eq $kind_pattern} {
      return $index
    }
    incr index
  }
  return -1
}

proc judge {kind mode corner port check reference value tolerance looser_only} {
  if {$reference eq "none" && $value eq "none"} {
    return ""
  }
  if {$reference eq "none" || $value eq "none"} {
    set miss "timed in one view only ($reference against $value)"
  } else {
    set difference [expr {$value - $reference}]
    set over [expr {$looser_only ? $difference > $tolerance : abs($difference) > $tolerance}]
    if {!$over} {
      return [list ok $difference]
    }
    set miss [format "%+.2f ps (%s against %s, tolerance %.2f)" $difference $value $reference $tolerance]
  }
  set index [listed_index $port $check $mode $corner $kind]
  if {$index >= 0} {
    dict set ::listed_used $index 1
    report OPEN $kind "$mode $corner $port $check $miss, listed"
  } else {
    report FAIL $kind "$mode $corner $port $check $miss"
  }
  return [list miss 0]
}

foreach mode $modes {
  foreach corner $corners {
    set model [file join $views ${design}_${mode}_$corner.lib]
    set flat_file [file join $work ports_flat_${mode}_$corner.txt]
    set abstract_file [file join $work ports_abstract_${mode}_$corner.txt]
    if {[catch {
      set flat [read_slacks $flat_file]
      set abstract [read_slacks $abstract_file]
      set pins [read_pins $model]
    } message]} {
      report FAIL abstract "$mode $corner: $message"
      continue
    }
    # through the model
    set worst 0.0
    set worst_port ""
    set compared 0
    set before $failures
    dict for {port entry} $flat {
      if {![dict exists $abstract $port]} {
        report FAIL abstract "$mode $corner $port missing from the model's timing"
        continue
      }
      lassign $entry direction flat_setup flat_hold
      lassign [dict get $abstract $port] - abstract_setup abstract_hold
      lassign [split $port @] pin row_clock
      if {![dict exists $pins $pin]} {
        report FAIL abstract "$mode $corner $pin is no pin of the model"
        continue
      }
      set pin_ff [expr {$direction eq "input" ? [dict get $pins $pin capacitance] : 0.0}]
      set clock_ff 0.0
      set clocks [expr {$row_clock eq "" ? [dict get $pins $pin clocks] : [list $row_clock]}]
      foreach clock $clocks {
        if {[dict exists $pins $clock] && $clock ne $pin} {
          set clock_ff [expr {max($clock_ff, [dict get $pins $clock capacitance])}]
        }
      }
      set tolerance [expr {$base_ps + $driver_ps_per_ff * ($pin_ff + $clock_ff)}]
      foreach check {setup hold} reference [list $flat_setup $flat_hold] value [list $abstract_setup $abstract_hold] {
        set result [judge abstract $mode $corner $port $check $reference $value $tolerance 0]
        if {[lindex $result 0] eq "ok"} {
          incr compared
          if {abs([lindex $result 1]) > abs($worst)} {
            set worst [lindex $result 1]
            set worst_port "$port $check"
          }
        }
      }
    }
    dict set compared_kinds [list $mode $corner abstract] 1
    report [expr {$failures == $before ? "PASS" : "NOTE"}] abstract [format "%s %s: %d port checks within tolerance, the largest difference %+.2f ps (%s)" \
      $mode $corner $compared $worst $worst_port]

    # written constraints against sign-off's
    set signoff_file [file join $work ports_signoff_${mode}_$corner.txt]
    if {![file exists $signoff_file]} {
      report NOTE sdc "$mode $corner: no port slacks under sign-off's constraints in $work, not compared"
      continue
    }
    if {[catch {set signoff [read_slacks $signoff_file]} message]} {
      report FAIL sdc "$mode $corner: $message"
      continue
    }
    set tightest 0.0
    set tightest_port ""
    set compared 0
    set before $failures
    dict for {port entry} $signoff {
      if {![dict exists $flat $port]} {
        report FAIL sdc "$mode $corner $port missing under the written constraints"
        continue
      }
      lassign $entry - signoff_setup signoff_hold
      lassign [dict get $flat $port] - flat_setup flat_hold
      foreach check {setup hold} reference [list $signoff_setup $signoff_hold] value [list $flat_setup $flat_hold] {
        set result [judge sdc $mode $corner $port $check $reference $value $sdc_ps 1]
        if {[lindex $result 0] eq "ok"} {
          incr compared
          if {[lindex $result 1] < $tightest} {
            set tightest [lindex $result 1]
            set tightest_port "$port $check"
          }
        }
      }
    }
    dict set compared_kinds [list $mode $corner sdc] 1
    report [expr {$failures == $before ? "PASS" : "NOTE"}] sdc [format "%s %s: %d port checks no looser than sign-off's, the tightest %+.2f ps (%s)" \
      $mode $corner $compared $tightest $tightest_port]
  }
}

# A listed row that matched nothing in what was compared must go.
set index 0
foreach row $listed {
  lassign $row - - mode_pattern corner_pattern kind
  set covered 0
  foreach key [dict keys $compared_kinds] {
    lassign $key mode corner compared_kind
    if {[string match $mode_pattern $mode] && [string match $corner_pattern $corner] && $kind eq $compared_kind} {
      set covered 1
    }
  }
  if {$covered && ![dict exists $listed_used $index]} {
    report FAIL listed "'[join $row { }]' no longer misses, so its row in $open_list must go"
  }
  incr index
}

if {$failures > 0} {
  puts "CHECK FAIL ($failures failures, $opens listed open)"
  exit 1
}
puts "CHECK PASS ($opens listed open)"
