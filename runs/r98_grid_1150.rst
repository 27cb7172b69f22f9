r98: power grid at 1.15 GHz, floorplan estimates
================================================

``make floorplan ir-floorplan`` with the 1.15 GHz constraints, on release
1.2's grid and on the reinforced one (``flow/pdn.tcl`` at cd699dd), then
``make place`` and global routing of both to compare overflow.

The estimate's grid network was exported and solved again (equal to the
estimate within 0.01 mV), and the voltage read on each layer at the worst
macros, in mV at 1.15 GHz on the old grid:

==================================  =====  =====  =====  ==========  =====
Point                               M4     M5     M6     M7 beside   M8/M9
==================================  =====  =====  =====  ==========  =====
Lane 0 ``g_data[6]``, VSS (worst)   16.5   15.9   11.3   4.6         3.7
Lane 0 byte-valid RAM, VSS          16.5   15.8   10.5   2.6         3.2
Lane 0 ``g_data[5]``, VSS           16.4   15.8   13.7   8.9         7.8
Lane 2 byte-valid RAM, VDD (worst)  15.3   14.5   10.0   5.3         4.8
==================================  =====  =====  =====  ==========  =====

Most of the drop lies between a macro's pins and the M7 strap of its net:
along the 0.12 um macro M5 straps to the first M6 strap, up to 5.3 um in
from the macro's edge, and along the narrow M6 straps to an M7 strap up to
5 um away at a pitch of 10.8 um. The fix widens the macro M5 straps to
0.312 um and puts 0.288 um M7 straps every 5.4 um.

=========================  ===================  ===================
Estimate, worst point      old grid             new grid
=========================  ===================  ===================
VSS at 1.15 GHz            2.36%, lane 0        1.73%, lane 0
                           ``g_data[6]``        ``g_data[0]`` (15.5,
                                                25.0 um)
VDD at 1.15 GHz            2.18%                1.40%
VSS / VDD at 1.05 GHz      2.16% / 2.00%        1.58% / 1.28%
Global-route overflow      4,105 to 4,795       4,215 to 4,577
after placement            (nine routes)        (six routes)
=========================  ===================  ===================

Wider macro straps alone gave 2.00% on VSS and denser M7 straps alone
2.07%. M7 straps inside the macro grid took the core M7 straps off the
macros and raised the east edge to 12.8 mV on VDD. The new via arrays and
the tree's spines across the new M7 pattern are judged only on the next
routed layout (run r99).
