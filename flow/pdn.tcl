# Power grid: M1 and M2 rails, M5 to M7 ladders, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 carries the rails' ladders. Beside a macro the halo below removes the
# last strap, and at a 5.4 um pitch the rails ran up to 6.4 um past a ladder
# to the macro's side, where a strong clock buffer at a rail end raised VSS
# by 4 mV (run r120). At half the pitch a rail ends at most 3.7 um past one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 is the only horizontal layer over the regfile stacks, so its straps
# are narrow. The macros' current runs along them to the nearest M7 strap,
# so the M7 straps come at the M6 pitch, about half as wide as they were at
# twice the pitch. At 10.8 um a regfile often lay between the M7 straps of a
# net, 5 um from either.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7_STRAP_SHIFT moves the M7 straps across the clock arms, for a run that
# shows how far the tree moves with the grid (half a pitch is 2.7 um)
set m7_offset 2.0
if { [info exists ::env(M7_STRAP_SHIFT)] && $::env(M7_STRAP_SHIFT) ne "" } {
  set m7_offset [expr { $m7_offset + $::env(M7_STRAP_SHIFT) }]
}
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.32 -pitch 5.4 -offset $m7_offset

# M8 and M9 as dense as their rules allow: straps of 1.6 um need 1.0 um of space
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Via ladders. The default via arrays above M6 break the cut spacing of V6,
# V7 and V8, so those connections get a wider cut pitch. The platform's
# own via rule for 0.288 um M7 straps cuts bars. It is left out, so that V6
# keeps the square cuts of the other ladders.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps over each macro reach its M4 supply pins. At half
# this pitch they crowded the routes over the macros at global routing, so
# they are wide instead. The pin rows at either end of a macro reach the
# first M6 strap only along them, up to 5.3 um in from the macro's edge.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
#
# The pins sit on M4 at one edge, one every three tracks, and the router
# reaches them from M5 just outside the macro. The halo keeps the core
# grid's straps and via ladders 1 um clear of both sides, and the macro's
# own straps end 0.5 to 1 um inside its edges, whichever way it is turned.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [dict keys $macro_masters] \
  -halo {1.0 0 1.0 0} -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 1.008 -pitch 2.64 -offset 0.624
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
