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

switch $step {
  abstract {
    # The supply mesh has no pins of its own. Each M9 strap becomes a pin of
    # its net, so that the chip's bumps can land on it.
    foreach {name type} {VDD POWER VSS GROUND} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "views: no supply net $name"
      }
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType $type
      $bterm setIoType INOUT
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr straps
          }
        }
      }
      if {$straps == 0} {
        error "views: $name has no M9 straps"
      }
      puts "VIEWS abstract $name pins on $straps M9 straps"
    }

    # Every layer up to M9 carries wiring over most of the block, so each is
    # blocked over the whole outline. Pin shapes stay reachable.
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }

  corner {
    set corner $::env(VIEW_CORNER)
    set rules $::env(VIEW_RULES)

    # parasitics
    # Extraction refuses a layout with shorts, and the router's open faults
    # short a few nets. We extract again with the options that keep the
    # faults, so that the views exist. The log keeps the refusal and the
    # nets it names.
    # The LEF gives M8 and M9 no resistance, which extraction guesses. Only
    # the supply mesh runs there, and no supply net goes into the SPEF, so
    # the guess reaches no view.
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      puts "VIEWS extraction refused ($message), extracting again with $::env(VIEW_KEEP_FAULTS)"
      extract_parasitics -ext_model_file $rules {*}$::env(VIEW_KEEP_FAULTS)
    }
    write_spef $::env(VIEW_SPEF)

    # The constraints measure clock arrivals, so the parasitics come first.
    # Their set_load needs the parasitics read again.
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)

    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -scene $corner -library_name [$block getName]_$corner $::env(VIEW_LIB)
  }

  mode {
    # ASAP7 has one set of extraction rules, so one corner's SPEF serves all.
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc $::env(VIEW_MODE_SDC)
  }

  default {
    error "views: unknown step $step"
  }
}
