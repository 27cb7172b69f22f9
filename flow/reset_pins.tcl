# Reset pins: the port gates on the pin's input buffer, the synchronizers'
# clear pins on a branch of their own

proc reset_is_repeater { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![info exists ::reset_repeater($name)] } {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::reset_repeater($name) [expr { ![$master isBlock] && ![$master isSequential] && $cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
  }
  return $::reset_repeater($name)
}

proc reset_is_inverter { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_inverter] }]
}

# An asynchronous clear or preset pin of a flip-flop
proc reset_is_clear { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && [regexp {^(RESETN|SETN)$} [[$iterm getMTerm] getName]] }]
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

# Leaves below a net through buffers and inverters, each with its parity
proc reset_leaves { net parity } {
  set leaves {}
  foreach load [reset_loads $net] {
    set inst [$load getInst]
    if { ![reset_is_repeater $inst] } {
      lappend leaves [list $load $parity]
      continue
    }
    set output [reset_output $inst]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    lappend leaves {*}[reset_leaves [$output getNet] [expr { $parity ^ [reset_is_inverter $inst] }]]
  }
  return $leaves
}

# Reset pins: the inputs that reach a clear or preset pin through buffers
# and inverters
proc reset_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach leaf [reset_leaves $net 0] {
      if { [reset_is_clear [lindex $leaf 0]] } {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# The pin's clear pins move from wherever they hang to a buffer of their own
# beside the input buffer, on the pin's own net, and repeaters that drove
# nothing else go. Hold repair puts its delay cells on the first net of a
# path that it may change. Left alone, that was the pin's own net for the
# synchronizers' removal checks, and every port gate behind the input buffer
# took the delay too (rst_core_n to host_wr_ready -18.1 ps at SS, run r87).
# With the pin's own net held, the clear pins' padding can only go on their
# branch.
proc reset_branch { bterm cell } {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set name [$bterm getName]
  set loads [reset_loads $port_net]
  if { [llength $loads] != 1 || ![reset_is_repeater [[lindex $loads 0] getInst]] } {
    error "reset_pins: $name has no input buffer of its own"
  }
  set input_buffer [[lindex $loads 0] getInst]

  set clears {}
  foreach leaf [reset_leaves $port_net 0] {
    lassign $leaf iterm parity
    if { ![reset_is_clear $iterm] } {
      continue
    }
    if { $parity } {
      error "reset_pins: [[$iterm getInst] getName] sees $name inverted"
    }
    lappend clears $iterm
  }

  set branch_net [odb::dbNet_create $block ${name}_clear]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_clear_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $branch_net
  $buffer setLocation {*}[$input_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set old_nets {}
  foreach iterm $clears {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch_net
  }

  # repeaters left without loads
  set removed 0
  set queue [lsort -unique $old_nets]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      if { [llength [reset_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![reset_is_repeater [$driver getInst]] || [$driver getInst] eq $input_buffer } {
        continue
      }
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set queue [lsort -unique $next]
  }
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  puts "reset_pins: $name: [llength $clears] clear pins on [$buffer getName] beside [$input_buffer getName],\
    $removed repeaters without loads removed"
}

# Nets from a reset pin to its port gates and to any other load that is not
# a clear pin. Held during hold repair, they leave it only the clear pins'
# branch and the nets behind the gates. The pin's own net stays held.
proc reset_gate_nets_below { net } {
  set gates 0
  foreach load [reset_loads $net] {
    set inst [$load getInst]
    if { ![reset_is_repeater $inst] } {
      set gates [expr { $gates || ![reset_is_clear $load] }]
      continue
    }
    set output [reset_output $inst]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [reset_gate_nets_below [$output getNet]] } {
      set gates 1
    }
  }
  if { $gates } {
    lappend ::reset_gate_nets $net
  }
  return $gates
}

proc hold_reset_nets { hold } {
  set ::reset_gate_nets {}
  set ports [reset_ports]
  if { [llength $ports] == 0 } {
    error "reset_pins: no input reaches a clear pin"
  }
  foreach bterm $ports {
    reset_gate_nets_below [$bterm getNet]
  }
  set count 0
  foreach net $::reset_gate_nets {
    if { [llength [$net getBTerms]] == 0 } {
      $net setDoNotTouch $hold
      incr count
    }
  }
  puts "reset_pins: [expr { $hold ? {held} : {released} }] $count nets to the port gates of\
    [join [lmap bterm $ports { $bterm getName }] { and }]"
}
