r64c to r66: a spine below the shared gate
==========================================

Below its one root the tree builder took the shared subtree (13,362
registers from x 2.9 to 282.2 um) down eight levels, 228 to 232 ps from the
gate, while each lane's tree took four or five levels and 128 to 158 ps
(run r63). The shared gate now drives four arms of its own, bounded like
the trunk's, each to a root buffer at the centre of one quarter of the
shared registers taken from west to east, and the tree builder grows a tree
below each root (``flow/clock_trunk.tcl``, ``_trunk`` variants only). The
post-tree step balances the four quarters like the other subtrees.

=========================  ============  ============  ============  ============
Run                        r64c          r66           r70           r71
=========================  ============  ============  ============  ============
Straps                     shifted       released      released      shifted
Spine roots                among stacks  among stacks  in the band   in the band
Shared gate aimed          15 ps ahead   level         level         level
Shared trees               111.6-128.2   as r64c       not read      not read
                           ps, 4 levels
Gate inputs spread, SS     23.3 ps       7.0 ps        -             10.3 ps
Insertion, SS              318.1 ps      346.1 ps      -             360.1 ps
Skew, SS                   40.7 ps       52.2 ps       -             48.9 ps
Insertion / skew, FF       216.0 / 44.1  224.8 / 36.3  -             235.1 / 38.2
Slew pins left by repair   1             7             1             0
Router faults left         0             0             36            0 (see text)
=========================  ============  ============  ============  ============

Figures are from the trunk report on the routed layout with its own
extraction, except for the last two rows, which are the repair stage's.
r64c was r64 rebuilt from the tree step with the spine; r70 has no report,
because its extraction refused the faults left by the repair stage.

With the spine the shared trees are as short as the lanes', and the
insertion fell by 45 ps on the shifted straps (r64c against r62). With the
shared gate aimed 15 ps ahead, though, the gate inputs still used 23.3 of
the 25 ps on the shifted straps, so the gates were then aimed level (r66):
7.0 ps of spread, for 28 ps more insertion.

The spine cost routing. Its arms to roots among the stacks took M6 over
them, the only horizontal layer there, and the repair stage then found 43
pins over the slew limit after its swaps, where r63 had 4. With the roots
in the band above the stacks (r70, r71) the slew pins fell back to 11 and 1,
but the shared trees start 30 um higher and the insertion rose to 360 ps,
and the repair stage's route of r70 did not close (36 faults). On r71 the
router's report lists no fault, while its log warned of 32 left after its
last pass, and the extraction took the layout.
