# Synthesis of occlusion_pme: gatesyn tools/synth.tcl LANES THREADS OUT SOURCES..
lassign $argv lanes threads out
set sources [lrange $argv 3 end]
set_thread_count $threads

# libraries at the slow corner, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# The equivalence check reads the same libraries, in the same order.
set list_file [open $out/liberty.txt w]
puts $list_file [join $libraries \n]
close $list_file

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells kept out
# The platform bars the smallest drive strengths, scan flops and clock gates.
# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not
# replace it, and the negative-edge flops and latches serve no function here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# Every register of the RTL keeps its name and polarity, so that sign-off can
# pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top occlusion_pme -parameter LANES=$lanes $sources
# The layout closes at the 1.15 GHz speed grade, so synthesis aims there too.
read_sdc -read_dir /opt/signoff constraints/func_1150mhz.sdc

# The regional clock gates are instantiated cells whose enables are held on
# through reset, so they are kept as placed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
  error "no regional clock gate found in the RTL"
}
set_dont_touch $clock_gates

# Port budgets count from the registers' clock, so the estimate of the tree
# must not move them.
set_clock_latency 0 [all_clocks]

# We build with a late derate 5% above the layout's, as room for what
# placement and the clock tree will lose.
set_timing_derate -late 1.10 -cell_delay

# Four builds from different seeds, keeping the best by period and area:
# the netlist's area moves by about 0.2% with the order in which gates are
# met, and the outline's utilization window leaves less than that.
synthesize -effort high -tries 4 -stages $out/stages
write_netlist $out/occlusion_pme.v
write_register_record $out/registers.tsv

# reports
# The estimate times the netlist as placed and buffered. Plain timing of the
# netlist here would show the unbuffered high-fanout nets left to placement.
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
