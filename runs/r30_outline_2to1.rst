r30: the 2:1 die and the fourth stack on its tag RAM (commit 0597940, 4 layout threads)
=======================================================================================

The first build on the outline that is fixed at RTL freeze (die 285.12 x
142.56 um, core 280.80 x 138.24 um) and with each lane's fourth stack
standing on its tag RAM, from run r25's synthesized netlist. The floorplan
check::

    PASS outline      die 285.120 x 142.560 um, 40646.7 um2, width/height 2.0000, target 2.0;
                      core 280.800 x 138.240 um, 38817.8 um2
    PASS utilization  synthesized cells and macros 24064.7 um2, 61.99% of the core at the start, target 62%
    CHECK PASS

The pocket was found on run r25's routed layout. In the 12 um between lane
0's tag RAM and its fourth stack, placement had put 53 cells of lane 1, and
75 cells of lane 0 sat in lane 1's first channel right at its regfile pins
(x 96.4 to 100 um, y 30 to 60 um). About 2,500 nets cross the boundary at
x 88 um, where the two back-to-back stacks leave only M6 for horizontal
wires over 101 um of height. Run r23's faults lay at the same pin edge
(x 95 to 96.5 um, y 36 to 59 um). The pocket is now closed, and lane 0's
east end opens to the north above the fourth stack.

Detailed routing ended with 99 violations::

    Violations left: 22 Metal Spacing on M4, 20 Lef58SpacingEndOfLine on M4, 18 Short on M4,
      10 Short on M6, 8 Lef58EolKeepOut on M6, 3 Cut Spacing on V4, 3 Cut Spacing on V5, ...
      14 at ( 118.74 91.20 ) - ( 119.28 92.06 ): more nets than tracks

Sixty of them are M4 triplets at regfile pin edges all over the die (a
spacing fault, an end-of-line fault and a short to the macro's VSS or VDD),
where a wire on the pin runs on into the macro. The macros had moved with
the new outline, and where each pin now falls on the M3 track grid decides
it. Pins halfway between two M5 tracks can lie at three places on the
0.036 um M3 grid. Where the nearest M3 track inward lies just past the
24 nm pin, the router may end the wire there, on the supply rail 24 nm
behind the pin. That held for 27 of the 30 regfiles here, and every one of
the 60 faults was on such an edge; the three others had none. On run r25
only 15 of the 30 were placed safely, and lane 1's first stack, where run
r23 failed, was not among them. The other 39 faults lay on M5 to M7 beside
lane 1's first two stacks (x 97 and 119 um), where the crossing wires come
down.

The repair stage left 2 pins over the slew limit after three rounds.
Sign-off's layout and timing checks (``--only
placement,macros,grid,routing,slack``)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  slack        42 of 42 items passed
    FAIL  routing      4 of 18 items passed
            fail rules/Short/M6: 29 ... _014910_ and net9907 at 42.124 18.128 um ...
    figures: die_area_um2=40647 core_area_um2=38818 setup_slack_ns=0.040302 hold_slack_ns=0.009123

Sign-off counts 97 router violations in the final layout.

Fix: each macro takes the place whose pins hold an M3 track with the most
room before the next one inward (run r31).

===============================  ============  ============
Figure                           r25           r30
===============================  ============  ============
Die                              282.94 x      285.12 x
                                 143.63 um     142.56 um
Die aspect                       1.970         2.000
Starting utilization             62.12%        61.99%
Router violations, final         0             97
Setup slack, func, SS            +28.3 ps      +40.3 ps
Hold slack, FF                   +8.7 ps       +9.1 ps
Pins over the slew limit         0             2
===============================  ============  ============
