# Functional ECO on a routed database, by the patch of scripts/eco_cones.py

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc figure { name value } {
  puts "eco_figure: $name $value"
}

proc find_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "functional_eco: no instance $name"
  }
  return $inst
}

proc find_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" } {
    error "functional_eco: no net $name"
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "functional_eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "functional_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# Fillers out, with their places kept so that those clear of the new cells
# come back as they were
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  dict set fill_masters $pattern 1
}
proc is_filler { master } {
  global fill_masters
  foreach pattern [dict keys $fill_masters] {
    if { [string match $pattern [$master getName]] } {
      return 1
    }
  }
  return 0
}
set fillers {}
foreach inst [$block getInsts] {
  if { [is_filler [$inst getMaster]] } {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
    odb::dbInst_destroy $inst
  }
}
figure fillers_removed [llength $fillers]

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
global_route -start_incremental

# Patch
set touched {}
set new_cells {}
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] "\n"]
close $patch

proc reference_net { fields } {
  global block
  set fields [lassign $fields kind]
  switch $kind {
    new {
      set net [$block findNet [lindex $fields 0]]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block [lindex $fields 0]]
      }
    }
    net {
      set net [find_net [lindex $fields 0]]
    }
    reg {
      lassign $fields name pin
      set net [output_net [find_inst $name] $pin]
    }
    macro {
      lassign $fields name pin
      set net [output_net [find_inst $name] $pin]
    }
    port {
      # The net after the port's input buffer, never the port's own net
      lassign $fields port buffer_name
      set bterm [$block findBTerm $port]
      set buffer [find_inst $buffer_name]
      if { $bterm == "NULL" || [[$buffer findITerm A] getNet] ne [$bterm getNet] } {
        error "functional_eco: $buffer_name is not the input buffer of port $port"
      }
      set net [output_net $buffer Y]
    }
    default {
      error "functional_eco: unknown reference $kind"
    }
  }
  return $net
}

foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        error "functional_eco: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    pin {
      set fields [lassign $fields - name pin]
      set iterm [[find_inst $name] findITerm $pin]
      set net [reference_net $fields]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
  }
}

# Gates of the old cones that nothing else reads are rewired where they
# stand. Registers take their new cones at D; scan input and enable stay as
# they are.
set old_inputs {}
set endpoints {}
set reconnected 0
set rewired 0
foreach line $lines {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if { $kind ni {rewire load} } {
    continue
  }
  set fields [lassign $fields - name pin]
  set inst [find_inst $name]
  if { $kind eq "load" } {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $pin ne "D" } {
      error "functional_eco: $name/$pin is not a register's D pin"
    }
    lappend endpoints [$inst findITerm D]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [reference_net $fields]
  if { $old eq $net } {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
  if { $old != "NULL" } {
    lappend old_inputs $old
    dict set touched [$old getName] 1
  }
  if { $kind eq "load" } {
    incr reconnected
  } else {
    incr rewired
  }
}
figure registers_reconnected $reconnected
figure gate_pins_rewired $rewired
figure cells_added [llength $new_cells]

# Dead gates: cells that now drive nothing, swept back from the old D nets
proc removable { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|TIE|FILLER|DECAP)} $name] } {
    return 0
  }
  if { [is_clock_cell $inst] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      return 0
    }
  }
  return 1
}
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}
set removed {}
set queue [lmap net $old_inputs { $net getName }]
while { [llength $queue] > 0 } {
  set next {}
  foreach name $queue {
    set net [$block findNet $name]
    if { $net == "NULL" || [has_loads $net] } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    set dead [expr { [llength $drivers] > 0 }]
    foreach inst $drivers {
      if { ![removable $inst] } {
        set dead 0
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_loads [$iterm getNet]] } {
          set dead 0
        }
      }
    }
    if { !$dead } {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input != "NULL" } {
          lappend next [$input getName]
          dict set touched [$input getName] 1
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
  set queue [lsort -unique $next]
}
figure cells_removed [llength $removed]
foreach name $removed {
  puts "eco_removed: $name"
}

# The reset pins' buffering to the output port gates
source [file join [file dirname [info script]] eco_reset_ports.tcl]
foreach name $reset_changed_nets {
  dict set touched $name 1
}

# New cells start at the middle of the pins they connect to, with cells
# that touch only new cells placed after their neighbours
proc pin_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set placed {}
for { set pass 0 } { $pass < 10 } { incr pass } {
  set waiting 0
  foreach inst $new_cells {
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]] } {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      incr waiting
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if { $waiting == 0 } {
    break
  }
}
if { [dict size $placed] != [llength $new_cells] } {
  error "functional_eco: [expr { [llength $new_cells] - [dict size $placed] }] new cells have no placed neighbour"
}

# Only new cells move: the others are locked around legalization
proc legalize { } {
  global block new_cells start_places
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_places $name]
      && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      puts "functional_eco: $name moved"
      incr moved
    }
  }
  if { $moved > 0 } {
    error "functional_eco: $moved unchanged cells moved"
  }
}
legalize
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_placed: %-14s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}

# Wires of every net whose pins changed are redrawn by the router. It can
# stop on a pin without an access point on a net that was not touched
# (DRT-1231): that net's wires go too, and the router runs again.
proc reroute { names } {
  global block rerouted
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
    puts "eco_rerouted: $name"
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(ECO_DRC) -verbose 1]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    puts "functional_eco: router stopped: $message"
    if { $attempt >= 3 || ![regexp {DRT-1231} $message] } {
      error "functional_eco: the router failed: $message"
    }
    set again 0
    foreach name [regexp -all -inline {net [^ ,;]+} $message] {
      set net [$block findNet [lindex $name 1]]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
        puts "eco_rerouted: [$net getName] (DRT-1231)"
        incr again
      }
    }
    if { $again == 0 } {
      error "functional_eco: DRT-1231 names no net whose wires could go"
    }
  }
  if { ![file exists $::env(ECO_DRC)] } {
    error "functional_eco: the router wrote no report $::env(ECO_DRC)"
  }
  set report [open $::env(ECO_DRC)]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $markers
}
set rerouted {}
set markers [reroute [dict keys $touched]]

# Timing on the ECO's own extraction. Every path through a new cell ends at
# a changed register, so their D pins tell whether the new cells need
# larger sizes or faster threshold voltages.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
proc extract_routed { } {
  extract_parasitics -ext_model_file $::env(ECO_RULES) -allow_connection_faults
  write_spef $::env(ECO_SPEF)
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
proc endpoint_slack { kind } {
  global endpoints
  set worst 1e9
  foreach iterm $endpoints {
    set worst [expr { min($worst, [get_property [sta::db_to_sta_pin $iterm] $kind]) }]
  }
  return $worst
}
proc timing_report { stage } {
  global endpoints new_cells
  puts [format "eco_timing: %s: changed registers setup %.2f ps, hold %.2f ps" $stage \
    [endpoint_slack slack_max] [endpoint_slack slack_min]]
  foreach iterm $endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    puts [format "eco_timing: %s: %-40s setup %8.2f ps hold %8.2f ps" $stage [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set pin [sta::db_to_sta_pin $iterm]
        puts [format "eco_timing: %s: %-24s %-24s slew %6.1f ps" $stage [get_full_name $pin] \
          [[$inst getMaster] getName] [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]]
      }
    }
  }
}
extract_routed
timing_report routed

# New cells on the worst path to a changed register take the size and
# threshold voltage of their family that gains most, one at a time, until
# the target is met or nothing gains
set_dont_use $::env(DONT_USE_CELLS)
proc family { inst } {
  global db
  set name [[$inst getMaster] getName]
  if { ![regexp {^([A-Z]+[0-9]*)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> base] } {
    return {}
  }
  set masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if { [regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $other] && $other ne $name } {
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
          if { [string match $pattern $other] } {
            set usable 0
          }
        }
        if { $usable } {
          lappend masters $master
        }
      }
    }
  }
  return $masters
}
proc worst_load_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [sta::db_to_sta_pin $load]
      set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    }
  }
  return $worst
}
set target $::env(ECO_SETUP_TARGET)
set slew_target $::env(ECO_SLEW_TARGET)
set slow_cells {}
foreach inst $new_cells {
  if { [worst_load_slew $inst] > $slew_target } {
    lappend slow_cells $inst
  }
}
set resized {}
if { [endpoint_slack slack_max] < $target || [llength $slow_cells] > 0 } {
  global_route -start_incremental

  # Slew first: the smallest cell of the family that brings the loads within
  # the target, else the one that comes nearest, with setup and hold kept
  foreach inst $slow_cells {
    set before [$inst getMaster]
    set floor [expr { min($target, [endpoint_slack slack_max]) }]
    set best $before
    set best_slew [worst_load_slew $inst]
    set best_width [$before getWidth]
    foreach master [family $inst] {
      $inst swapMaster $master
      set slew [worst_load_slew $inst]
      if { [endpoint_slack slack_max] < $floor || [endpoint_slack slack_min] < 0 } {
        continue
      }
      if { ($slew <= $slew_target && ($best_slew > $slew_target || [$master getWidth] < $best_width))
        || ($slew > $slew_target && $slew < $best_slew) } {
        set best $master
        set best_slew $slew
        set best_width [$master getWidth]
      }
    }
    $inst swapMaster $best
    if { $best ne $before } {
      puts [format "eco_sized: %-14s %s to %s, slew %.1f ps" [$inst getName] [$before getName] [$best getName] $best_slew]
      dict set resized [$inst getName] 1
    }
  }

  set pins {}
  foreach iterm $endpoints {
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  for { set step 0 } { $step < 40 } { incr step } {
    set worst [endpoint_slack slack_max]
    if { $worst >= $target } {
      break
    }
    set path_end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set best {}
    set best_slack $worst
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [lsearch -exact $new_cells $inst] < 0 } {
        continue
      }
      set before [$inst getMaster]
      foreach master [family $inst] {
        $inst swapMaster $master
        set slack [endpoint_slack slack_max]
        if { $slack > $best_slack + 0.1 && [endpoint_slack slack_min] >= 0 } {
          set best [list $inst $master]
          set best_slack $slack
        }
      }
      $inst swapMaster $before
    }
    if { $best eq {} } {
      break
    }
    lassign $best inst master
    puts [format "eco_sized: %-14s %s to %s, changed registers %.2f to %.2f ps" [$inst getName] \
      [[$inst getMaster] getName] [$master getName] $worst $best_slack]
    $inst swapMaster $master
    dict set resized [$inst getName] 1
  }
  figure cells_resized [dict size $resized]
  if { [dict size $resized] > 0 } {
    legalize
    set names {}
    foreach name [dict keys $resized] {
      foreach iterm [[$block findInst $name] getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    set markers [reroute $names]
    extract_routed
    timing_report sized
  } else {
    global_route -end_incremental
  }
}
figure nets_rerouted [dict size $rerouted]
figure router_drc $markers

# Fill: the old fillers that stay clear of the new cells come back as they
# were, and new ones close the other gaps
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient status source
  set master [$db findMaster $master_name]
  set x_max [expr { $x + [$master getWidth] }]
  set y_max [expr { $y + [$master getHeight] }]
  set clear 1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $x_max > $bx0 && $y < $by1 && $y_max > $by0 } {
      set clear 0
      break
    }
  }
  if { !$clear } {
    puts "eco_filler_dropped: $name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  incr restored
}
figure fillers_restored $restored
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(ECO_OUT_DB)
puts "functional_eco: done"
