# Hand-off views of the routed block, one step a session

set step $::env(VIEW_STEP)

# libraries, as {corner files} pairs
if {[info exists ::env(VIEW_LIBS)]} {
  define_corners {*}[dict keys $::env(VIEW_LIBS)]
  dict for {corner files} $::env(VIEW_LIBS) {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# The constraints measure clock arrivals, so the parasitics come first.
# Their set_load needs the parasitics read again.
proc read_timing {spef sdc} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
}

# First and last index of a pin's timing group that has the related pin and
# timing type given, or nothing
proc timing_group {text pin related type} {
  set start [string first "    pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set pin_end [string first "\n    \}\n" $text $start]
  while {[set start [string first "      timing() \{" $text $start]] >= 0 && $start < $pin_end} {
    set end [expr {[string first "\n      \}\n" $text $start] + 7}]
    set group [string range $text $start $end]
    if {[string first "related_pin : \"$related\";" $group] >= 0 && [string first "timing_type : $type;" $group] >= 0} {
      return [list $start $end]
    }
    set start $end
  }
  return {}
}

switch $step {
  abstract {
    # The supply mesh has no pins of its own. Each M8 and M9 strap becomes a
    # pin of its net, so that the chip grid can land on either layer.
    foreach {name type} {VDD POWER VSS GROUND} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "views: no supply net $name"
      }
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType $type
      $bterm setIoType INOUT
      foreach layer {M8 M9} {
        set straps 0
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              set pin [odb::dbBPin_create $bterm]
              odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
              $pin setPlacementStatus FIRM
              incr straps
            }
          }
        }
        if {$straps == 0} {
          error "views: $name has no $layer straps"
        }
        puts "VIEWS abstract $name pins on $straps $layer straps"
      }
    }

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_FULL)

    # The chip grid runs over the block on M8 and M9, so the obstructions on
    # those layers go and only the supply pins stay there.
    set file [open $::env(VIEW_LEF_FULL)]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obs 0
    set dropping 0
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set dropping 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set dropping [expr {$layer in {M8 M9 V8}}]
        incr dropped $dropping
      }
      if {!$dropping} {
        lappend kept $line
      }
    }
    if {$dropped == 0} {
      error "views: the abstract has no obstruction on M8 or M9 to take out"
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "VIEWS abstract obstructions on $dropped layers above M7 taken out"
  }

  def {
    write_def $::env(VIEW_DEF)
  }

  extract {
    # ASAP7 has one set of extraction rules, and the corner only names the
    # file. A layout with a connection fault is refused here, and the log
    # names the nets.
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $::env(VIEW_SPEF)
  }

  measure {
    # Arrivals as sign-off sees them, from the mode's own constraints
    read_timing $::env(VIEW_SPEF) $::env(VIEW_SDC)
    set corner $::env(VIEW_CORNER)

    # Mean arrival over the rising-edge registers, midway between early
    # and late, as the port budgets count it. Macros and clock gates are
    # no registers here.
    set file [open $::env(VIEW_ARRIVALS) w]
    puts $file "# clock early_ps late_ps mean_ps registers, at $corner"
    foreach clock {clk_core pclk} {
      set early 0.0
      set late 0.0
      set count 0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
          continue
        }
        set clocked 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            set clocked 1
          }
        }
        if {$clocked} {
          continue
        }
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
      }
      if {$count == 0} {
        error "views: $clock reaches no register"
      }
      set early [expr {$early / $count * $to_ps}]
      set late [expr {$late / $count * $to_ps}]
      set mean [expr {($early + $late) / 2}]
      set reference [mean_clock_arrival $clock]
      if {abs($reference - $mean) > 0.05} {
        error [format "views: mean arrival of %s is %.3f ps here and %.3f ps in the constraints" \
          $clock $mean $reference]
      }
      puts $file [format "%s %.2f %.2f %.2f %d" $clock $early $late $mean $count]
      puts [format "VIEWS arrival %s %s early %.2f late %.2f mean %.2f ps over %d registers" \
        $corner $clock $early $late $mean $count]
    }
    close $file

    foreach clock {clk_core pclk} {
      puts [format "VIEWS slew %s %s rise %.2f fall %.2f ps" $corner $clock \
        [get_property [get_ports $clock] slew_max_rise] [get_property [get_ports $clock] slew_max_fall]]
    }
    report_worst_slack -max
    report_worst_slack -min

    source [file join [file dirname [info script]] .. scripts port_slacks.tcl]

    set ::env(CLOCK_TABLE) $::env(VIEW_TABLE)
    set ::env(CLOCK_GATES) $::env(VIEW_GATES)
    source [file join [file dirname [info script]] .. scripts clock_table.tcl]

    # scan enable
    # Both modes hold scan_en by case analysis, so nothing times it. Here it
    # is freed and launched at 0 ps from a clock of its own, and its arrival
    # at every scan-enable pin (SE on the scan flops and the clock gates) is
    # read, with how long before and after a clock edge at the pins it may
    # change.
    if {[info exists ::env(VIEW_SCAN_EN)]} {
      set period [get_property [get_clocks clk_core] period]
      if {[get_property [get_clocks pclk] period] != $period} {
        error "views: the scan enable is timed against one shift period, and the clocks differ"
      }
      unset_case_analysis [get_ports scan_en]
      create_clock -name scan_en_launch -period $period
      set_input_delay 0 -clock scan_en_launch [get_ports scan_en]

      set pins [get_pins -hierarchical */SE]
      set flops 0
      set gates 0
      set untimed {}
      set latest {}
      set earliest {}
      foreach pin $pins {
        set gate 0
        foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            set gate 1
          }
        }
        if {$gate} {
          incr gates
        } else {
          incr flops
        }
        set name [get_full_name $pin]
        foreach edge {rise fall} {
          set late [get_property $pin arrival_max_$edge]
          set early [get_property $pin arrival_min_$edge]
          if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
            lappend untimed $name
            continue
          }
          if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $edge $name]
          }
          if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $edge $name]
          }
        }
      }
      if {$flops == 0} {
        error "views: no scan-enable pin found"
      }
      if {[llength $untimed] > 0} {
        error "views: scan_en reaches no arrival at [llength [lsort -unique $untimed]] scan-enable pins, such as [lindex $untimed 0]"
      }

      set before {}
      foreach end [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max -group_path_count 1] {
        set lead [expr {$period - [get_property $end slack]}]
        if {$before eq "" || $lead > [lindex $before 0]} {
          set before [list $lead [get_name [get_property $end endpoint_clock]] [get_full_name [get_property $end endpoint]]]
        }
      }
      set after {}
      foreach end [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay min -group_path_count 1] {
        set lag [expr {-[get_property $end slack]}]
        if {$after eq "" || $lag > [lindex $after 0]} {
          set after [list $lag [get_name [get_property $end endpoint_clock]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$before eq "" || $after eq ""} {
        error "views: no setup or hold check at a scan-enable pin"
      }

      set file [open $::env(VIEW_SCAN_EN) w]
      puts $file "# scan_en at the scan-enable pins at $corner (ps), from the routed layout and its extracted"
      puts $file "# parasitics, with the constraints of [file tail $::env(VIEW_SDC)] less their case analysis on scan_en."
      puts $file "# Arrivals count from a change at the pin, its driver included. before_next_edge is how long"
      puts $file "# before the next edge of the clock at its pin scan_en must change at the latest, and"
      puts $file "# after_last_edge how long after the last edge at the earliest (negative: before it)."
      puts $file "scan_flops $flops"
      puts $file "clock_gates $gates"
      puts $file [format "latest %.2f %s %s" {*}$latest]
      puts $file [format "earliest %.2f %s %s" {*}$earliest]
      puts $file [format "before_next_edge %.2f %s %s" {*}$before]
      puts $file [format "after_last_edge %.2f %s %s" {*}$after]
      close $file
      puts [format "VIEWS scan_en %d scan flops and %d clock gates, latest %.2f ps, earliest %.2f ps" \
        $flops $gates [lindex $latest 0] [lindex $earliest 0]]
    }
  }

  model {
    read_timing $::env(VIEW_SPEF) $::env(VIEW_SDC)
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -scene $::env(VIEW_CORNER) -library_name $::env(VIEW_LIB_NAME) $::env(VIEW_RAW_LIB)

    # latency-free crossings
    # The model writer subtracts the capturing register's clock latency from
    # every setup arc, also where the path is bounded by a max delay that
    # ignores latency, so such an arc reads looser than flat timing by that
    # latency. Those arcs are taken from a second model with ideal clocks.
    # Its registers see no clock slew, which raises their setup time by a
    # few ps, so the arcs err on the tight side.
    set file [open $::env(VIEW_SDC)]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_max_delay\s} $line] && ![string match "*-ignore_clock_latency*" $line]} {
        error "views: a max delay that counts clock latency, which the crossing arcs don't allow for: $line"
      }
    }
    close $file
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set crossings {}
    foreach port [all_inputs] {
      if {[get_full_name $port] in $clock_ports} {
        continue
      }
      foreach clock [all_clocks] {
        foreach end [find_timing_paths -from $port -to $clock -path_delay max] {
          if {[$end is_path_delay]} {
            lappend crossings [get_full_name $port] [get_name $clock]
            break
          }
        }
      }
    }
    unset_propagated_clock [all_clocks]
    write_timing_model -scene $::env(VIEW_CORNER) -library_name $::env(VIEW_LIB_NAME) $::env(VIEW_IDEAL_LIB)

    set file [open $::env(VIEW_RAW_LIB)]
    set text [read $file]
    close $file
    set file [open $::env(VIEW_IDEAL_LIB)]
    set ideal [read $file]
    close $file
    set templates {}
    foreach {port clock} $crossings {
      set kept [timing_group $text $port $clock setup_rising]
      set taken [timing_group $ideal $port $clock setup_rising]
      if {[llength $kept] == 0 || [llength $taken] == 0} {
        error "views: $port has no setup arc against $clock in both models"
      }
      set group [string range $ideal {*}$taken]
      set names [lsort -unique [regexp -all -inline {_constraint\(\w+\)} $group]]
      if {[llength $names] == 0} {
        error "views: the setup arc of $port against $clock has no table"
      }
      foreach reference $names {
        regexp {\((\w+)\)} $reference -> template
        set start [string first "  lu_table_template($template) \{" $ideal]
        set end [string first "\n  \}\n" $ideal $start]
        set name latency_free_[expr {[llength $templates] + 1}]
        lappend templates "[string map [list "($template)" "($name)"] [string range $ideal $start $end+3]]\n"
        set group [string map [list "($template)" "($name)"] $group]
      }
      regexp {values\("([-0-9.e]+)} [string range $text {*}$kept] -> before
      regexp {values\("([-0-9.e]+)} $group -> after
      set text [string replace $text {*}$kept $group]
      puts [format "VIEWS crossing %s setup against %s without clock latency, first entry %.2f ps (was %.2f)" \
        $port $clock $after $before]
    }
    set at [string first "\n  cell (" $text]
    if {$at < 0} {
      error "views: the model has no cell"
    }
    set text "[string range $text 0 $at][join $templates {}][string range $text $at+1 end]"

    # Liberty has no place for the mean insertion, which the port budgets
    # count from, so it stands as a comment in each clock pin.
    set file [open $::env(VIEW_ARRIVALS)]
    set arrivals [split [read $file] \n]
    close $file
    foreach line $arrivals {
      if {[scan $line "%s %f %f %f %d" clock early late mean count] != 5} {
        continue
      }
      set note [format "/* Mean arrival at the %d rising-edge registers %.2f ps (early %.2f, late %.2f),\
        with the driver of the constraints at the pin. The port budgets count from it. */" \
        $count $mean $early $late]
      set at [string first "pin(\"$clock\") \{" $text]
      if {$at < 0} {
        error "views: the model has no pin $clock"
      }
      set end [expr {[string first \n $text $at] + 1}]
      set text "[string range $text 0 [expr {$end - 1}]]      $note\n[string range $text $end end]"
    }
    set file [open $::env(VIEW_LIB) w]
    puts -nonewline $file $text
    close $file
  }

  default {
    error "views: unknown step $step"
  }
}
