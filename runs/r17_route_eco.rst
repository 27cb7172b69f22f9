r17: taps, branch point, port buffers and a repair stage on the routed layout (scratch build of 176560c)
=======================================================================================================

The flow of r13 with the branch point at the middle of the lane taps, the
port buffers restored and sized, and a repair stage after detailed routing
(flow/eco.tcl) that extracts the routed layout with its faults kept and
balances the clock by threshold-voltage swaps, then repairs slew, port
buffers, hold and setup with new or larger cells and one router pass.

Detailed route: 73 markers. After the repair stage, 72 to 88 markers over
repeated single passes; two passes left 153, four 130.

Trunk report on the routed layout, after the repair stage::

    SS  insertion 376.8 ps, skew 52.5 ps, gate inputs spread 3.0 ps   PASS
    FF  insertion 253.4 ps, skew 53.0 ps                              PASS

(before the repair stage: 381.0 ps and 56.7 ps at SS).

Sign-off on this build, layout, timing and electrical checks::

    PASS  placement, grid, macros, electrical, slack (setup and hold in both modes)
    OPEN  routing  about 30 shorts at x about 88 um on M6, and on M4 at regfile pin edges

The same stage with threshold-voltage swaps alone, no new cells and no
router pass: setup +35.3 ps, hold +2.8 ps, latest register 376.8 ps, and 37
pins over the slew limit. That is the order the flow keeps (82cd371): swaps
first, the router only for what they leave.
