r66 to r71: the repair stage on the lane column layouts
=======================================================

With the spine of run r65 the repair stage after routing met more pins
over the slew limit, and three changes to it were tried, each on the
released straps and on straps shifted by 5.4 um.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
Run                         r66         r67         r68         r69         r70         r71
==========================  ==========  ==========  ==========  ==========  ==========  ==========
Straps                      released    shifted     released    shifted     released    shifted
Slew margin in repair       20%         20%         20%         20%         none        none
Detoured nets bounded       no          no          yes         yes         no          yes
Slew pins after swaps       43          13          43          13          11          1
Slew pins left              7           5           0           0           1           0
Router faults left          0           80          68          stopped     36          0 (log: 32)
==========================  ==========  ==========  ==========  ==========  ==========  ==========

A slew margin of a fifth of the limit, as the flow keeps after global
routing, added buffers in the crowded channels, and the route did not
close. Bounding the length of nets that the router had taken round lane 1's
middle stacks (up to nine times their half perimeter, such as the read bus
nets into lane 1's read stage) cleared the slew pins, but the route left
68 faults on r68, and on r69 the repair stage stopped without a message in
its third round. Neither change was kept. The released repair stage, with
the router run to closure, closed on r63 and r64b, failed to close on r70,
and on r71 left a report without faults after a log that warned of 32.

Global routing overflowed 12,457 to 13,273 tracks on every run of this
series (release 1.0: 5,269), at the same place as on run r57: the read bus
to lane 2, the write chain from lane 0 and the host tap's data pipe all cross
lane 1's middle stacks, where M6 is the only horizontal layer. The fences
hold each lane's logic in its column, so those buses can no longer spread
round the stacks as they did on release 1.0. Whether the repair stage
closes then depends on where its few new cells land, and a layout that
closes on one build need not on the next.

This ends the third attempt at the lane column floorplan. Release 1.0's
floorplan stays the default.
