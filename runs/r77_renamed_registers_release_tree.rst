r77 to r79: release 1.0's tree with the line address registers from bit 0
=========================================================================

The line address registers declared from bit 0 (finding M2 of the review
record) rename some registers and leave the cell count as it was (83,862
synthesized cells). Run r77 built that netlist on release 1.0's floorplan
and tree from an empty folder to the trunk report, 8 layout threads. Runs
r78 and r79 capped the tree builder's leaf clusters at 16 registers
(``-sink_clustering_size 16``), on the new netlist and on release 1.0's,
to see whether the cluster size decides the tree's depth.

The tree builder grew a different tree below the shared gate. Its leaf
clusters held 38 to 50 registers instead of 17 to 20, and the tree went two
levels deeper::

    r46 (release 1.0)  Clock net "_028339_"  Path depth 7 - 7  Latency 221.0 - 230.1 ps
    r77                Clock net "_028339_"  Path depth 9 - 9  Latency 272.6 - 276.4 ps

The post-tree step pads every subtree to the latest, so the whole domain
moved with it, and the ungated tree and ``pclk`` grew deeper as well (pclk
120.5 to 173.9 ps). Capping the clusters did not make the depth steady: on
r78 the shared tree came out at 221.7 ps but lane 1's at 257.3 ps, and on
r79, release 1.0's netlist, lane 0's at 256.1 ps against 211.1 ps on r46.

=====================  =========  =========  =========  =========
Routed, SS             r46        r77        r78        r79
=====================  =========  =========  =========  =========
Netlist                1.0        bit 0      bit 0      1.0
Leaf clusters          up to 64   up to 64   16         16
Insertion              373.2 ps   431.0 ps   404.3 ps   402.1 ps
Skew                   57.3 ps    54.5 ps    58.0 ps    63.6 ps
Setup (flow, after     +22.4 ps   -58.1 ps   -31.2 ps   +0.5 ps
the repair stage)      (sign-off)
Global-route overflow  5,269      4,310      4,580      5,453
=====================  =========  =========  =========  =========

So on this floorplan, where each region's registers span the die, the
depth that the tree builder takes from a gate at the centre decides the
insertion to within about 60 ps, and it moves with names and placement.
Release 1.0's 373.2 ps was one draw of it. The cluster cap stays out. The
fix that followed gives every gate a spine to four quarter roots (run r85).
