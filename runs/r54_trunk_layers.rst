r54: trunk held to M6 and M7, larger shared gate (stopped at global route)
==========================================================================

The first form of the third attempt, ``FLOORPLAN=lane_trunk``: the
placement of r50 (the same HPWL, 982,451 um, and the same lane taps) with a
changed trunk. 8 layout threads::

    make grt LAYOUT_DIR=build/r54 FLOORPLAN=lane_trunk LAYOUT_THREADS=8

Cause
-----

Three things were read from r50's tree step and global routes.

The lane arms were routed low. Timed on r50's global routes, lane 0's gate
input came to 139.4 ps and lane 1's to 133.1 ps, against 95.3 and 94.0 ps
at the tree step. Lane 0's arm had guides on M4 and M5, lane 1's mostly on
M2 and M3, and the tap buffers saw 165 and 125 ps of slew. The global router
chose the layers for these nets, because the flow named no clock layers.

The shared gate was slow. It drives the first split of a tree that spans
the die, 94 um of wire to two buffers, and took 35.5 ps (79.3 to
114.8 ps), where each lane gate, which drives its first pad, took 16 ps.

Each lane's registers spread over 20 ps below the pads. In r50 the first
pad under lane 0's gate was a BUFx2 driving 97 um, and lane 0's registers
ranged from 351.0 to 372.0 ps, which set the insertion.

Fix
---

Clock nets that reach no register or macro clock pin, the trunk and the
upper levels of every subtree, are held to M6 and M7 in the tree step and in
global routing (``set_routing_layers -clock``). The shared gate is the kit's
largest, ICGx8DC. The first pad under each gate is sized for the narrowest
spread of its registers rather than for delay.

Results
-------

At the tree step the shared subtree came out 58 to 64 ps shorter than in
r50 (179.0 to 188.4 ps as built), and the insertion estimate 75 ps lower::

    post_cts: shared    registers' midpoint  278.6 ps
    CLOCK clk_core  insertion 296.8 ps (limit 380.0), skew 42.9 ps (limit 60.0)
    worst slack max 41.45
    worst slack min 15.01

The first pad did nothing: no size brought a lane's registers closer than
9.2 to 17.7 ps, and BUFx2, the size that delay had chosen, gave the
narrowest spread in every subtree, so that spread is there before the pad. The
step stays in the _trunk variants, which built runs r54 to r56 with it.

On the global routes the arms of lanes 0 and 1 were still slow. Both run
west from the branch point beside the descriptor RAM, over lane 1's middle
stacks, where M6 is the only horizontal layer and the most crowded; lane
1's arm kept its guides on M2 and M3 round the stacks, and its BUFx2, which
the balancing had chosen to slow it, reached the tap with 125 ps of slew::

    CLOCK lane0           135.1
    CLOCK lane1           133.4
    CLOCK lane2            95.2
    CLOCK shared           77.2
    CLOCK gate inputs spread 57.8 ps (limit 25.0)
    CLOCK clk_core  insertion 368.8 ps (limit 380.0), skew 105.0 ps (limit 60.0)

Global routing overflowed as before (12,752, 9.1% of the die above 100%,
tightest 135% at (133.4, 14.8) um). Tried next: the branch point above the
stacks (r55).

================================  ===================  ===================  ===================
Figure                            r42                  r50                  r54
================================  ===================  ===================  ===================
Lane subtrees (tree step)         191.9-195.0 /        128.2-130.4 /        123.7-126.5 /
                                  197.6-200.8 /        148.1-149.8 /        114.9-117.1 /
                                  206.1-211.1 ps       145.4-147.6 ps       119.8-121.1 ps
Shared subtree (tree step)        221.0-230.1 ps       242.9-246.0 ps       179.0-188.4 ps
Gate inputs, lanes / shared       71.7-72.0 / 71.8 ps  94.0-95.6 / 79.3 ps  92.3-93.4 / 77.1 ps
Insertion / skew, SS (tree step)  336.0 / 44.5 ps      372.0 / 47.6 ps      296.8 / 42.9 ps
Setup / hold, tree step           +50.0 / +14.8 ps     +35.0 / +15.0 ps     +41.5 / +15.0 ps
Overflow, global route            5,269                11,847               12,752
Insertion / skew, SS (global      385.4 / 74.0 ps      462.0 / 116.1 ps     368.8 / 105.0 ps
routes)
================================  ===================  ===================  ===================

Detailed routing was not started.
