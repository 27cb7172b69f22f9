r56: sized fences with the new trunk, first detailed route
==========================================================

The two attempts together, ``FLOORPLAN=lane_sized_trunk``: the sized lane
fences of r53 and the trunk of r55, with the core reset synchronizer's
reset pins on a buffer of their own. 8 layout threads::

    make grt LAYOUT_DIR=build/r56 FLOORPLAN=lane_sized_trunk LAYOUT_THREADS=8
    make final LAYOUT_DIR=build/r56 FLOORPLAN=lane_sized_trunk LAYOUT_THREADS=8

Placement came out as in r53 (HPWL 991,465 um, the same fences and lane
taps), so the same 2,487 nets cross the middle of lane 1.

Tree step and global route
--------------------------

::

    clock_trunk: lane0   gate input 90.6 ps
    clock_trunk: shared  gate input 75.6 ps
    post_cts: 2 reset pins of the core reset synchronizer on a buffer of their own
    worst slack max 36.41
    worst slack min 14.92
    CLOCK clk_core  insertion 322.8 ps (limit 380.0), skew 39.0 ps (limit 60.0)     (tree step)
    CLOCK gate inputs spread 21.2 ps (limit 25.0)                                   (global routes)
    CLOCK clk_core  insertion 350.6 ps (limit 380.0), skew 54.2 ps (limit 60.0)     (global routes)
    Total          4703063       2211835           47.03%             9 /  5 / 12295

The reset ports now meet setup on this placement (``host_wr_ready``
+33.8 ps, against -135.9 ps in r53).

The shared subtree came out 22 ps longer than in r55 (209.3 to 214.7 ps
against 186.8 to 194.8 ps). The tree builder put a root buffer 47 um below
the shared gate, at the centre of the shared registers, and so one level
more than in r55, where the gate drove the first split itself. The
insertion estimate therefore rose by 5 to 8 ps against r55, while the
skew fell by 14 ps on the global routes, since the lanes are padded
closer to the shared subtree.

Global routing ended with every crowded gcell edge still having free
tracks, as r42's did, and the tree-step estimate was under 350 ps with
every lane subtree inside its budget, so the layout was taken through
detailed routing.

Detailed route
--------------

The router finished with no violations (1,291,297 um of wire). The repair
stage measured the routed tree before any pad::

    eco: clock leaves 292.3 to 340.2 ps at SS, skew 47.8 ps, earliest in shared
    eco: clock pad after shared taken back, skew would be 66.2 ps, latest 361.7 ps

The trunk report on the final layout, with an extraction of its own
(``flow/extract.tcl``, without the fault option, as for the hand-off
views), disagreed::

    CLOCK shared           76.0
    CLOCK shared     clk_core    13362       1     315.1     345.2     362.2        315.1
    CLOCK clk_core  insertion 362.2 ps (limit 380.0), skew 66.8 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 66.8 ps

The pad that the repair stage reported as taken back was still there,
a BUFx4f between the shared gate and its tree (24.6 ps). The removal had
been refused with only a warning::

    [WARNING RSZ-0097] Instance clock_pad24335 cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained
    [INFO RSZ-0026] Removed 0 buffers.

Run r57 mends that. A trunk report first called on this folder without
``FLOORPLAN`` rebuilt it with the released floorplan, because the final
database is a target of the layout rules; that rebuild gave r42's layout
again, with the same DEF at every stage and the same final database, and r56
was then built once more as above.

==================================  ===================  ===================  ===================
Figure                              r42                  r50                  r56
==================================  ===================  ===================  ===================
Lane subtrees (tree step)           191.9-195.0 /        128.2-130.4 /        121.5-123.0 /
                                    197.6-200.8 /        148.1-149.8 /        128.2-130.7 /
                                    206.1-211.1 ps       145.4-147.6 ps       112.7-114.5 ps
Shared subtree (tree step)          221.0-230.1 ps       242.9-246.0 ps       209.3-214.7 ps
Gate inputs, lanes / shared         71.7-72.0 / 71.8 ps  94.0-95.6 / 79.3 ps  90.6-91.6 / 75.6 ps
Insertion / skew, SS (tree step)    336.0 / 44.5 ps      372.0 / 47.6 ps      322.8 / 39.0 ps
Setup / hold, tree step             +50.0 / +14.8 ps     +35.0 / +15.0 ps     +36.4 / +14.9 ps
Overflow, global route              5,269                11,847               12,295
Insertion / skew, SS (global        385.4 / 74.0 ps      462.0 / 116.1 ps     350.6 / 54.2 ps
routes)
Insertion / skew, SS (routed)       373.2 / 57.3 ps      not routed           362.2 / 66.8 ps (with the
                                                                              pad left behind)
==================================  ===================  ===================  ===================
