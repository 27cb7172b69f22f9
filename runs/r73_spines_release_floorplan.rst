r73: a spine below every regional gate on release 1.0's floorplan
=================================================================

Release 1.0's floorplan and netlist with ``CLOCK_SPINES=1``, built from an
empty folder to the trunk report, 4 layout threads. Each regional gate
drives four arms on M6 and M7, bounded in the router as the trunk's are,
each to a tree root in the band above the stacks over one quarter of the
gate's registers taken from west to east, as the shared spine of run r65
does. The aim was to shorten the lane subtrees, which span the die on this
floorplan (about 284 ps on run r51), without the fences whose buses
crowded global routing.

Global routing overflowed 5,874 tracks (release 1.0: 5,269), and the tree
step balanced the sixteen quarter trees and the ungated one at midpoints of
288.3 to 300.6 ps. The repair stage's first build stopped on a hold path
that listed the clock buffer launching it as a data cell::

    Error: eco.tcl, 137 eco: clkbuf_leaf_10_clk_core_shared2_root is a clock cell and keeps its threshold voltage

Clock cells are now left out of a path's data cells. Built again, the trunk
report on the routed layout fails on skew::

    CLOCK gate inputs spread 0.3 ps (limit 25.0)
    CLOCK lane0      clk_core     4062      21     313.1     327.7     353.7        326.4
    CLOCK lane1      clk_core     4062      21     284.2     323.4     339.7        301.1
    CLOCK lane2      clk_core     4062      21     274.9     324.0     344.8        293.5
    CLOCK shared     clk_core    13362       1     316.3     328.6     346.1        321.8
    CLOCK clk_core  insertion 353.7 ps (limit 380.0), skew 78.7 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 78.7 ps

The quarters balanced within 12 ps on estimated wires came out up to 70 ps
apart once routed, the arms to the die's far ends running about 130 um
from the gates at the centre. Setup in the flow's timing was +0.7 ps, and
the repair stage left 2 pins over the slew limit. The spines stay off by
default. A spine whose quarters are balanced again on the routed wires
was not tried.
