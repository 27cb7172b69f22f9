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

The whole sign-off run on this layout (with the 200-fault database of the
ECO attempt) gave these lines among others::

    PASS  size         the design has 81936 of the 164000 cells planned
    PASS  coverage, bench, goals, sdc, exceptions, constrained
    OPEN  slack        setup/func/SS: -0.005957 ns ... 2 of 56140 endpoints miss
    OPEN  electrical   slew/func/SS: 6 pins over; worst u_always_on.g_lane[0].u_gate.u_cell/SE
                       0.4458 ns (at most 0.32); port_buffers: cpl_ready
    OPEN  clocks       slew/func/TT: 110.05 ps (at most 60) ... 5 of 25844 pins over
    OPEN  ir           drop/VDD: 2.9506 % (at most 2); drop/VSS: 2.7531 %
    OPEN  drc          rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm'
    OPEN  lvs          34 shorts (those of the routing faults)
    figures: power_mw=339.87 setup_slack_ns=-0.005957 hold_slack_ns=0.0

Hold was met at every corner and mode. Gate-level simulation, both
equivalence checks and the crossing check passed on the final netlist.
What followed, each in the next commit:

* The regional gates' test enables had long wires from the scan_en tree,
  which was built before the trunk moved the gates to their taps and was
  held fixed: the tree is now released for repair after the clock tree.
* Repair had rewritten cpl_ready's port buffer into its logic: port
  buffers are now kept.
* A setup margin of 10 ps for repair covers the 6 ps between the flow's
  parasitics and extraction.
* Most of the IR drop is in the whole grid, not the macros: cells reach
  14 mV and macros 20.7 mV. The bump sources were modelled by three
  points on each strap under a pad; a pad covers the strap along its whole
  16 um, so the sources are now points every 1.6 um along it, and the M6
  straps are narrower at the M5 pitch, which meets every macro strap every
  5.4 um. On the next layout that gave 2.49% and 2.36%.
* Sign-off's power counts 339.87 mW, of which 273 mW is the macros: each
  gets ``macro_mw`` added to what its Liberty view already states, about
  8 mW for a 128x64 macro against the 3 mW that the requirements assume.
* Clock leaf clusters are held within 20 um.
