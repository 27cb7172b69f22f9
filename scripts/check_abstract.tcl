# Port paths of the block inside a one-instance top, timed either flat (the
# block's netlist and parasitics) or through its timing model

set view $::env(ABSTRACT_VIEW)
foreach file $::env(ABSTRACT_LIBS) {
  read_liberty $file
}
if {$view eq "abstract"} {
  read_liberty $::env(ABSTRACT_MODEL)
} else {
  read_verilog $::env(ABSTRACT_NETLIST)
}
read_verilog $::env(ABSTRACT_TOP)
link_design $::env(ABSTRACT_TOP_NAME)

# The model's arcs are nominal, so the constraints' derates apply to them as
# to any cell. The block's parasitics come lifted under its instance: read
# with -path, a port net's parasitics stay on the block's side of the port,
# where the timer does not look for them, and the port wires time as ideal.
set ::clock_tree_built 1
if {$view eq "abstract"} {
  read_sdc $::env(ABSTRACT_SDC)
} else {
  read_spef $::env(ABSTRACT_SPEF)
  read_sdc $::env(ABSTRACT_SDC)
  read_spef $::env(ABSTRACT_SPEF)
}
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] port_slacks.tcl]
