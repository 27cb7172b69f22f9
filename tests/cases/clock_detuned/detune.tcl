# A clock tree made bad on purpose: four buffers at the root of lane 1's subtree

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set gate [$block findInst {u_always_on.g_lane\[1\].u_gate.u_cell}]
if { $gate == "NULL" } {
  error "detune: lane 1 has no clock gate"
}
set root [[$gate findITerm GCLK] getNet]

# Each buffer goes between the gate and everything that it drove
for { set index 0 } { $index < 4 } { incr index } {
  set output [odb::dbNet_create $block detuned_lane1_$index]
  $output setSigType CLOCK
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] detuned_lane1_$index]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $buffer setPlacementStatus PLACED
}
write_db $::env(CASE_OUT)
