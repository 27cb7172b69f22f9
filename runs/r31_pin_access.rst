r31: macros placed for M3 access to their pins (commit cfe8127, 4 layout threads)
=================================================================================

The build of r30 with one change. Of the three places halfway between M5
tracks within one M5 track of where ``place_macro`` puts a macro, each macro
now takes the one whose pins hold an M3 track and leave the most room before
the next M3 track inward. That is 0.75 of the M3 pitch past a track for an
R0 pin edge and 0.08 for an MY one, and every macro got it. The outline and
the floorplan check are those of r30.

Detailed routing ended with 167 violations and none at a pin::

    Violations left: 79 Short on M6, 28 Lef58EolKeepOut on M6, 20 Cut Spacing on V6,
      14 Cut Spacing on V5, 10 Cut Spacing on V4, 10 Lef58SpacingEndOfLine on M6, ...
      9 at ( 125.38 26.11 ) - ( 126.64 27.23 ): more nets than tracks
      7 at ( 95.33 46.88 ) - ( 95.92 47.39 ): more nets than tracks
    Why: the count no longer falls. Cure: fewer wires over blocks (most over
      g_lane\[1\].u_lane.u_bank.g_data\[1\].u_data.u_macro)

The M4 faults of r30 are gone. What is left is the crossing of r23 at the
same places: 97 violations over lane 1's first stack (x 90 to 100 um, y 20
to 60 um) and 51 in lane 1's first channel and over its second stack (x 110
to 130 um, y 10 to 40 um). Wires between lane 0 and lane 1 and on to the
spine cross the two back-to-back stacks at x 88 um on M6, the one horizontal
layer there, and come down among lane 1's regfile pins. A macro shift of at
most 72 nm took those faults from 39 (r30) to 167, so the crossing is at the
limit of its tracks, whatever the pins. The repair stage's router pass then
left 590 violations (``590 violations are left after 1 rounds``).

Sign-off's layout and timing checks on the final layout pass placement,
grid, macros and slack (setup +12.5 ps at SS, hold +1.4 ps at FF) and fail
routing with 629 router violations (144 ``Lef58EolKeepOut`` on M6, 78 cut
spacing faults on V5, 39 on V6, among others).

Fix tried next: the short stacks at the lane boundaries, which frees 30 um
of the column above them for the crossing (run r32).

===============================  ============  ============
Figure                           r30           r31
===============================  ============  ============
Regfile edges with M3 access     3 of 30       30 of 30
Router violations at pins (M4)   60            0
Router violations, M5 to V6      39            167
Router violations, final layout  97            629
Setup slack, func, SS            +40.3 ps      +12.5 ps
Hold slack, FF                   +9.1 ps       +1.4 ps
===============================  ============  ============
