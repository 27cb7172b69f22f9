# Region of each cell from its unit, as region_of(inst)

set block [ord::get_db_block]

# Lanes, from the macros' instance names
set unit_lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    dict set unit_lanes $lane 1
  }
}
set unit_lanes [lsort -integer [dict keys $unit_lanes]]

# Cells of a lane belong to that lane's column, the others to a strip by
# their unit's name or else to the spine.
set unit_patterns {
  north {*tap*}
  south {*apb* *config*}
  west {*axi_read* *read_front*}
  east {*axi_write* *write_back*}
}
array unset region_of
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> lane] && $lane in $unit_lanes } {
    set region_of($inst) lane$lane
  } elseif { [string first . $name] > 0 } {
    set region_of($inst) spine
    dict for {strip patterns} $unit_patterns {
      foreach pattern $patterns {
        if { [string match -nocase $pattern $name] } {
          set region_of($inst) $strip
        }
      }
    }
  } else {
    continue
  }
  lappend queue $inst
}

# Registers and macros keep their hierarchical names, but synthesis names
# most gates afresh, so each unnamed gate goes to the region of the first
# named cell that it feeds.
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { ![info exists region_of($source)] } {
        set region_of($source) $region_of($inst)
        lappend next $source
      }
    }
  }
  set queue $next
}

# What feeds only ports, such as output buffers, goes with its driver
foreach inst [$block getInsts] {
  if { [info exists region_of($inst)] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver != "NULL" && [info exists region_of([$driver getInst])] } {
        set region_of($inst) $region_of([$driver getInst])
        break
      }
    }
  }
}
