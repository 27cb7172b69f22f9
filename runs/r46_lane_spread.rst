r46: why each lane's registers leave its column (placed database of run r42)
============================================================================

Read on run r42's placed database (the build of r44, which is the same), in
a read-only session with ``scripts/lane_spread.tcl`` (``make lane-spread``).
Every figure is from placement, before the clock tree. A register counts as
outside its column when its centre lies outside the lane's floorplan region
in x (lane 0 from 11.3 to 88.7 um, lane 1 from 88.7 to 166.8 um, lane 2
from 198.5 to 276.6 um). For each such register the report follows the
logic from its data pins and from its output across up to six levels of
gates to the next registers or macros, and names the units of those that
stand outside the column. Clock, scan and reset pins are left out, because
scan is stitched after placement and the reset reaches every register.

The registers behind each lane gate, by unit (the read, write and response
stages of a lane run on the shared gate and are listed as well):

===============  ==========  =====================  =====================  =====================
Unit             Registers   Lane 0: outside, mean  Lane 1: outside, mean  Lane 2: outside, mean
===============  ==========  =====================  =====================  =====================
R buffer         1,580       303, 53.7 um           644, 94.3 um           1,251, 127.7 um
W register       1,124       560, 109.8 um          680, 164.4 um          645, 195.6 um
(write_out)
Walker           571         395, 176.1 um          509, 209.9 um          0, 251.4 um
Slot table       236         232, 182.7 um          232, 198.5 um          0, 252.2 um
Lane top         86          78, 228.2 um           82, 240.6 um           17, 252.5 um
(load, H2)
Line update,     465         20                     12                     0
merge-back,
free list
Read stage       519 to 524  178, 21.9 um           370, 65.5 um           493, 106.2 um
(shared gate)
Write stage      1,241 to    771, 104.4 um          903, 135.2 um          1,057, 159.7 um
(shared gate)    1,244
===============  ==========  =====================  =====================  =====================

So 1,588, 2,159 and 1,913 registers of the lanes' own units stand outside
their columns, and the lane gates' registers span x 2.9 to 282.2 um (lane
0), 22.1 to 280.7 um and 29.7 to 282.2 um.

What the logic of those registers reaches outside the column (a register
counts once in each row that applies):

======================================  ========  ========  ========
Reached outside the column              Lane 0    Lane 1    Lane 2
======================================  ========  ========  ========
The lane's own read stage               66        637       1,248
The lane's own write stage              175       267       444
The scheduler                           304       305       0
Other read-bus stages, read front end   45        37        1
The host tap                            14        16        1
======================================  ========  ========  ========

Nets between each lane's own units and the rest, with their length as half
the perimeter of their pins (driver unit, then load unit; buffers and
inverters go with the signal that they pass on)::

    NETS lane  category         way    nets  length_um
    NETS 0     own_read_stage   in     1030      24411
    NETS 0     own_write_stage  out     658      18312
    NETS 0     scheduler        in       89       4350
    NETS 0     host_match       in      702     140920
    NETS 1     own_read_stage   in      535      15844
    NETS 1     own_write_stage  out     629       3393
    NETS 1     scheduler        in       85       4306
    NETS 1     host_match       in      750     144875
    NETS 2     own_read_stage   in      525      10119
    NETS 2     own_write_stage  out     621       3434
    NETS 2     host_match       in      757     144338

Cause
-----

The read bus fan-out pulls the R buffers west. Each lane's read stage is one
512-bit register that feeds both the next lane's stage and its own lane's
R buffer, and the three stages form one chain from the read port on the
west edge. The wire length of that chain is the same wherever along the
line its registers stand, so placement strings the stages out between the
port and the middle of the die, and each lane's R buffer (1,580 registers)
follows its stage. Lane 2's R buffer has 1,251 registers outside its
column, with its mean at x 127.7 um, in lane 1's column.

The write chain pulls the W registers east and west in the same way. Each
lane's W register feeds its write-chain stage, whose two entries (1,242
shared-gate registers) run as one chain to the write port on the east
edge. The W registers of all three lanes spread from x 3 to 282 um.

The scheduler's slot loads pull lanes 0 and 1 east. The slot tables and
walkers of those lanes stand at the scheduler in the spine (mean x 183 and
199 um for the slot tables), held there by the load, go and free lines from
the scheduler and the slot status lines back to it (about 89 nets in and 44
out for each lane). Lane 0's load registers stand at mean x 228 um, in lane
2's column. Lane 2 sits beside the spine, so its slot table and walker stay
at home.

The host-match broadcast is not a cause. Its 700 to 757 nets into each lane
end on the bank macros, which are fixed, and only 14, 16 and 1 of the far
registers reach the tap.

The tree builder roots each lane's tree near the middle of its registers'
span, so each lane subtree covers most of the die. That is the 300 ps from
gate input to the latest leaf on the routed tree of r42, against the plan's
200 ps.

Nets across the middle of each column, where the two inner regfile stacks
stand back to back and leave M6 as the only horizontal layer over 101 um of
the column's height, are the baseline for the runs that follow: 1,805 at
lane 0, 2,230 at lane 1 and 1,572 at lane 2.

Picture
-------

``r46_placed_lanes_r42.png`` shows r42's placed cells coloured by lane, the
lanes' bus stages in a lighter shade and the shared units in grey. It was
generated by ``scripts/lane_picture.py`` from the shapes that ``make
lane-spread`` writes, at 1,600 pixels, and reduced to 800 for the
repository.

Not checked: the cone walk stops at six levels and skips nets of more than
64 pins, so a register whose only far end lies deeper is counted as
reaching nothing (17, 2 and 1 registers in lanes 0, 1 and 2).
