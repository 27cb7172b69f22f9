r28: subtree nets on the default wire rule (routing still open)
===============================================================

The flow of run r27 with the tree builder's own wire rule left off
(``-apply_ndr none``). That rule doubles the spacing of the upper levels of
each subtree, 50 nets with 2,296 um of wire in r27 against 25 nets in r25,
and r27's route ended with M4 short of tracks in the macro channels. Nets
of at most 60 um gain little from the wider spacing. The trunk keeps its
own rule. Built from run r26's placed database, 4 layout threads.

Trunk report on the routed layout::

    CLOCK gate inputs spread 2.4 ps (limit 25.0)
    CLOCK lane1      clk_core     3978      21     295.1     321.3     344.0        303.5
    CLOCK clk_core  insertion 344.0 ps (limit 380.0), skew 53.2 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK gate inputs spread 2.4 ps (limit 25.0)
    CLOCK clk_core  insertion 225.7 ps (limit 380.0), skew 32.4 ps (limit 60.0)
    CLOCK PASS fast

==============================  ==========  ==========  ==========
Figure                          r25         r27         r28
==============================  ==========  ==========  ==========
Insertion, SS                   375.9 ps    342.7 ps    344.0 ps
Insertion, FF                   253.3 ps    225.5 ps    225.7 ps
Skew, SS                        51.0 ps     57.2 ps     53.2 ps
Skew, FF                        52.6 ps     40.2 ps     32.4 ps
Gate inputs spread, SS / FF     2.7 / 4.2   9.8 / 8.0   2.4 / 2.4
Router violations, detailed     0           78          60
route
Router violations after the     0           238         154
repair stage
Setup, SS, before / after the   n/a /       +25.5 /     +34.4 /
repair stage (its own timing)   +28.3       -6.4        +17.8
Hold, FF, same                  n/a / +8.7  +9.5 / +8.5 +12.6 / +12.6
==============================  ==========  ==========  ==========

The latest register (lane 1's read buffer) is reached through 73.3 ps of
trunk, 16.2 ps of gate and 254.4 ps of subtree, with about 16 ps of late
derate inside those, and 36.0 ps of margin is left under the limit. All
1,263 clock cells are SLVT, and the repair stage changed none of them. The
macro clock pins are 15.0 to 18.5 ps ahead of their region's mean at SS
and 7.6 to 12.1 ps at FF, somewhat less than the 20 ps planned (r25 had
22.6 ps in lane 0 at SS).

The repair stage swapped 40 data cells for slew, added 8 cells in two
rounds and left no pin over the slew limit and no setup or hold miss by its
own timing. 804 of the final netlist's repair buffers (775 hold buffers and
29 slew buffers) feed nothing but scan-in pins, because the flow's
constraints time scan_en free at the functional period. They drive 725 of
the scan flops' SI pins.

Routing is still open. Detailed routing left 60 violations, 29 of them in
the gap beside lane 0's tag RAM (x 70 to 100 um, y under 60 um), 13 along
the channel at x 110 um and 18 in lane 2's channels, and each repair round's
router pass over the new cells took the count up, to 154.

Sign-off's checks on this layout (``--only slack,electrical,clocks,routing``,
4 threads)::

    PASS  electrical   13 of 13 items passed, 809 s
    PASS  slack        42 of 42 items passed, 813 s
    FAIL  routing      4 of 16 items passed, 1037 s
            fail rules/Short/M6: 53 ... _001574_ and _039594_ at 88.212 34.512 um ...
            fail shorts: 53 shorts: _001574_ to _039594_ on M6 at 88.212 34.512 um ...

Setup at SS in the functional mode is +39.5 ps (r25: +28.3), and hold at FF
+11.3 ps (r25: +8.7), read from sign-off's own reports. The scan shift
mode has +147.6 ps of setup at SS. Sign-off's routing check counts 170
faults, 53 of them M6 shorts, nearly all at x 88 um and y 33 to 44 um,
beside lane 0's tag RAM. Sign-off's clocks check had not finished after
30 minutes, when this record was written, so its result is not known.
Not tried: holding tree
cells out of the gap beside the tag RAM, which needs a blockage in the
floorplan, and fewer router passes in the repair stage.
