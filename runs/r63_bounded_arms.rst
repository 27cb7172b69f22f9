r63 and r64: trunk nets bounded in the router, and the repair stage's route run to closure
========================================================================================

Run r61's netlist with ``FLOORPLAN=lane_sized_trunk``, 4 layout threads.
Before global routing each trunk net (the root net, the arms and, later,
the spine of run r65) is bounded to 5% plus 4 um over the half perimeter of
its pins and kept to M6 and M7, through the router's own length bound
(``tools/route_bounds.tcl``). r63 has the released straps, r64 the M7
straps shifted by 5.4 um.

=====================  ==========  ==========  ==========  ==============
Routed arm             r61         r62         r63         r64
=====================  ==========  ==========  ==========  ==============
Strap shift            none        5.4 um      none        5.4 um
Bound                  none        none        yes         yes
Lane 0                 126.9 um    152.6 um    126.9 um    130.1 um
Lane 1                 72.0 um     89.5 um     72.0 um     77.0 um
Lane 2                 125.1 um    123.1 um    125.1 um    123.1 um
=====================  ==========  ==========  ==========  ==============

The global router left its guides as they were: r64's global routes still
took lane 0's arm round the band (140.4 ps to its gate on the estimate), but
the detailed router kept to the bound.

The repair stage of r64, still with one router pass a round, left 18
faults, and the hand-off extraction refused the layout::

    [WARNING DRT-9910] 18 violations are left after 1 rounds; this call does not close the route.
    [ERROR RCX-0577] 13 faults of the layout; no parasitics are kept.

The flow's own routing of the same layout had ended with none. The repair
stage now lets the router go on until it closes, for the lane column
floorplans only (release 1.0 keeps its single pass, so that it rebuilds as
signed off). With that, r64's repair stage closed its route in its second
round with no fault and no pin over the slew limit (run r64b), and r63's in
its first.

r63's tree, estimated by the repair stage on the extracted routes, came
out as r61's: leaves from 322.1 to 369.9 ps at SS, skew 47.7 ps, with the
flow's setup at +27.8 ps and hold at +11.8 ps. The bound keeps the gate
inputs in place; it does nothing for the shared subtree, which sets the
insertion (run r65). The trunk report was not run on r63 or r64b.
