r13: a buffer at each tap of the clock trunk (scratch build of the flow of a28efd2)
===================================================================================

The trunk's arms ended on the regional gates and on the first registers of
each region, so the global router saw register clock pins on the arm nets,
took them down to M2 and M3, and priced the lane 0 arm at 115 ps at FF
against 49 ps once routed (run r12). With a buffer (BUFx6f_SL) at each tap
ahead of the gate, no arm reaches a register's clock pin and the arms stay
on M4 to M7.

Result, at the layout and timing checks of sign-off and the clocks check::

    PASS  slack     setup met; hold -0.2 ps at one macro input (FF)
    FAIL  electrical  67 pins over the slew limit; the dst_wdata port buffers
                 were left in lane 0 on BUFx2 (kept from repair), 513 ps of slew
                 on 200 um of wire; cpl_ready without its port buffer
    OPEN  routing   93 markers, 32 shorts
    PASS  clocks    16 of 16 (2,808 s)

The trunk report on the routed layout, with the extraction of the hand-off
views: insertion 398.7 ps and skew 97.3 ps at SS, 275.7 and 77.9 ps at FF,
against 380 and 60. The tree was balanced on estimated wires; the routed
arms and subtrees came out up to 27 ps apart.

Fixes taken into the flow: port buffers restored where placement's
rebuffering had removed them, and sized for their wire before they are kept
from repair (349b5de); the branch point of the trunk moved to the middle of
the lane taps (a28efd2); a repair stage on the routed layout that balances
the tree on extracted wires (r17).
