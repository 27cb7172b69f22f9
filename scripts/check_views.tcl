#!/usr/bin/env tclsh
# Hand-off views against the netlist's ports and one another: tclsh scripts/check_views.tcl FOLDER [DESIGN [MODES]]

if {[llength $argv] < 1 || [llength $argv] > 3} {
  puts stderr "usage: tclsh scripts/check_views.tcl FOLDER \[DESIGN \[MODES\]\]"
  exit 2
}
lassign $argv folder design modes
if {$design eq ""} {
  set design occlusion_pme
}
if {$modes eq ""} {
  set modes {func scan_shift}
}
set corners {SS TT FF}
set clocks {clk_core pclk}

set failures 0
proc report {status rule text} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-10s %s" $status $rule $text]
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return " ([join $shown {, }])"
}

proc usable {path} {
  return [expr {[file isfile $path] && [file size $path] > 0}]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Pins that one view has and the netlist lacks, the reverse, and those whose
# direction differs
proc compare {ports pins} {
  set faults {}
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend faults "$name not in the netlist"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend faults "$name $direction, netlist [dict get $ports $name]"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "$name missing"
    }
  }
  return $faults
}

# views present
set views [list $design.odb $design.gds $design.lef $design.v $design.spef scan_en_arrival.txt]
foreach corner $corners {
  foreach mode $modes {
    lappend views ${design}_${mode}_$corner.lib ${design}_${mode}_$corner.sdc
  }
}
set missing {}
foreach view $views {
  set path [file join $folder $view]
  if {![file isfile $path]} {
    lappend missing "$view missing"
  } elseif {[file size $path] == 0} {
    lappend missing "$view empty"
  }
}
report [expr {[llength $missing] == 0 ? "PASS" : "FAIL"}] files \
  "[llength $views] views, [llength $missing] missing or empty[examples $missing]"

# netlist ports, one entry a bit
set ports {}
set netlist [file join $folder $design.v]
if {![usable $netlist]} {
  report FAIL netlist "$design.v can't be read"
} else {
  set inside 0
  set found 0
  foreach line [split [read_text $netlist] \n] {
    if {[regexp "^\\s*module\\s+$design\\M" $line]} {
      set inside 1
      set found 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]+);} \
      $line -> direction range names]} {
      set bits [list ""]
      if {$range ne ""} {
        regexp {(-?\d+)\s*:\s*(-?\d+)} $range -> left right
        set step [expr {$left >= $right ? -1 : 1}]
        set bits {}
        for {set bit $left} {$bit != $right + $step} {incr bit $step} {
          lappend bits "\[$bit\]"
        }
      }
      foreach name [split $names ,] {
        foreach bit $bits {
          dict set ports [string trim $name]$bit $direction
        }
      }
    }
  }
  if {!$found} {
    report FAIL netlist "$design.v has no module $design"
  } else {
    report [expr {[dict size $ports] > 0 ? "PASS" : "FAIL"}] netlist "$design.v has [dict size $ports] port bits"
  }
}

# LEF signal pins on the outline, supply pins where the chip grid lands, and
# obstructions that leave the chip's layers free
set supply_layers {M8 M9}
set free_layers {M8 M9 V8}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set lef [file join $folder $design.lef]
set lef_rules {lef_pins lef_edge lef_supply lef_obs}
if {![usable $lef] || [dict size $ports] == 0} {
  foreach rule $lef_rules {
    report FAIL $rule "$design.lef or the netlist can't be read"
  }
} else {
  set pins {}
  set rects {}
  set supplies {}
  set obstructions {}
  set inside 0
  set found 0
  set pin ""
  set in_obs 0
  set width ""
  set height ""
  set layer ""
  foreach line [split [read_text $lef] \n] {
    if {[regexp "^\\s*MACRO\\s+$design\\s*$" $line]} {
      set inside 1
      set found 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp "^\\s*END\\s+$design\\s*$" $line]} {
      break
    } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    } elseif {$pin eq "" && [regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set obstructions $layer 1
      }
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use SIGNAL
      set layers {}
      set boxes {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use in {POWER GROUND}} {
        dict set supplies $pin [list $use [lsort -unique $layers]]
      } else {
        dict set pins $pin [string tolower $direction]
        dict set rects $pin $boxes
      }
      set pin ""
    } elseif {$pin ne ""} {
      regexp {^\s*DIRECTION\s+(\w+)} $line -> direction
      regexp {^\s*USE\s+(\w+)} $line -> use
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend layers $layer
      }
      if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  if {!$found || $width eq ""} {
    foreach rule $lef_rules {
      report FAIL $rule "$design.lef has no macro $design with a size"
    }
  } else {
    set faults [compare $ports $pins]
    report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] lef_pins \
      "[dict size $pins] signal pins, [llength $faults] faults[examples $faults]"

    # Every signal pin has a shape on the outline, on M4 (west and east) or
    # M5 (north and south).
    set faults {}
    set sides {}
    dict for {name boxes} $rects {
      set side ""
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq "M4" && abs($x0) < 1e-6} {
          set side west
        } elseif {$layer eq "M4" && abs($x1 - $width) < 1e-6} {
          set side east
        } elseif {$layer eq "M5" && abs($y0) < 1e-6} {
          set side south
        } elseif {$layer eq "M5" && abs($y1 - $height) < 1e-6} {
          set side north
        }
      }
      if {$side eq ""} {
        lappend faults "$name off the outline"
      } else {
        dict incr sides $side
      }
    }
    report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] lef_edge \
      "outline $width x $height um, pins by side [lsort -stride 2 $sides], [llength $faults] faults[examples $faults]"

    set faults {}
    foreach {name use} {VDD POWER VSS GROUND} {
      if {![dict exists $supplies $name]} {
        lappend faults "no $name"
      } elseif {[lindex [dict get $supplies $name] 0] ne $use} {
        lappend faults "$name not $use"
      } else {
        foreach layer $supply_layers {
          if {$layer ni [lindex [dict get $supplies $name] 1]} {
            lappend faults "$name not on $layer"
          }
        }
      }
    }
    report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] lef_supply \
      "[dict size $supplies] supply pins, [llength $faults] faults[examples $faults]"

    set faults {}
    foreach layer $free_layers {
      if {[dict exists $obstructions $layer]} {
        lappend faults "$layer obstructed"
      }
    }
    foreach layer $blocked_layers {
      if {![dict exists $obstructions $layer]} {
        lappend faults "$layer not obstructed"
      }
    }
    report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] lef_obs \
      "obstructions on [lsort [dict keys $obstructions]], [llength $faults] faults[examples $faults]"
  }
}

# Liberty pins and the clock's arcs, each mode and corner
foreach view [lsort [lmap pair [concat {*}[lmap corner $corners { lmap mode $modes { list $mode $corner } }]] {
  join $pair _ }]] {
  set corner $view
  set lib [file join $folder ${design}_$view.lib]
  if {![usable $lib] || [dict size $ports] == 0} {
    report FAIL lib_pins "$corner: ${design}_$view.lib or the netlist can't be read"
    report FAIL lib_clock "$corner: ${design}_$view.lib can't be read"
    continue
  }
  set text [read_text $lib]
  set start [string first "cell (\"$design\")" $text]
  if {$start < 0} {
    set start [string first "cell ($design)" $text]
  }
  if {$start < 0} {
    report FAIL lib_pins "$corner: no cell $design"
    report FAIL lib_clock "$corner: no cell $design"
    continue
  }

  # Pins by brace depth: a pin's direction stands one level inside it.
  set pins {}
  set depth 0
  set open {}
  set arcs {clk_core 0 pclk 0}
  foreach line [split [string range $text $start end] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> name]} {
      set open [list [string trim $name] [expr {$depth + 1}]]
      dict set pins [string trim $name] ""
    } elseif {[llength $open] && [lindex $open 1] == $depth
      && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction]} {
      dict set pins [lindex $open 0] $direction
    }
    if {[llength $open] && [regexp {^\s*related_pin\s*:\s*"?(\w+)"?\s*;} $line -> related]
      && $related in $clocks && [lindex $open 0] ne $related} {
      dict incr arcs $related
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[llength $open] && $depth < [lindex $open 1]} {
      set open {}
    }
    if {$depth <= 0} {
      break
    }
  }
  set faults [compare $ports $pins]
  report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] lib_pins \
    "$corner: [dict size $pins] pins, [llength $faults] faults[examples $faults]"
  set missing {}
  foreach clock $clocks {
    if {[dict get $arcs $clock] == 0} {
      lappend missing $clock
    }
  }
  report [expr {[llength $missing] == 0 ? "PASS" : "FAIL"}] lib_clock \
    "$corner: [join [lmap clock $clocks { format "%d arcs related to %s" [dict get $arcs $clock] $clock }] {, }]"
}

# The constraints of one mode at each corner must be the same file but for
# the port delays, each moved by the change in its clock's arrival: the late
# one for an input's maximum and an output's minimum, the early one
# elsewhere, as scripts/write_sdc.tcl adds them. Values are rounded to
# 0.01 ps, so we allow 0.02 ps.
proc read_sdc_lines {path corner} {
  set lines {}
  set delays {}
  set arrivals {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^#\s+(\S+)\s+mean\s+\S+,\s+early\s+(\S+),\s+late\s+(\S+),} $line -> clock early late]} {
      dict set arrivals $clock [dict create early $early late $late]
      set line "# arrivals of $clock"
    } elseif {[regexp {^(set_input_delay|set_output_delay)\s+-clock\s+(\S+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line \
      -> command clock side value objects]} {
      lappend delays [list $command $clock $side $value]
      set line "$command -clock $clock $side DELAY $objects"
    } elseif {[regexp {^\s*#} $line]} {
      regsub -all "\\m$corner\\M" $line CORNER line
    }
    lappend lines $line
  }
  return [list $lines $delays $arrivals]
}

foreach mode $modes {
  set faults {}
  set reference ""
  set compared 0
  foreach corner $corners {
    set path [file join $folder ${design}_${mode}_$corner.sdc]
    if {![usable $path]} {
      lappend faults "$corner can't be read"
      continue
    }
    lassign [read_sdc_lines $path $corner] lines delays arrivals
    if {$reference eq ""} {
      set reference [list $corner $lines $delays $arrivals]
      continue
    }
    lassign $reference first first_lines first_delays first_arrivals
    incr compared
    if {[llength $lines] != [llength $first_lines]} {
      lappend faults "$corner has [llength $lines] lines, $first [llength $first_lines]"
      continue
    }
    for {set index 0} {$index < [llength $lines]} {incr index} {
      if {[lindex $lines $index] ne [lindex $first_lines $index]} {
        lappend faults "$corner line [expr {$index + 1}] differs from $first"
      }
    }
    foreach delay $delays other $first_delays {
      lassign $delay command clock side value
      set before [lindex $other 3]
      if {![dict exists $arrivals $clock] || ![dict exists $first_arrivals $clock]} {
        lappend faults "$corner states no arrival of $clock"
        continue
      }
      set late [expr {($command eq "set_input_delay") == ($side eq "-max")}]
      set key [expr {$late ? "late" : "early"}]
      set shift [expr {[dict get $arrivals $clock $key] - [dict get $first_arrivals $clock $key]}]
      if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
      }
      if {abs($value - $before - $shift) > 0.02} {
        lappend faults [format "%s %s %s %s moved %+.2f ps from %s, its arrival %+.2f ps" \
          $corner $command $clock $side [expr {$value - $before}] $first $shift]
      }
    }
  }
  report [expr {[llength $faults] == 0 && $compared > 0 ? "PASS" : "FAIL"}] sdc_corners \
    "$mode: [expr {$compared + ($reference ne "")}] corners, [llength [lindex $reference 2]] port delays,\
    [llength $faults] faults[examples $faults]"
}

# A mode named after a speed grade (func_1150mhz) must run clk_core at that
# grade's period, to 0.05 ps, in its constraints at every corner, so that
# the file names tell the grades apart.
set graded 0
set faults {}
foreach mode $modes {
  if {![regexp {_([0-9]+)mhz$} $mode -> megahertz]} {
    continue
  }
  incr graded
  set period [expr {1e6 / $megahertz}]
  foreach corner $corners {
    set path [file join $folder ${design}_${mode}_$corner.sdc]
    if {![usable $path]} {
      lappend faults "$mode $corner can't be read"
      continue
    }
    if {![regexp -line {^create_clock\s+-name\s+clk_core\s+-period\s+(\S+)} [read_text $path] -> value]
      || ![string is double -strict $value]} {
      lappend faults "$mode $corner creates no clk_core with a period"
    } elseif {abs($value - $period) > 0.05} {
      lappend faults [format "%s %s runs clk_core at %s ps, not %.2f" $mode $corner $value $period]
    }
  }
}
if {$graded > 0} {
  report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] sdc_grade \
    "$graded modes named after a grade, [llength $faults] faults[examples $faults]"
} else {
  report NOTE sdc_grade "no mode is named after a speed grade, so no period was judged"
}

# The scan enable's measured arrivals
set path [file join $folder scan_en_arrival.txt]
set faults {}
set values {}
if {![usable $path]} {
  lappend faults "scan_en_arrival.txt can't be read"
} else {
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^(scan_flops|clock_gates)\s+(\d+)\s*$} $line -> key count]} {
      dict set values $key $count
    } elseif {[regexp {^(latest|earliest|before_next_edge|after_last_edge)\s+(-?[0-9.]+)\s+\S+\s+\S+\s*$} $line -> key time]} {
      dict set values $key $time
    } else {
      lappend faults "can't read '$line'"
    }
  }
  foreach key {scan_flops clock_gates latest earliest before_next_edge after_last_edge} {
    if {![dict exists $values $key]} {
      lappend faults "no $key"
    }
  }
  if {[dict exists $values scan_flops] && [dict get $values scan_flops] == 0} {
    lappend faults "no scan flop"
  }
  if {[dict exists $values latest] && [dict exists $values earliest]
    && [dict get $values earliest] > [dict get $values latest]} {
    lappend faults "earliest after latest"
  }
}
report [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}] scan_en \
  "[join [lmap key {scan_flops clock_gates latest earliest} { expr {[dict exists $values $key] ? "$key [dict get $values $key]" : "$key none"} }] {, }],\
  [llength $faults] faults[examples $faults]"

if {$failures > 0} {
  puts "CHECK FAIL ($failures rules)"
  exit 1
}
puts "CHECK PASS"
