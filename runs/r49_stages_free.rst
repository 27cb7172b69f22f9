r49: bus stages left free (global route passes, congestion twice r42's)
=======================================================================

The flow of r48 with only the registers behind each lane gate and the gates
that feed them in the lane's group (about 15,000 cells and 2,600 um2 a
lane). The read, write and response stages run on the shared gate and were
left free. 8 layout threads.

HPWL came to 1,093,521 um (r42 906,515). No lane register stood outside its
column. The tree step::

    clock_trunk: round 1, gate inputs within 2.0 ps
    clock_trunk: lane0   gate input 95.7 ps
    [INFO CTS-0901]  Latency 130.2 - 131.5 ps, skew 1.3 ps ...     (lane 0)
    [INFO CTS-0901]  Latency 132.0 - 133.7 ps, skew 1.7 ps ...     (lane 1)
    [INFO CTS-0901]  Latency 118.6 - 120.4 ps, skew 1.8 ps ...     (lane 2)
    [INFO CTS-0901]  Latency 232.7 - 239.2 ps, skew 6.5 ps ...     (shared)
    post_cts: shared    registers' midpoint  353.8 ps
    post_cts: repair added 4463 cells
    worst slack max 23.45
    worst slack min 15.02

Global routing finished, with 15.9% of the die above 100%, tightest 140% at
(133.4, 11.4) um, and a total overflow of 23,985 (r42: 3.5%, 5,269). The
clock report on the tree step's database read 381.7 ps of insertion and
47.0 ps of skew at SS, with estimated wires.

The fences still kept every cell outside the groups out of the columns
during global placement, so the stages and the shared cells crowded the
strips and the spine. Tried next: a second placement without fences (r50).

This build's own flow logs were lost when a later report call redid its
floorplan and placement (with the macros taken out of the groups, which
left global placement unchanged, HPWL 1,093,521.31 um again); the figures
above were read before. Its crossing count across the middle of lane 1 is
from that placement: 2,738 nets.
