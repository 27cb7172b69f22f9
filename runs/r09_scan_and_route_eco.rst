r09: scan chains stitched, first whole layout, a route ECO tried
================================================================

This run added the scan chains, stitched by location after global
placement (16 chains of 1,606 or 1,607 flops on clk_core, one of 122 on
pclk, with scan_en on its own buffer tree), and gave every clock buffer a
name of its own. In r08 a pad buffer of the tree and its output net had
the same name, and the sign-off netlist reader refused the final netlist.

Trunk report after the tree, placement parasitics::

    corner  gate inputs spread  clk_core insertion  skew     pclk insertion
    slow    0.9 ps              364.6 ps            59.0 ps  71.7 ps
    fast    6.5 ps              242.0 ps            43.6 ps  43.5 ps

Both are within the limits of 380 ps, 60 ps and 25 ps, but with little to
spare at the slow corner: lane 0's latest register is 364.6 ps and
lane 1's earliest 305.6 ps.

Global routing left 4.6% of the die above what detailed routing can fill,
the tightest 122% at (87.8, 34.2) um. Detailed routing ended with 68
violations.

A route ECO was then tried inside the route step: take up the wires of
every net in the fault report, route those 30 nets again globally and in
detail. The second detailed route disturbed their neighbours and ended
with 200 violations, so the ECO loop was taken out again. A further plain
detailed route on that database brought 200 down to 157, most of them in
the same gap at x 88 um. The last faults need room there, not another
pass of the router.
