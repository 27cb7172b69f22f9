r35: the post-freeze RTL on the 2:1 outline with the new clock tree
====================================================================

The first layout of everything together: the RTL changes after the freeze
(slot-load register in the lane, starvation holes, synchronous reset
assertion, index guards, registered gate force), the 2:1 outline with the
short stacks at the lane boundaries (run r32), and the clock tree of run r28
(gates at the middle of their registers' span, SLVT only, subtree wires of
at most 60 um). Scratch build of the integration branch, 8 layout threads.

Synthesis gave 83,862 cells (26,098 registers, 23,924 um2), against 82,422
for the same RTL without the registered gate force. The difference is in the
synthesis tool's choice between builds of equal area (0.1% apart), not in
the logic. The floorplan check was not run on this build; run r36 gives the
starting utilization.

Sign-off's layout and timing checks (``--only
placement,macros,grid,routing,slack,electrical``) all passed, with setup
+15.4 ps at SS and hold +3.9 ps at FF and no router violation. The trunk
report did not::

    CLOCK lane0      clk_core     4062      21     301.0     327.4     346.4        307.1
    CLOCK lane1      clk_core     4062      21     328.2     349.0     367.8        334.3
    CLOCK lane2      clk_core     4062      21     317.0     349.9     368.1        324.0
    CLOCK shared     clk_core    13362       1     319.5     337.3     363.5        331.7
    CLOCK clk_core  insertion 368.1 ps (limit 380.0), skew 67.1 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 67.1 ps

The tree step had balanced the subtrees' midpoints within 4 ps on estimated
wires (318.0 to 321.7 ps). Once routed, lanes 1 and 2, whose registers
spread over most of the die's width, came out about 22 ps later than lane 0.
At FF the skew was 47.6 ps, within the limit.

Fix: the repair stage now measures the leaves on the extracted wires and
puts one SLVT buffer after the gate of the subtree with the earliest leaf,
as long as that narrows the skew and leaves the latest leaf where it was.
On this layout it placed one pad after lane 0's gate and took back a second
one, which would have moved the latest leaf to 375.6 ps::

    eco: clock leaves 301.0 to 368.0 ps at SS, skew 67.1 ps, earliest in lane0
    eco: clock pad after lane0, leaves 315.6 to 368.0 ps, skew 52.4 ps
    eco: clock pad after lane0 taken back, skew would be 58.6 ps, latest 375.6 ps

==============================  ===============  ===============
Figure                          before the pad   after the pad
==============================  ===============  ===============
Insertion, SS                   368.1 ps         368.1 ps
Skew, SS                        67.1 ps          51.8 ps
Lane 0 leaves, SS               301.0 to 346.4   316.2 to 361.7
Insertion, FF                   239.9 ps         239.9 ps
Setup slack, SS                 +15.4 ps         +14.4 ps
Hold slack, FF                  +3.9 ps          +3.9 ps
Router violations               0                0
==============================  ===============  ===============

The insertion margin is 11.9 ps, not the 36 ps of run r28 on the old
outline, because on the new outline the latest subtree (lane 2) is routed
about 24 ps slower. The setup margin is half that of run r25. The abstract
check failed here on 5,000 port checks of the written constraints, each
0.6 to 0.7 ps looser than sign-off's against a tolerance of 0.5 ps, which
counted rounding only; the tolerance now also counts the distance of
sign-off's reference register from the mean arrival. Not run here: the
whole sign-off run, which run r36 made from a clean build.
