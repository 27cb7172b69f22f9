r27: no tree wire longer than 60 um (routing failed)
====================================================

The flow of run r26 with one change (commit c2ea4a1): the tree builder puts no more than 60 um of wire between two cells
of a tree (``-distance_between_buffers 60``), just above the trunk's arms,
on which repeaters had cost more than they saved (run r16). Built from
run r26's placed database, 4 layout threads.

In r26 the subtrees left the tree step balanced within 9 ps and came out
35 ps apart once routed. Reading the tree at global routing showed why:
nets of 160 to 260 um between levels, with 125 to 235 ps of slew, whose
delay then depends on which of M4 to M7 the router gives each and how far
it detours. With the bound the tree step reads later, since the repeaters
add their own delay (subtree midpoints 293 to 309 ps against 260 to 286),
but the estimate at global routing and the routed tree both came out
earlier and far better balanced.

=====================================  ===========  ===========  ===========
Trunk report, SS                       r25          r26          r27
=====================================  ===========  ===========  ===========
At global routing: insertion, skew     419.3, 100.5 404.1, 132.7 367.4, 71.5
Routed: insertion                      375.9 ps     349.1 ps     342.7 ps
Routed: skew                           51.0 ps      91.2 ps      57.2 ps
Routed: gate inputs spread             2.7 ps       2.1 ps       9.8 ps
Routed, FF: insertion, skew            253.3, 52.6  239.2, 71.2  225.5, 40.2
Router violations after detailed       0            122          78
route
=====================================  ===========  ===========  ===========

The r25 figures at global routing are of r25's own database, before its
repair stage, and its routed figures are after the clock swaps that the
repair stage no longer makes. The routed trunk report of r27::

    CLOCK lane0      clk_core     3978      21     296.3     321.7     342.7        307.7
    CLOCK lane2      clk_core     3978      21     285.4     310.3     326.8        292.4
    CLOCK shared     clk_core    13362       1     304.6     320.1     341.2        304.6
    CLOCK clk_core  insertion 342.7 ps (limit 380.0), skew 57.2 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK clk_core  insertion 225.5 ps (limit 380.0), skew 40.2 ps (limit 60.0)
    CLOCK PASS fast

Skew at FF is now below skew at SS, as it should be with one family in the
whole tree (all 1,263 clock cells SLVT). The latest register (lane 0's read
buffer) is reached through 81.7 ps of trunk, 16.8 ps of gate and 244.1 ps
of subtree. Lane 0's gate input is 9.8 ps behind the others once routed,
against 1.1 ps at the tree: its arm is the longest, 26 um.

Detailed routing left 78 violations, about half of them in the gap beside
lane 0's tag RAM and the channel east of it (x 70 to 100 um, y 0 to 60 um),
the rest along the macro channels at x 110 and 220 to 240 um, most of them
M4 spacing, end-of-line and shorts with more nets than tracks. Before the
repair stage, timing on the extracted layout read setup +25.5 ps and hold
+9.5 ps, with 20 pins over the slew limit, all on data nets that detour
round the faults. The repair stage's three rounds took the router faults
to 238 and left three pins over the slew limit and setup at -6.4 ps.

Sign-off's checks on this layout (``--only slack,electrical,clocks,routing``)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: ... worst hold23787/A 0.6473 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  routing      4 of 6 items passed
            error rules: openroad exited with -9 ...
            fail shorts: 71 shorts: net15077 to net9970 on M6 at 88.236 32.464 um ...

The slew misses are data pins behind the router's faults, and the shorts
stand at the gap beside lane 0's tag RAM. One tile of the routing rules
check was killed, so that item did not run. The clocks check was stopped
unfinished after 22 minutes to leave the machine to run r28's checks, so
sign-off's clock checks were not judged on r27. Tried next: the tree's nets
without the tree builder's wider spacing (r28).
