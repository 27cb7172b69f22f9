r55: branch point above the stacks, strong arms (stopped at global route)
=========================================================================

The second form of the third attempt, ``FLOORPLAN=lane_trunk``, again on
the placement of r50 (HPWL 982,451 um). 8 layout threads::

    make grt LAYOUT_DIR=build/r55 FLOORPLAN=lane_trunk LAYOUT_THREADS=8

Cause
-----

In r54 the arms to lanes 0 and 1 left the branch point beside the
descriptor RAM (y 93 um) westwards, at the height of their taps, over lane
1's middle stacks. Over the stacks M6 is the only horizontal layer, and it
is the most crowded layer of the die (73.9% used, 8,129 of the 12,752
tracks of overflow). The global router took lane 1's arm down to M2 and M3
round the stacks. Its arm buffer was a BUFx2, which the balancing had
chosen to delay the nearest lane, and on the longer route it reached the
tap with 125 ps of slew.

Fix
---

The branch point now stands halfway up the band between the top of the
regfile stacks (109.2 um) and the north strip (128.25 um), at y 118.3 um.
The horizontal legs of the arms run in that band, which has every layer
free of macros, and the drops to the taps run upright in the channels. The
arms take strong buffers only (BUFx8 to BUFx16f), and a gate that comes
early is padded at its tap, on a net of a micron or two, where the route
cannot change the delay much.

Results
-------

Every arm now has its route guides on M6 and M7 alone (in r54 lane 0's and
lane 1's also ran on M2 and M3), and the gate inputs on the global routes
agree with the tree step within 3 ps::

    clock_trunk: round 1, gate inputs within 2.4 ps
    clock_trunk: lane0   gate input 95.4 ps
    clock_trunk: shared  gate input 78.7 ps
    CLOCK clk_core  insertion 314.5 ps (limit 380.0), skew 53.7 ps (limit 60.0)     (tree step)
    CLOCK gate inputs spread 19.0 ps (limit 25.0)                                   (global routes)
    CLOCK clk_core  insertion 345.6 ps (limit 380.0), skew 68.0 ps (limit 60.0)     (global routes)

The lane gate inputs stay at 93 to 97 ps, not the 72 ps of r42: each arm
still runs 56 to 134 um from the branch point to the centre of its column,
and the band costs the lanes what the shorter trunk to the branch point
saves. The shared gate input follows them 15 ps ahead, as set.

The skew is too large for the limit on the global routes. Lane 0's
registers ended 7 ps after the others, because its two pads overshot the
latest midpoint (295.5 ps against 288.4 ps). Each lane's registers spread
over 9 to 18 ps at the tree step, and its leaves, macros included, over 34
to 49 ps on the global routes. The shared subtree grew by 6 to 8 ps against
r54 (186.8 to 194.8 ps), since its gate now stands in the band,
60 um of wire from its first buffers.

Global routing overflowed as before: 12,528 tracks, 8.9% of the die above
100%, tightest 135% at (133.4, 11.4) um.

================================  ===================  ===================  ===================
Figure                            r42                  r50                  r55
================================  ===================  ===================  ===================
Lane subtrees (tree step)         191.9-195.0 /        128.2-130.4 /        123.7-126.5 /
                                  197.6-200.8 /        148.1-149.8 /        112.6-114.7 /
                                  206.1-211.1 ps       145.4-147.6 ps       119.8-121.1 ps
Shared subtree (tree step)        221.0-230.1 ps       242.9-246.0 ps       186.8-194.8 ps
Gate inputs, lanes / shared       71.7-72.0 / 71.8 ps  94.0-95.6 / 79.3 ps  93.1-95.4 / 78.7 ps
Insertion / skew, SS (tree step)  336.0 / 44.5 ps      372.0 / 47.6 ps      314.5 / 53.7 ps
Setup / hold, tree step           +50.0 / +14.8 ps     +35.0 / +15.0 ps     +43.4 / +14.9 ps
Overflow, global route            5,269                11,847               12,528
Gate inputs, global routes        69.0-69.8 ps         77.7-139.4 ps        78.3-97.3 ps
Insertion / skew, SS (global      385.4 / 74.0 ps      462.0 / 116.1 ps     345.6 / 68.0 ps
routes)
================================  ===================  ===================  ===================

Detailed routing was not started. The combination with the sized fences of
r53 is run r56.
