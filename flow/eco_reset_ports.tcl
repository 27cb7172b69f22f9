# Reset pins: port gates ahead of the hold buffers
#
# Hold repair put its delay cells between each reset pin and the pin's input
# buffer, because the synchronizer's clear pins need that delay for their
# removal check. The readies and valids that the pin gates then carried the
# same delay, about 100 ps at SS, and rst_core_n to host_wr_ready missed
# setup under the hand-off constraints. Here the input buffer moves to the
# pin, the delay cells move behind it, and only the synchronizer's clear pins
# hang on the delayed net. The port gates keep the input buffer's net.
# No cell moves; only the nets around the pin's buffers change.

set block [ord::get_db_block]

proc reset_is_buffer { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" } {
    return 0
  }
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc reset_is_inverter { inst } {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc reset_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc reset_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# A synchronizer clear pin is the asynchronous reset pin of a flip-flop.
proc reset_is_clear_pin { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isSequential] && [string match {*RESETN} [[$iterm getMTerm] getName]] }]
}

# Leaves below a load through buffers and inverters, each with its parity
proc reset_leaves { iterm parity } {
  set inst [$iterm getInst]
  if { ![reset_is_buffer $inst] && ![reset_is_inverter $inst] } {
    return [list [list $iterm $parity]]
  }
  if { [reset_is_inverter $inst] } {
    set parity [expr { 1 - $parity }]
  }
  set output [reset_output $inst]
  set leaves {}
  foreach load [reset_loads [$output getNet]] {
    lappend leaves {*}[reset_leaves $load $parity]
  }
  return $leaves
}

# The flow marks port buffers and port nets dont_touch. The mark is lifted
# for the edit and set again after it.
proc reset_move { iterm net } {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch] [$old_net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $old_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  $old_net setDoNotTouch [lindex $marks 2]
}

proc reset_pin_ahead { port_name } {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  if { $port_net eq "NULL" } {
    error "eco_reset_ports: no net $port_name"
  }

  # The chain of one-load buffers from the pin. Its last cell is the input
  # buffer, whose output net is the first with several loads.
  set chain {}
  set net $port_net
  while { 1 } {
    set loads [reset_loads $net]
    if { [llength $loads] != 1 || ![reset_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[reset_output $inst] getNet]
  }
  set fanout_net $net
  if { [llength $chain] < 2 } {
    puts "eco_reset_ports: $port_name has no delay cells ahead of its input buffer"
    return
  }
  set input_buffer [lindex $chain end]
  set delay_cells [lrange $chain 0 end-1]
  set first_delay [lindex $delay_cells 0]
  set last_delay [lindex $delay_cells end]
  set delayed_net [[reset_output $last_delay] getNet]

  # Sort the loads of the fan-out net by what lies below them
  set to_delayed {}
  set to_fanout {}
  foreach load [reset_loads $fanout_net] {
    set clears 0
    set others {}
    foreach leaf [reset_leaves $load 0] {
      lassign $leaf leaf_iterm parity
      if { [reset_is_clear_pin $leaf_iterm] } {
        incr clears
      } else {
        lappend others $leaf
      }
    }
    if { $clears == 0 } {
      continue
    }
    lappend to_delayed $load
    # Port gates below a mixed branch move up to the fan-out net, where
    # their polarity allows it.
    foreach leaf $others {
      lassign $leaf leaf_iterm parity
      if { $parity != 0 } {
        error "eco_reset_ports: [[$leaf_iterm getInst] getName] sees $port_name inverted behind a clear pin's branch"
      }
      if { [$leaf_iterm getNet] ne $fanout_net } {
        lappend to_fanout $leaf_iterm
      }
    }
  }
  if { [llength $to_delayed] == 0 } {
    error "eco_reset_ports: no synchronizer clear pin below $port_name"
  }

  set changed [list $port_net $fanout_net $delayed_net]
  foreach leaf_iterm $to_fanout {
    lappend changed [$leaf_iterm getNet]
  }

  # Input buffer at the pin, delay cells behind it
  reset_move [$input_buffer findITerm A] $port_net
  reset_move [$first_delay findITerm A] $fanout_net
  foreach load $to_delayed {
    reset_move $load $delayed_net
  }
  foreach leaf_iterm $to_fanout {
    reset_move $leaf_iterm $fanout_net
  }

  set names {}
  foreach inst $delay_cells {
    lappend names [$inst getName]
  }
  puts "eco_reset_ports: $port_name: [$input_buffer getName] at the pin, [llength $delay_cells] delay cells ([join $names { }]) behind it,\
    [llength $to_delayed] clear-pin branches on [$delayed_net getName], [llength $to_fanout] port gates moved up to [$fanout_net getName]"
  return [lmap net $changed {$net getName}]
}

set reset_changed_nets {}
foreach port_name {rst_core_n presetn} {
  lappend reset_changed_nets {*}[reset_pin_ahead $port_name]
}
set reset_changed_nets [lsort -unique $reset_changed_nets]
