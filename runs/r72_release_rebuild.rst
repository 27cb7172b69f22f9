r72: release 1.0 rebuilt with the lane column changes in the flow
=================================================================

``make final`` in the project checkout at commit 7dd27f5, with ``FLOORPLAN``
unset, from an empty build folder, 8 layout threads (6.2 minutes). That
commit holds the lane column variants' changes to the power grid, trunk,
global routing and repair scripts (runs r62 to r71), each of which leaves
release 1.0's floorplan as it was, and release 1.0's netlist. The layout
came out the same as run r42's::

    final.odb   959f1681...016ce136 (as r42 and r51)
    final.def   2663092c...222b6604 (as r42 and r51)

Run r76 repeated the build at commit 1bdb11e, which adds the spines of
run r73 behind ``CLOCK_SPINES`` and leaves clock buffers out of the repair
stage's data cells, and gave the same two checksums again. So sign-off's
figures of run r51 and the release run r52 stand for these commits.
Sign-off was not run again on them.
