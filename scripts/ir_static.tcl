# Static IR drop of the power grid from the supply bumps, at the floorplan or on the routed layout

read_db $::env(LAYOUT_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, so we take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Limits and macro powers from the specification's limits file
set limits [open $::env(IR_LIMITS)]
set macro_mw {}
set drop_limit_pct ""
foreach line [split [read $limits] "\n"] {
  if { [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master mw] } {
    dict set macro_mw $master $mw
  }
  if { [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value] } {
    set drop_limit_pct $value
  }
}
close $limits
if { $drop_limit_pct eq "" || [dict size $macro_mw] == 0 } {
  error "ir: no ir_drop_pct or macro_mw in $::env(IR_LIMITS)"
}

set block [ord::get_db_block]
set supply_volts $::env(IR_VOLTS)

# On a routed layout the power of every instance can come from the power
# report of a sign-off run (IR_POWER_TSV, in watts), to which the macros get
# their macro_mw as sign-off adds it.
set power_tsv [expr { [info exists ::env(IR_POWER_TSV)] ? $::env(IR_POWER_TSV) : "" }]
set prefix [expr { [info exists ::env(IR_PREFIX)] ? $::env(IR_PREFIX) : "ir" }]

# Cells that have no place yet (at the floorplan) are spread evenly along the
# rows, which is as much as a floorplan can tell about them
set unplaced {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    lappend unplaced $inst
  }
}
if { [llength $unplaced] > 0 } {
  set row_length 0
  foreach row [$block getRows] {
    set row_length [expr { $row_length + [[$row getBBox] getDX] }]
  }
  set step [expr { double($row_length) / [llength $unplaced] }]
  set position 0.0
  set rows [$block getRows]
  set row_index 0
  set row_start 0
  foreach inst $unplaced {
    set row [lindex $rows $row_index]
    while { $position - $row_start >= [[$row getBBox] getDX] } {
      set row_start [expr { $row_start + [[$row getBBox] getDX] }]
      incr row_index
      set row [lindex $rows $row_index]
    }
    set site_width [[$row getSite] getWidth]
    set offset [expr { int(($position - $row_start) / $site_width) * $site_width }]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { [[$row getBBox] xMin] + $offset }] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set position [expr { $position + $step }]
  }
  puts "ir: [llength $unplaced] unplaced cells spread over the rows"
}

if { $power_tsv ne "" } {
  set tsv [open $power_tsv]
  set header [split [gets $tsv] "\t"]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if { $name_column < 0 || $total_column < 0 } {
    error "ir: $power_tsv has no instance or total_w column"
  }
  set instance_watts [dict create]
  while { [gets $tsv line] >= 0 } {
    set fields [split $line "\t"]
    set watts [lindex $fields $total_column]
    if { ![string is double -strict $watts] } {
      error "ir: unreadable line in $power_tsv: $line"
    }
    dict set instance_watts [lindex $fields $name_column] $watts
  }
  close $tsv

  set macro_total 0.0
  set view_total 0.0
  set cell_watts 0.0
  set missing 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    # The report names instances without the database's escapes
    set key [string map {\\ {}} $name]
    if { ![dict exists $instance_watts $key] } {
      incr missing
      continue
    }
    set watts [dict get $instance_watts $key]
    if { [[$inst getMaster] isBlock] } {
      if { ![dict exists $macro_mw $master] } {
        error "ir: no macro_mw for $master in $::env(IR_LIMITS)"
      }
      set view_total [expr { $view_total + $watts }]
      set watts [expr { $watts + [dict get $macro_mw $master] / 1000.0 }]
      set macro_total [expr { $macro_total + $watts }]
    } else {
      set cell_watts [expr { $cell_watts + $watts }]
    }
    set_pdnsim_inst_power -inst $name -power $watts
  }
  if { $missing > 0 } {
    error "ir: $missing instances of the layout are not in $power_tsv"
  }
  puts [format "ir: power of %d instances from %s" [dict size $instance_watts] $power_tsv]
} else {

  # Every pin toggles at the timer's default activity, counted per clk_core
  # period, and the clocks run at the periods of the constraints given. A
  # macro view carries its power as energy on the clock pins, so that is its
  # power at the constraints' clk_core. Sign-off adds the specification's
  # macro_mw to what the macro's own view gives, and so do we.
  set_power_activity -global -activity 0.1 -clock clk_core
  puts [format "ir: activity 0.1 per clk_core period of %.1f ps" \
    [expr { [get_property [get_clocks clk_core] period] * [sta::unit_scale time] / 1e-12 }]]
  with_output_to_variable power_report { report_power }
  puts $power_report
  if { ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_watts] } {
    error "ir: no total or macro line in the power report"
  }

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set macro_total 0.0
  set view_total 0.0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if { ![dict exists $macro_mw $master] } {
      error "ir: no macro_mw for $master in $::env(IR_LIMITS)"
    }
    set cell [get_cells -quiet $name]
    if { $cell eq "" } {
      error "ir: the timer has no instance $name"
    }
    set view [lindex [sta::instance_power $cell] 3]
    if { ![string is double -strict $view] || $view <= 0.0 } {
      error "ir: no power from the timing view of $name"
    }
    set watts [expr { $view + [dict get $macro_mw $master] / 1000.0 }]
    set_pdnsim_inst_power -inst $name -power $watts
    dict lappend master_watts $master $view
    set view_total [expr { $view_total + $view }]
    set macro_total [expr { $macro_total + $watts }]
  }
  dict for {master views} $master_watts {
    puts [format "ir: %-20s %2d macros, view %.2f to %.2f mW each, macro_mw %.1f" $master [llength $views] \
      [expr { 1000.0 * [tcl::mathfunc::min {*}$views] }] [expr { 1000.0 * [tcl::mathfunc::max {*}$views] }] \
      [dict get $macro_mw $master]]
  }

  # The cells share evenly what the timer gives for all of them, because
  # before the clock tree the whole clock load sits on a few gates and would
  # show as a false hot spot.
  set cells {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { ![[$inst getMaster] isBlock] && $type ne "CORE_WELLTAP" && ![string match CORE_SPACER* $type] } {
      lappend cells [$inst getName]
    }
  }
  set cell_watts [expr { $total_watts - $macro_watts }]
  set watts [expr { $cell_watts / [llength $cells] }]
  foreach name $cells {
    set_pdnsim_inst_power -inst $name -power $watts
  }
}

set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $supply_volts : 0.0 }]
  set voltage_file $::env(LAYOUT_DIR)/${prefix}_$net.csv
  analyze_power_grid -net $net -vsrc $::env(LAYOUT_DIR)/bumps_$net.vsrc -voltage_file $voltage_file

  # Worst pin of the net from the voltage file
  set worst 0.0
  set worst_pin ""
  set pins 0
  set csv [open $voltage_file]
  gets $csv
  while { [gets $csv line] >= 0 } {
    set volts [lindex [split $line ","] end]
    if { ![string is double -strict $volts] } {
      error "ir: unreadable line in $voltage_file: $line"
    }
    set drop [expr { $net eq "VDD" ? $supply_volts - $volts : $volts }]
    if { $drop > $worst } {
      set worst $drop
      lassign [split $line ","] instance - - x y
      set worst_pin "$instance at $x $y"
    }
    incr pins
  }
  close $csv
  if { $pins == 0 } {
    error "ir: $voltage_file holds no pins"
  }
  set drop_pct [expr { 100.0 * $worst / $supply_volts }]
  puts [format "ir: %s worst drop %.2f mV (%.2f%% of %.2f V) over %d pins, limit %.1f%%, at %s" \
    $net [expr { 1000.0 * $worst }] $drop_pct $supply_volts $pins $drop_limit_pct $worst_pin]
  if { $drop_pct > $drop_limit_pct } {
    set failed 1
  }
}
puts [format "ir: macros %.1f mW (%.1f mW from their views), cells %.1f mW" [expr { 1000.0 * $macro_total }] \
  [expr { 1000.0 * $view_total }] [expr { 1000.0 * $cell_watts }]]
# Sign-off's ir check judges the drop. Both figures here are estimates: at
# the floorplan every clock runs ungated and the cells' power is shared out
# evenly, and on the routed layout the grid's resistances are the platform's
# and not those of sign-off's analysis, so that figure reads higher.
puts "IR ESTIMATE [expr { $failed ? {over} : {within} }] the limit"
