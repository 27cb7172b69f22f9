r34: run r32 with the trunk cells moved by 1.08 um (TRUNK_SHIFT, 4 layout threads)
===================================================================================

The test of the route's margin. Run r23 turned a clean route into 467
violations by legalizing the trunk once more, which moved a few cells at
the branch point by a micron or two. Here run r32's database after the
tree step was taken again through global and detailed routing, the repair
stage and the final database, with ``TRUNK_SHIFT=1.08`` in its own build
folder::

    make final LAYOUT_DIR=build/shift TRUNK_SHIFT=1.08 LAYOUT_THREADS=4

The global-route hook moved all 15 trunk cells by 20 sites in x and
legalized the cells around them (``global_route: 15 trunk cells moved by
1.08 um``). After global routing and its repair, 8,234 cells stand
elsewhere than in r32 or are new.

Global routing ended with 5,531 tracks of overflow (r32: 5,152), and
detailed routing closed with no violation::

    [INFO DRT-0199]   Number of violations = 3201.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The repair stage swapped and added four cells (``left after round 1: 0
slew, 0 capacitance, setup miss 0, hold miss 0``), and its router pass
ended with no violation either.

=================================  ============  ============  ============
Figure                             r23           r32           r34
=================================  ============  ============  ============
Floorplan                          r19           short stacks  short stacks
Change ahead of routing            trunk         none          trunk moved
                                   legalized                   1.08 um
Global-route overflow (tracks)     not read      5,152         5,531
Detailed route violations          467           0             0
After the repair stage's pass      not reached   1             0
Final layout, sign-off             not run       1 short       0
Setup slack, func, SS              not run       +16.6 ps      +3.2 ps
Hold slack, FF                     not run       +5.0 ps       +5.0 ps
=================================  ============  ============  ============

Sign-off's layout and timing checks on the final layout::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    figures: router_violations=0 setup_slack_ns=0.003167 hold_slack_ns=0.005037

The floorplan check passes on its placed layout, which is r32's, since the
trunk moved only at global routing. Setup at SS came out at +3.2 ps against
+16.6 ps on r32: the moved trunk and the repair after global routing changed
the tree's arrivals, and the route leaves little slack in hand.

One perturbation is a single sample, not a margin measured in tracks, and
no run with another placement seed was made.
