r88: perturbing run of the spine tree, M7 straps shifted by half their pitch
===========================================================================

The layout of commit 22d0eac (spines below every gate, macro clocks padded
on the routed wires, line address registers from bit 0) with the M7 straps
moved by 5.4 um (``M7_STRAP_SHIFT=5.4``), built from an empty folder to the
trunk report, 8 layout threads. The same shift put the gate inputs of the
lane column floorplan 31.0 ps apart (run r62).

The placement, the tree and the routes all moved with the grid. The
repair stage padded 41 macro clocks (48 on run r85), routed them with no
fault left, and the trunk report passes at both corners::

    CLOCK gate inputs spread 0.7 ps (limit 25.0)
    CLOCK clk_core  insertion 349.4 ps (limit 380.0), skew 39.4 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK clk_core  insertion 243.8 ps (limit 380.0), skew 46.0 ps (limit 60.0)
    CLOCK PASS fast

==========================  ===========  ============
Routed                      r85 / r87    r88 (shift)
==========================  ===========  ============
Gate inputs spread, SS      0.7 ps       0.7 ps
Insertion, SS               337.3 ps     349.4 ps
Skew, SS                    41.0 ps      39.4 ps
Insertion, FF               see r87      243.8 ps
Skew, FF                    see r87      46.0 ps
Global-route overflow       4,782        4,641
Router faults left          0            0
Setup (flow)                -17.4 ps     -25.3 ps
Hold (flow)                 +6.1 ps      +0.3 ps
==========================  ===========  ============

The tree stays inside the specification's limits and the next release's
aims for insertion and skew (360 and 50 ps) with the straps shifted. The
skew at FF is above that at SS here (46.0 against 39.4 ps). The macro
pads are chosen on the SS timing alone, and the FF figure was not traced
further. The flow's setup miss is again the ``rst_core_n``
feed-through to the ready outputs, on which the flow's timing is more
pessimistic than sign-off's (run r85). Sign-off was not run on this layout.
