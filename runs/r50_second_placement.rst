r50: lane registers held and the rest placed again (stopped at global route)
============================================================================

The flow committed as ``FLOORPLAN=lane_columns``, 8 layout threads, from the
synthesized netlist of run r42::

    make grt LAYOUT_DIR=build/r50 FLOORPLAN=lane_columns LAYOUT_THREADS=8

Global placement runs as in r49, with each lane's registers and the gates
that feed them fenced in its column. Right after it (``flow/lane_release.tcl``)
the 12,186 lane registers are held where they stand, the groups go, and
every other cell is placed again from its place without fences, free to use
the columns. The chains are stitched after that. In the tree step the shared
gate is aimed 15 ps ahead of the lane gates, because the lane subtrees are
now far shorter than the shared one, which spans the die.

The lanes stay in their columns (one register of lane 1 outside it, picture
``r50_placed_lanes.png``), and the second placement took HPWL from
1,093,521 to 982,451 um (995,887 after legalizing, r42 937,468). Across the
middle of lane 1, 2,547 nets pass (r42 2,230, r48 3,115).

The tree step::

    clock_trunk: lane0   tap at   36.7   78.3, registers' centre   47.7   78.3
    clock_trunk: lane0   gate input 95.3 ps
    clock_trunk: lane1   gate input 94.0 ps
    clock_trunk: lane2   gate input 95.6 ps
    clock_trunk: shared  gate input 79.3 ps
    post_cts: shared    registers' midpoint  346.9 ps
    post_cts: lane2     registers' midpoint  260.0 ps
    post_cts: lane1     registers' midpoint  266.0 ps
    post_cts: lane0     registers' midpoint  245.7 ps
    post_cts: lane0      4 buffers at the root, midpoint  344.5 ps
    post_cts: repair added 3533 cells
    worst slack max 34.97
    worst slack min 14.98

Global routing finished with 8.6% of the die above 100%, tightest 129% at
(133.4, 10.3) um, total overflow 11,847. Its setup repair ended 22.4 ps
inside the 30 ps margin that it keeps, where r42's ended 29.1 ps short of
it.

Against r42, at the tree step (clock report with wires estimated from the
placement, SS) and at global routing. Subtree is as the tree step builds it,
from the gate's output to the registers, before any pad:

==================================  ===================  ===================  ===================
Figure                              r42                  r48                  r50
==================================  ===================  ===================  ===================
HPWL, global placement              906,515 um           1,187,297 um         982,451 um
Lane registers outside column       1,588 / 2,159 /      0 / 0 / 0            0 / 1 / 0
(lanes 0 / 1 / 2)                   1,913
Lane subtrees (tree step)           191.9-195.0 /        130.4-132.2 /        128.2-130.4 /
                                    197.6-200.8 /        132.1-133.2 /        148.1-149.8 /
                                    206.1-211.1 ps       121.5-123.1 ps       145.4-147.6 ps
Shared subtree (tree step)          221.0-230.1 ps       241.4-244.4 ps       242.9-246.0 ps
Gate inputs, lanes / shared         71.7-72.0 / 71.8 ps  98.4-106.8 / 96.9    94.0-95.6 / 79.3 ps
Pads at each lane root              1                    5 to 6               3 to 4
Insertion, SS (estimate)            336.0 ps             387.7 ps             372.0 ps
Skew, SS (estimate)                 44.5 ps              44.7 ps              47.6 ps
Gate inputs spread                  0.3 ps               9.9 ps               16.3 ps (aimed 15)
Setup, tree step                    +50.0 ps             +30.6 ps             +35.0 ps
Hold, tree step                     +14.8 ps             +14.7 ps             +15.0 ps
Overflow, global route              5,269, 3.5% of the   83,202, 29.8%        11,847, 8.6%
                                    die above 100%       (failed)
==================================  ===================  ===================  ===================

The lanes now meet their budget: from the gate input to the lane's midpoint
before padding, 150 to 172 ps, against 222 to 236 ps in r42. The insertion
did not come down with them, for two reasons.

The shared subtree is 19 ps longer than in r42. While the lanes were fenced,
the shared cells could not enter the columns, and the second placement left
most of them where they were, since the columns were already full at the
target density. The shared gate's registers moved out to the edges::

    shared registers    north   south   spine   lane columns   beyond 120 um of the centre
    r42                 2,090     659     879          8,296   4,560
    r50                 4,064   1,545   2,079          3,728   6,526

The lane gates, at the centre of their registers, stand about 94 um of arm
from the branch point, and reach their inputs at 94 to 96 ps against 72 ps.
With the 15 ps lead the shared gate's input is at 79.3 ps, so the shared
registers' midpoint comes to 346.9 ps against 319.4 ps in r42, and every lane
is padded up to it.

The run was stopped at global routing. Its estimated insertion is already
36 ps above r42's at the same step, which routed to 373.2 ps, and its
overflow is twice r42's, so detailed routing was not started. Setup, hold,
skew and insertion on a routed layout of this floorplan are therefore not
known.

Generated: ``r50_placed_lanes.png`` by ``scripts/lane_picture.py`` from the
shapes of ``make lane-spread``, reduced to 800 pixels.
