r26: lane taps at the roots of their trees, SLVT subtrees, no clock swaps after routing (rejected)
=================================================================================================

Built from the placed database of run r25 (same netlist, floorplan and
placement), 4 layout threads, with commits 85b808a, e23f3f6 and d2c5168.

Why lane 2 set the insertion in r25. The tree step of r25 reported, before
the subtrees were padded::

    [INFO CTS-0901]  Latency 210.4 - 212.7 ps ... (_028086_, lane 2)
    [INFO CTS-0901]  Latency 186.8 - 189.2 ps ... (_028087_, lane 1)
    post_cts: lane2     registers' midpoint  320.9 ps
    post_cts: lane1     registers' midpoint  294.3 ps
    post_cts: lane0     registers' midpoint  297.5 ps

Every other subtree was then padded up to lane 2. A lane's read buffer and
write stage are placed far from its column, so each lane's registers span
most of the die (lane 2 from x 33 to 280 um), and the tree builder roots the
tree near the middle of that span. Lane 2's gate was held inside its own
column at x 195 um, and its first tree buffer stood at (151.3, 49.4), 88 um
of wire away. The tree builder had also taken most leaf buffers in LVT and
some in RVT under the SLVT trunk.

Fix. Each lane's tap and gate stand at the middle of its registers' span,
the tree builder keeps to SLVT buffers, and the repair stage after routing
no longer swaps clock cells (it checks that none changed). At the tree the
gate inputs came down from 81 to 72 ps and the subtrees' midpoints before
padding from 294 to 321 ps to 260 to 286 ps.

Trunk report on the routed layout::

    CLOCK lane0      clk_core     3978      21     294.6     326.8     343.4        306.4
    CLOCK lane1      clk_core     3978      21     257.9     291.8     324.5        269.7
    CLOCK clk_core  insertion 349.1 ps (limit 380.0), skew 91.2 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 91.2 ps
    CLOCK clk_core  insertion 239.2 ps (limit 380.0), skew 71.2 ps (limit 60.0)
    CLOCK FAIL fast: clk_core skew 71.2 ps

===============================  ============  ============
Figure                           r25           r26
===============================  ============  ============
Insertion, SS                    375.9 ps      349.1 ps
Insertion, FF                    253.3 ps      239.2 ps
Skew, SS                         51.0 ps       91.2 ps
Skew, FF                         52.6 ps       71.2 ps
Gate inputs spread, SS           2.7 ps        2.1 ps
Router violations (detailed)     0             122
Setup, SS, after repair          +28.3 ps      -46.0 ps (repair stage's own timing)
Hold, FF, after repair           +8.7 ps       +4.1 ps (repair stage's own timing)
===============================  ============  ============

The insertion came down by 27 ps, but the subtrees balanced within 9 ps on
estimated wires came out 35 ps apart once routed (lane 1 early, lane 0
late), and r25 had hidden the same spread behind its swaps: r25's routed
layout before them read 83.7 ps of skew at SS. The tree builder had left
nets of 160 to 260 um between levels, whose delay depends on the layers and
detours that the router gives each (at global routing these nets had 125 to
235 ps of slew). Tried next: a bound on the wire between tree cells (r27).

Detailed routing left 122 violations, 27 at the gap beside lane 0's tag RAM
and 32 along the branch height (y 95 um). The repair stage took three rounds
and ended with 153 violations and one pin over the slew limit. The sign-off
checks were not run on this layout.
