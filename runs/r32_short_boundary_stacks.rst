r32: short stacks at the lane boundaries (commit 3cf86ed, 4 layout threads)
===========================================================================

The build of r31 with the regfiles of each lane stacked two, three, three
and two (the last two on the tag RAM), in place of three, three, two and
two. The two stacks that stand back to back at a lane boundary are now the
short ones, so the column above them is free on every layer from y 97.7 um
(75.6 um beside the first stack) to the north strip at 128.25 um, 30 um
against 19 um before. Within a lane, the third stack's lowest regfile
faces the tag RAM's pins across 13.2 um. The floorplan check passes as in
r30 (die 285.12 x 142.56 um, 61.99% at the start).

Global routing ended with 5,152 tracks of overflow, against 14,388 (r30),
14,391 (r31) and 7,219 (r25). Detailed routing closed with no violation::

    [INFO DRT-0199]   Number of violations = 3138.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The repair stage swapped and added one buffer (``left after round 1: 0
slew, 0 capacitance, setup miss 0, hold miss 0``), and its router pass left
one short on M6 in the south strip (``dst_wdata[14]`` and ``net13639`` at
136.6, 7.55 um), which the final layout keeps. A further router call, as
its message offers, was not tried.

Sign-off's layout and timing checks on the final layout::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  slack        42 of 42 items passed
    FAIL  routing      4 of 6 items passed
            fail rules/Short/M6: 1 ... dst_wdata[14] and net13639 at 136.684 7.568 um
            fail shorts: 1 shorts: dst_wdata[14] to net13639 on M6 at 136.686 7.568 um
    figures: die_area_um2=40647 core_area_um2=38818 setup_slack_ns=0.01659 hold_slack_ns=0.004991

===============================  ============  ============  ============
Figure                           r30           r31           r32
===============================  ============  ============  ============
Global-route overflow (tracks)   14,388        14,391        5,152
Detailed route violations        99            167           0
After the repair stage's pass    not read      590           1
Pins over the slew limit         2             0             0
Setup slack, func, SS            +40.3 ps      +12.5 ps      +16.6 ps
Hold slack, FF                   +9.1 ps       +1.4 ps       +5.0 ps
===============================  ============  ============  ============
