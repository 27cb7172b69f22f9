r104: two changes of the macro clock placement, neither mends lane 1
====================================================================

Run r103's trunk report failed on lane 1's second quarter (446.0 ps of
insertion, 109.6 ps of skew at SS). Its eight regfile clock buffers stood
beside their macros on ``clknet_1_0_0_clk_core_lane11_root``, one level
below the quarter root, which routed to 330 um of M6 and M7 round lane 1's
stacks, so its far loads came 112 ps late. Two changes of the tree step's
placement of the macro clock buffers were tried, each built from an empty
build folder with ``make final`` at 8 threads.

Commit 7a5610c judged each buffer's place by the largest change of arrival
at any load of the net that it joins, where the step had looked at one
load. The tree step's log showed the same choice for all eight regfiles of
lane 1 (the same net, 255.7 to 266.5 ps against a target of 246.5 ps), so
the build was stopped after the tree step: the placement estimate does not
see the routed length of that net.

Commit e514c9f put a buffer beside its macro only where the tree net's
driver is within 30 um, and beside the driver otherwise. The regfiles of
lane 1 then spread over six nets, but their clocks came 33 to 60 ps behind
their target at the tree step, and once routed the quarter's own level-1
net still reached its far leaves 69 ps after its driver (``clkbuf_3_6``,
72.0 fF on a BUFx24). The trunk report on the routed layout::

    CLOCK lane0      clk_core     4065      21     336.3     355.9     390.6        350.1
    CLOCK lane1      clk_core     4065      21     338.4     356.9     432.2        375.3
    CLOCK lane2      clk_core     4065      21     346.8     360.8     412.7        371.1
    CLOCK clk_core  insertion 432.2 ps (limit 380.0), skew 95.9 ps (limit 60.0)
    CLOCK FAIL fast: clk_core skew 73.5 ps

======================  ==============  ==============
Trunk report            r103            r104 (e514c9f)
======================  ==============  ==============
Insertion, SS           446.0 ps        432.2 ps
Skew, SS                109.6 ps        95.9 ps
Skew, FF                108.2 ps        73.5 ps
======================  ==============  ==============

Both fail, and the second moves the macro clocks of every lane later, so
commit 9d7eec3 restores run r103's tree step, whose layout sign-off passed.
Sign-off was not run on this layout. The cause lies in the tree below the
quarter root as the tree builder draws it: a level-1 net whose loads span
lane 1's column, timed on estimated wires at the tree step, and routed
round the stacks. On run r101's layout (release 2.0's netlist before the
host data pipe change) the same step gave 350.3 ps and 43.1 ps.
