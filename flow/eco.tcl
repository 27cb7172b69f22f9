# Repair after detailed routing, timed with parasitics extracted from the
# routed layout: first by threshold-voltage swaps that move no cell and no
# wire, then, only for what those leave, by new or larger cells and one pass
# of the router

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
source [file join [file dirname [info script]] reset_pins.tcl]

# Constraints with the built tree, as after the tree step
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Estimates serve only the nets that repair changes. M8 and M9 get the
# resistance that the kit's extraction rules give them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

proc eco_report { stage } {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

set block [ord::get_db_block]

# Hold is aimed eco_hold_margin ps past the constraints at every end that
# comes nearer, and a repair round runs while an end keeps less than half
# of it. This extraction reads some ends better than sign-off's. On the
# grade's first layout the macro inputs read 2.2 ps better on average and
# up to 4.7 ps. On run r101 a 97 um arm from lane 2's gate to a quarter
# root read 34.9 ps here and 40.5 ps in sign-off, so that an R buffer end
# fed from the shared tree kept +4.7 ps here and missed by 2.3 ps there.
set eco_hold_margin 8.0

# The threshold-voltage swaps for setup aim eco_setup_margin ps past the
# constraints, for the same reason. On run r116 the R port's data inputs
# read -0.0 ps here and -4.1 ps in sign-off at 1.15 GHz, behind hold
# buffers that kept 69 ps of hold slack at FF. With 5 ps of margin an own
# session still read them at +1.2 ps, with 10 ps at +6.2 ps. Only the swaps
# take the margin. New cells still aim at zero, because each one needs the
# router again.
set eco_setup_margin 10.0
eco_report before

# Data cells move between threshold voltages of one footprint, so that no
# cell moves and no wire changes. Clock cells keep theirs: the trunk, the
# gates and the subtrees are all SLVT so that they track across corners,
# and the balance swaps that run r25 made here left skew at FF (52.6 ps)
# above that at SS (51.0 ps).
proc slower { inst } {
  set name [[$inst getMaster] getName]
  foreach {from to} {_SL _L _L _R} {
    if { [string match *$from $name] } {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $master != "NULL" } {
        return $master
      }
    }
  }
  return NULL
}
proc faster { inst } {
  set name [[$inst getMaster] getName]
  foreach {from to} {_R _L _L _SL} {
    if { [string match *$from $name] } {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $master != "NULL" } {
        return $master
      }
    }
  }
  return NULL
}
proc is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

set clock_masters {}
foreach inst [$block getInsts] {
  if { [is_clock_cell $inst] } {
    dict set clock_masters [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: [dict size $clock_masters] clock cells, kept as they are"

# Timing misses that are left are mended the same way, so that the routed
# wires stay as they are. Every repair that adds or resizes cells needs the
# router again, and one pass of it over 13 to 22 new cells left anything from
# 72 to 347 markers, against 73 and 80 before (runs r17 and r18).
proc swap_to { inst master } {
  if { [is_clock_cell $inst] } {
    error "eco: [$inst getName] is a clock cell and keeps its threshold voltage"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}
proc data_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name] } {
      continue
    }

    # A path from a register can list the clock buffers that launch it,
    # which stay as they are (the spines of run r73 put a leaf buffer first
    # on such a hold path)
    if { [is_clock_cell $inst] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Hold ends that miss: data cells of the worst path, nearest the end first,
# are made slower while the paths through them keep a setup slack of zero or
# more. Cells that drive a held net are left as they are, so that no reset
# pin's port gate is slowed for the clear pins' removal checks.
proc drives_held_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch] } {
      return 1
    }
  }
  return 0
}
hold_reset_nets 1
set hold_swaps 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  lappend hold_ends [list [$path_end pin] [data_cells $path_end]]
}
if { [info exists hold_ends] } {
  foreach entry $hold_ends {
    lassign $entry end_pin cells
    foreach inst [lreverse $cells] {
      if { [get_property $end_pin slack_min] >= 0 } {
        break
      }
      if { [drives_held_net $inst] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output [sta::db_to_sta_pin $iterm]
        }
      }
      while { [set master [slower $inst]] != "NULL" && [get_property $end_pin slack_min] < 0 } {
        set before [$inst getMaster]
        swap_to $inst $master
        if { [get_property $output slack_max] < 0 } {
          swap_to $inst $before
          break
        }
        incr hold_swaps
      }
    }
  }
}

# Setup ends within the margin: data cells of the worst path are made
# faster, unless that takes a path through the cell within the hold margin
set ps_unit [expr { 1e-12 / [sta::unit_scale time] }]
set setup_margin_unit [expr { $eco_setup_margin * $ps_unit }]
set hold_margin_unit [expr { $eco_hold_margin * $ps_unit }]
set setup_swaps 0
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin_unit -group_path_count 10000 \
  -endpoint_path_count 1] {
  lappend setup_ends [list [$path_end pin] [data_cells $path_end]]
}
if { [info exists setup_ends] } {
  foreach entry $setup_ends {
    lassign $entry end_pin cells
    foreach inst $cells {
      if { [get_property $end_pin slack_max] >= $setup_margin_unit } {
        break
      }
      if { [set master [faster $inst]] == "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output [sta::db_to_sta_pin $iterm]
        }
      }
      set before [$inst getMaster]
      set hold_before [get_property $output slack_min]
      swap_to $inst $master
      if { [get_property $output slack_min] < min($hold_margin_unit, $hold_before) } {
        swap_to $inst $before
        continue
      }
      incr setup_swaps
    }
  }
}
puts "eco: $hold_swaps swaps for hold, $setup_swaps for setup"

# Pins over the slew limit: their drivers are made faster, one flavour at a
# time, while the pin stays over the limit
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  set count [sta::max_slew_violation_count]
  if { [llength [lsort -unique $pins]] != $count } {
    error "eco: read [llength [lsort -unique $pins]] slew violators from the report, the timer counts $count"
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  foreach driver $drivers {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if { [is_clock_cell $inst] } {
      continue
    }
    while { [set master [faster $inst]] != "NULL" } {
      swap_to $inst $master
      incr slew_swaps
      if { [lsearch [slew_violators] $name] < 0 } {
        break
      }
    }
  }
}
puts "eco: $slew_swaps swaps for slew"

# What the swaps leave decides whether the router is needed. With nothing
# left, no wire changes.
# Subtree balance on the routed wires. The tree step balances the subtrees
# on estimated wires, and once routed the subtrees whose registers spread
# furthest come out later: on the integrated layout lane 0's leaves arrived
# 22 ps before lanes 1 and 2 at SS, for 67 ps of skew. The subtree with the
# earliest leaf gets an SLVT buffer after its gate, as long as that narrows
# the spread and keeps the latest leaf where it was, so that the tree stays
# in one family and the insertion does not grow. The router wires the new
# nets in the first repair round below.
proc leaf_sinks { net stop_at_gates } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if { [string match ICG* $name] && $stop_at_gates } {
          continue
        }
        if { [string match BUF* $name] || [string match ICG* $name] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set queue $next
  }
  return $sinks
}
proc leaf_span { iterms } {
  set early 1e9
  set late -1e9
  foreach iterm $iterms {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    set early [expr { min($early, $arrival) }]
    set late [expr { max($late, $arrival) }]
  }
  return [list $early $late]
}

set regions {}
set gate_of {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [regexp {^u_always_on\.(g_lane\\?\[([0-9]+)\\?\]\.u_gate|u_shared_gate)} [$inst getName] -> - lane] } {
    set region [expr { $lane eq "" ? "shared" : "lane$lane" }]
    dict set gate_of $region $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set regions $region [leaf_sinks [$iterm getNet] 0]
      }
    }
  }
}
dict set regions always_on [leaf_sinks [[$block findBTerm clk_core] getNet] 1]
if { [dict size $gate_of] == 0 } {
  error "eco: no regional clock gate found"
}

# Macro clock pins with a spine below every gate. The macros' own clock
# buffers are aimed on estimated wires, and once routed the regfiles of
# lanes 1 and 2 came out up to 37 ps ahead of their quarters' earliest
# registers, which set the skew at 78.7 ps (run r80). Each macro's buffer
# then counts as a region of its own and is padded like a gate. The pad is
# a copy of the macro's buffer, since it takes over that buffer's wire,
# which can be long: a BUFx2 there made the macro 110 ps later (run r82).
set spines [expr { [info exists ::env(CLOCK_SPINES)] && $::env(CLOCK_SPINES) ne "" }]
set pad_limit 4
set pad_cell_of {}
if { $spines } {
  # Each quarter tree below a spine counts as a region of its own, padded
  # after its root buffer. One quarter's tree can come out much later than
  # its gate's other three once routed: on run r110 lane 2's westmost
  # quarter reached its last leaves 55 ps after the lane's earliest, and a
  # pad after the whole gate would have moved those leaves too.
  foreach region [dict keys $regions] {
    if { ![dict exists $gate_of $region] } {
      continue
    }
    set quarter_sinks {}
    for { set quarter 0 } { $quarter < 4 } { incr quarter } {
      set root_net [$block findNet clk_core_${region}${quarter}_root]
      set root_buffer [$block findInst clk_core_${region}${quarter}_root_buffer]
      if { $root_net == "NULL" || $root_buffer == "NULL" } {
        continue
      }
      set sinks [leaf_sinks $root_net 0]
      dict set gate_of $region$quarter $root_buffer
      dict set regions $region$quarter $sinks
      foreach iterm $sinks {
        dict set quarter_sinks $iterm 1
      }
    }
    dict set regions $region [lmap iterm [dict get $regions $region] {
      if { [dict exists $quarter_sinks $iterm] } { continue }
      set iterm }]
  }

  set macro_pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        error "eco: the clock net of [$inst getName] has no driver"
      }
      dict set gate_of [$inst getName] [$driver getInst]
      dict set pad_cell_of [$inst getName] [[[$driver getInst] getMaster] getName]
      dict lappend regions [$inst getName] $iterm
      dict set macro_pins $iterm 1
    }
  }
  dict for {region sinks} $regions {
    if { [dict exists $pad_cell_of $region] } {
      continue
    }
    dict set regions $region [lmap iterm $sinks {
      if { [dict exists $macro_pins $iterm] } { continue }
      set iterm }]
  }
  set pad_limit 48
  puts "eco: [dict size $pad_cell_of] macro clocks judged alone"
}

proc clock_spans { } {
  global regions
  set spans {}
  foreach region [dict keys $regions] {
    dict set spans $region [leaf_span [dict get $regions $region]]
  }
  return $spans
}
proc domain_of { spans } {
  set early 1e9
  set late -1e9
  set first ""
  dict for {region span} $spans {
    lassign $span region_early region_late
    if { $region_early < $early } {
      set early $region_early
      set first $region
    }
    set late [expr { max($late, $region_late) }]
  }
  return [list $early $late $first]
}

set spans [clock_spans]
lassign [domain_of $spans] early late first
puts [format "eco: clock leaves %.1f to %.1f ps at SS, skew %.1f ps, earliest in %s" $early $late \
  [expr { $late - $early }] $first]
set want_pads [dict exists $gate_of $first]
set pads 0

# Root pads of the latest quarter. The tree step pads the quarter roots to
# one another on estimated wires, and once routed a padded quarter can hold
# the latest leaf of all: on run r110 lane 2's westmost quarter lost 40 ps in
# a BUFx2 pad that drove 49 um of wire, and its last leaf came at 380.5 ps.
# Such pads take the strongest buffer, one at a time, each kept only if the
# latest leaf comes earlier.
proc speed_latest_quarter { } {
  global block clock_masters
  set strongest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  while { 1 } {
    set spans [clock_spans]
    lassign [domain_of $spans] early late first
    set latest ""
    dict for {region span} $spans {
      if { [lindex $span 1] == $late } {
        set latest $region
      }
    }
    set pads {}
    foreach inst [$block getInsts] {
      if { [string match "clk_core_${latest}_root_pad*_buffer" [$inst getName]]
        && [[$inst getMaster] getName] ne [$strongest getName] } {
        lappend pads $inst
      }
    }
    if { [llength $pads] == 0 } {
      return
    }
    set kept 0
    foreach inst $pads {
      set before [$inst getMaster]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $strongest
      lassign [domain_of [clock_spans]] trial_early trial_late
      if { $trial_late < $late - 0.5 } {
        dict set clock_masters [$inst getName] [$strongest getName]
        puts [format "eco: %s %s to %s, latest leaf %.1f to %.1f ps" [$inst getName] [$before getName] \
          [$strongest getName] $late $trial_late]
        $inst setDoNotTouch $held
        set kept 1
        break
      }
      $inst swapMaster $before
      $inst setDoNotTouch $held
    }
    if { !$kept } {
      return
    }
  }
}

# Called in the first repair round, after incremental routing has started,
# so that the router sees the new nets
proc clock_pads { } {
  global block gate_of pads pad_limit pad_cell_of
  speed_latest_quarter
  set spans [clock_spans]
  lassign [domain_of $spans] early late first
  set units [$block getDbUnitsPerMicron]
  while { $pads < $pad_limit && [dict exists $gate_of $first] } {
    set gate [dict get $gate_of $first]
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate_net [$iterm getNet]
      }
    }
    lassign [$gate getLocation] x y
    # The gate and its net are held from repair, so they are released for
    # the one edit
    set gate_held [$gate isDoNotTouch]
    set net_held [$gate_net isDoNotTouch]
    $gate setDoNotTouch 0
    $gate_net setDoNotTouch 0
    set pad_cell [expr { [dict exists $pad_cell_of $first] ? [dict get $pad_cell_of $first] : "BUFx4f_ASAP7_75t_SL" }]
    set pad [insert_buffer -net [$gate_net getName] -buffer_cell $pad_cell \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name clock_pad -net_name clock_pad_net]
    $gate setDoNotTouch $gate_held
    $gate_net setDoNotTouch $net_held
    if { [catch { $pad getName } pad_name] } {
      set pad_name [get_full_name $pad]
    }
    set trial [clock_spans]
    lassign [domain_of $trial] trial_early trial_late trial_first
    if { $trial_late > $late + 0.5 || $trial_late - $trial_early >= $late - $early } {
      # remove_buffers strips every buffer when its argument matches nothing
      if { [$block findInst $pad_name] == "NULL" } {
        error "eco: the new pad $pad_name is not in the database"
      }
      remove_buffers $pad_name

      # remove_buffers can keep a pad with only a warning (RSZ-0097): on run
      # r56 a pad reported as taken back stayed after the shared gate and
      # added 24.6 ps to every shared leaf. Such a pad is undone by hand,
      # the gate driving its own net again.
      set pad_inst [$block findInst $pad_name]
      if { $pad_inst != "NULL" } {
        set pad_input [[$pad_inst findITerm A] getNet]
        set pad_output [[$pad_inst findITerm Y] getNet]
        $gate setDoNotTouch 0
        foreach iterm [$pad_input getITerms] {
          if { [$iterm getInst] ne $pad_inst } {
            $iterm disconnect
            $iterm connect $pad_output
          }
        }
        $gate setDoNotTouch $gate_held
        odb::dbInst_destroy $pad_inst
        odb::dbNet_destroy $pad_input
        puts "eco: clock pad $pad_name undone by hand"
      }
      puts [format "eco: clock pad after %s taken back, skew would be %.1f ps, latest %.1f ps" $first \
        [expr { $trial_late - $trial_early }] $trial_late]
      break
    }
    incr pads
    puts [format "eco: clock pad after %s, leaves %.1f to %.1f ps, skew %.1f ps" $first $trial_early $trial_late \
      [expr { $trial_late - $trial_early }]]
    lassign [list $trial_early $trial_late $trial_first] early late first
  }
  puts "eco: $pads clock pads"
}

# The timer's own slacks are in seconds
proc misses { } {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr { [sta::worst_slack_cmd max] < 0 }] [expr { [sta::worst_slack_cmd min] * 1e12 < $::eco_hold_margin / 2 }]]
}
eco_report "after threshold-voltage swaps"
lassign [misses] slews caps setup hold
puts "eco: left after swaps: $slews slew, $caps capacitance, setup miss $setup, hold miss $hold"

proc check_clock_cells { } {
  global block clock_masters
  dict for {name master} $clock_masters {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] getName] ne $master } {
      error "eco: clock cell $name was changed from $master"
    }
  }
}

if { $slews + $caps + $setup + $hold + $want_pads == 0 } {
  hold_reset_nets 0
  check_clock_cells
  write_db $::env(ECO_OUT)
  puts "eco: no router pass"
  exit
}

# Router passes of the repair rounds, by floorplan (see repair_round)
if { ([info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "")
  || ([info exists ::env(CLOCK_SPINES)] && $::env(CLOCK_SPINES) ne "") } {
  set ::eco_route_passes {}
} else {
  set ::eco_route_passes {-droute_end_iter 1}
}

# Misses that the swaps cannot mend are repaired with new or larger cells,
# which the router then wires. The repair times the new wires by estimate,
# and a new wire can come out longer once routed: on run r19 one slew repair
# left its own new buffer 59 ps over the limit under sign-off's extraction.
# So each round is extracted again and judged on the routed wires, up to
# five rounds (three left 3 slew misses on run r100).

# Nets of the pins over the slew limit
proc slew_nets { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  return [lsort -unique $nets]
}

proc repair_round { } {
  global block
  set cells_before [llength [$block getInsts]]
  set_dont_use $::env(DONT_USE_CELLS)

  # Each change reroutes its nets through crowded channels, so only what
  # fails is repaired: slew and capacitance, then the ends that miss hold, then
  # setup. A margin of 5 ps on every hold end took 1,642 buffers and left 209
  # router faults on the layout of run r13, against 93 before.
  global_route -start_incremental
  if { $::round == 1 && $::want_pads } {
    clock_pads
  }
  hold_reset_nets 0
  repair_design -slew_margin 0 -cap_margin 0

  # A net that repair cannot bring under the slew limit was routed the long
  # way round (run r101: a BUFx8 reaching a buffer 21 um away at 433 ps, in
  # the channel between lane 0's stacks). Its driver takes the strongest
  # size of its kind and its wires are routed again.
  foreach net [slew_nets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set inst [$driver getInst]
    set before [[$inst getMaster] getName]
    if { ![$inst isDoNotTouch] && [regexp {^(BUF|INV)x} $before -> kind] } {
      set strongest [expr { $kind eq "BUF" ? "BUFx16f_ASAP7_75t_SL" : "INVx13_ASAP7_75t_SL" }]
      $inst swapMaster [[ord::get_db] findMaster $strongest]
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] over the slew limit, [$inst getName] $before to [[$inst getMaster] getName], routed again"
  }

  # Port buffers are kept from repair, so those whose wire is over the slew
  # limit are sized here
  set port_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL}
  proc worst_slew { inst } {
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set pin [sta::db_to_sta_pin $load]
        set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      }
    }
    return $worst
  }
  set slew_target [expr { 0.9 * $::env(ECO_SLEW_LIMIT) }]
  proc on_port { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getBTerms]] > 0 } {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] || ![on_port $inst] } {
      continue
    }
    if { [worst_slew $inst] <= $slew_target } {
      continue
    }
    set before [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    foreach size $port_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      if { [worst_slew $inst] <= $slew_target } {
        break
      }
    }
    $inst setDoNotTouch 1
    puts [format "eco: %-16s %s to %s, slew %.1f ps" [$inst getName] $before [[$inst getMaster] getName] [worst_slew $inst]]
  }

  hold_reset_nets 1
  repair_timing -hold -hold_margin $::eco_hold_margin -hold_missed_only -skip_cell_moves
  hold_reset_nets 0
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  puts "eco: repair added [expr { [llength [$block getInsts]] - $cells_before }] cells"

  # With the lane column floorplans the router goes on until the changed
  # nets are clean. One pass left 32 and 18 faults round the new cells on
  # the layouts of runs r61 and r64, which became shorts in sign-off's LVS,
  # where the flow's own route of the same layouts had closed. Release 1.0's
  # floorplan keeps the one pass that it was signed off with: on the layout
  # of run r17, 13 new cells and one pass kept 72 markers (73 before), two
  # passes left 153 and four 130. As in the flow's routing step, a route
  # that leaves faults is kept, since sign-off counts every fault; any other
  # failure stops here.
  if { [catch { detailed_route {*}$::eco_route_passes -verbose 1 -output_drc $::env(ECO_DRC) } message] } {
    if { ![string match "*unrouted nets*" $message] } {
      error $message
    }
    puts "eco: $message"
  }
  global_connect
}

# The layout as routed now, extracted with its faults kept, for both corners
proc extract_again { } {
  extract_parasitics -ext_model_file $::env(ECO_RULES) -allow_connection_faults
  write_spef $::env(ECO_ROUND_SPEF)
  read_spef -corner slow $::env(ECO_ROUND_SPEF)
  read_spef -corner fast $::env(ECO_ROUND_SPEF)
}

set round 0
while { ($slews + $caps + $setup + $hold > 0 || ($round == 0 && $want_pads)) && $round < 5 } {
  incr round
  repair_round
  extract_again
  eco_report "round $round, extracted"
  lassign [misses] slews caps setup hold
  puts "eco: left after round $round: $slews slew, $caps capacitance, setup miss $setup, hold miss $hold"
}
hold_reset_nets 0
check_clock_cells
write_db $::env(ECO_OUT)
