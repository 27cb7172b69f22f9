r53: lane fences sized to the lane's cells (stopped at global route)
====================================================================

The second attempt at lane columns, ``FLOORPLAN=lane_sized``, 8 layout
threads, from the synthesized netlist of run r42::

    make grt LAYOUT_DIR=build/r53 FLOORPLAN=lane_sized LAYOUT_THREADS=8

Cause
-----

In r50 the lane fences covered the whole column. During the fenced pass the
global placer therefore found each lane at 46% of its region, while
everything outside the fences (the bus stages, the tap's data pipe, the
scheduler and the ports) shared the strips, the spine and the edge columns
at 84%, and raised its own target density to 0.85 and then 0.90::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    84.419 %
    [INFO GPL-0023] Placement target density:       0.8500
    [INFO GPL-0014] Region name: lane1.
    [INFO GPL-0019] Utilization:                    46.421 %

That is where the shared registers left the columns: 4,342 of them stood
in the north strip (r42 2,336), among them 1,924 registers of the tap's
data pipe, and 1,643 in the south strip, mostly bus stages.

Fix
---

Each lane's fence is now a region of its own inside the column, trimmed by
the same amount at both column edges until the lane's own cells fill it at
the planned density of 0.60 (``flow/lane_columns.tcl``). The bands at the
column edges, beside and above the short stacks, stay open for the bus
stages and the other shared cells. The release step (hold the lane
registers, place the rest again) and the trunk are those of r50::

    floorplan: lane0 fence x 24.46 to 75.60 holds 15603 cells of 2606.9 um2, density 0.599
    floorplan: lane1 fence x 102.28 to 153.25 holds 15992 cells of 2605.4 um2, density 0.600
    floorplan: lane2 fence x 212.22 to 262.93 holds 14395 cells of 2584.9 um2, density 0.599
    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    54.995 %

Results
-------

No lane register stands outside its column. Of the 13,919 registers outside
the lanes' own units (shared, ungated and pclk), 3,713 stand in the north
strip, 1,509 in the south strip and 4,788 in the lane columns (r50 3,743,
r42 8,328). The shared subtree came out 17 ps shorter at the tree step
(226.0 to 229.3 ps as built, against 242.9 to 246.0 ps), and the estimated
insertion 24.5 ps lower than in r50::

    post_cts: shared    registers' midpoint  325.7 ps
    CLOCK clk_core  insertion 347.5 ps (limit 380.0), skew 39.6 ps (limit 60.0)

Two faults remain. Setup failed on the ports that the reset pin gates: the
first hold repair, for the core reset synchronizer's removal check, put
145 ps of buffers on the reset pin's own net, ahead of its port buffer, and
every ready and valid behind that net missed (``host_wr_ready`` -135.9 ps).
The worst register path met setup with +32.0 ps. The tree step now gives the
synchronizer's reset pins a buffer of their own (run r56 shows the ports at
+33.8 ps on this placement).

The second fault is the trunk. Timed on the global routes
(``CLOCK_ESTIMATE=global_routing make clock-report``), lane 0's gate input
came to 158.6 ps against 77.5 ps for the shared gate, because its arm runs
west over lane 1's middle stacks, where the global router had to leave M6.
r50 reads the same way (lane 0 at 139.4 ps). On r42, whose arms are short,
this estimate gives 385.4 ps of insertion and 74.0 ps of skew, against
373.2 ps and 71.6 ps before padding on the routed layout, so it errs on the
safe side by about 12 ps. The trunk is the subject of runs r54 and r55.

Global routing overflowed as much as in r50. Across the middle of lane 1
2,487 nets pass (r50 2,547, r42 2,230): the read bus to lane 2, the write
chain from lane 0 and the tap's data pipe to every bank must cross there
whatever the fences. The tightest area is again the south strip below lane
1's middle stacks, at 124% of its capacity near (133.4, 11.4) um, and 8.2%
of the die is above 100%::

    Total          4703103       2207383           46.93%             9 /  4 / 12254

==================================  ===================  ===================  ===================
Figure                              r42                  r50                  r53
==================================  ===================  ===================  ===================
HPWL, global placement              906,515 um           982,451 um           991,465 um
Lane registers outside column       1,588 / 2,159 /      0 / 1 / 0            0 / 0 / 0
                                    1,913
Shared registers in lane columns    8,328                3,743                4,788
Lane subtrees (tree step)           191.9-195.0 /        128.2-130.4 /        142.9-144.2 /
                                    197.6-200.8 /        148.1-149.8 /        140.3-141.8 /
                                    206.1-211.1 ps       145.4-147.6 ps       130.8-132.0 ps
Shared subtree (tree step)          221.0-230.1 ps       242.9-246.0 ps       226.0-229.3 ps
Gate inputs, lanes / shared         71.7-72.0 / 71.8 ps  94.0-95.6 / 79.3 ps  89.8-92.1 / 75.9 ps
Insertion, SS (tree step)           336.0 ps             372.0 ps             347.5 ps
Skew, SS (tree step)                44.5 ps              47.6 ps              39.6 ps
Setup, tree step                    +50.0 ps             +35.0 ps             -134.1 ps (ports)
Hold, tree step                     +14.8 ps             +15.0 ps             +15.0 ps
Overflow, global route              5,269                11,847               12,254
Insertion / skew, SS (global        385.4 / 74.0 ps      462.0 / 116.1 ps     440.3 / 116.6 ps
routes)
Gate inputs spread (global routes)  0.8 ps               61.7 ps              81.1 ps
==================================  ===================  ===================  ===================

Shared registers are counted by the centre of each register against the
floorplan regions. Detailed routing was not started.

Generated: ``r53_placed_lanes.png`` by ``scripts/lane_picture.py`` from the
shapes of ``make lane-spread``, reduced to 800 pixels and 24 colours.
