r57: a refused pad removal undone by hand (routed, trunk report passes)
=======================================================================

Run r56's layout as routed (``build/r56`` copied to ``build/r57``), with
the repair stage after routing run again::

    make final LAYOUT_DIR=build/r57 FLOORPLAN=lane_sized_trunk LAYOUT_THREADS=8

Cause
-----

The repair stage tries one pad after the gate of the region with the
earliest leaf and takes it back if the skew does not narrow. In r56 the
earliest leaf was the descriptor RAM's clock, which stands 20 ps ahead of the
shared registers by design, so the pad went after the shared gate and was
taken back. ``remove_buffers`` refused it with a warning (RSZ-0097), the
stage reported it as taken back all the same, and the pad stayed on the
layout. Every shared leaf came 24.6 ps later, which set both the insertion
(362.2 ps) and the skew (66.8 ps). In r42 the stage had taken back a pad
after lane 2's gate, and that removal had worked.

Fix
---

``flow/eco.tcl`` now looks for the pad after ``remove_buffers``. A pad that
is still there is undone by hand: the gate's output goes back onto its own
net, and the pad and its input net are removed. A first form, which only
released the hold on the nets around the pad, still left it in place and
stopped the stage with an error (``eco: the clock pad clock_pad24335 could
not be taken back``), so the check was seen to fail before the fix::

    eco: clock leaves 292.3 to 340.2 ps at SS, skew 47.8 ps, earliest in shared
    eco: clock pad clock_pad24335 undone by hand
    eco: clock pad after shared taken back, skew would be 66.2 ps, latest 361.7 ps
    eco: 0 clock pads
    eco: left after round 1: 0 slew, 0 capacitance, setup miss 0, hold miss 0

Results
-------

The router's last pass in the repair stage left no violations (its report
is empty), and the router had finished with none (1,291,297 um of wire).
The trunk report on the final layout, with its own extraction, passes at
both corners::

    CLOCK lane0            92.1
    CLOCK lane1            96.6
    CLOCK lane2            98.2
    CLOCK shared           76.0
    CLOCK gate inputs spread 22.2 ps (limit 25.0)
    CLOCK always_on  clk_core      420       0     315.0     317.7     322.1            -
    CLOCK lane0      clk_core     4062      21     295.4     326.1     330.7        301.1
    CLOCK lane1      clk_core     4062      21     296.5     326.7     340.2        301.2
    CLOCK lane2      clk_core     4062      21     304.5     327.3     330.7        307.6
    CLOCK shared     clk_core    13362       1     292.3     322.4     339.4        292.3
    CLOCK clk_core  insertion 340.2 ps (limit 380.0), skew 47.8 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK clk_core  insertion 220.0 ps (limit 380.0), skew 32.6 ps (limit 60.0)
    CLOCK PASS fast

Timed with the flow's constraints on the same extraction, the worst setup
slack is +20.6 ps at SS and the worst hold slack +7.4 ps at FF, with no
negative slack at either corner.

Against r42 the routed insertion is 33.0 ps lower and the skew 9.5 ps lower,
with no pad after any gate. The gate inputs are 22.2 ps apart against 0.7 ps,
because the shared gate is aimed 15 ps ahead of the lane gates and routing
made the lane gates up to 7 ps later still.

===============================  ==================  ==================  ==================
Routed, SS unless named          r42                 r56                 r57
===============================  ==================  ==================  ==================
Gate inputs, lanes / shared      71.8-72.5 ps (all   92.1-98.2 / 76.0    92.1-98.2 / 76.0
                                 four)               ps                  ps
Gate inputs spread               0.7 ps              22.2 ps             22.2 ps
Insertion, clk_core              373.2 ps            362.2 ps            340.2 ps
Skew, clk_core                   57.3 ps (after      66.8 ps             47.8 ps
                                 two pads)
Insertion / skew, FF             245.0 / 40.3 ps     231.5 / 44.1 ps     220.0 / 32.6 ps
Clock pads after gates           2                   1 (left behind)     0
===============================  ==================  ==================  ==================

Not checked: sign-off was not run on this layout, so its own timing,
routing, power and IR checks are not known, and the slack above is the
flow's, with ``scan_en`` free. Global routing overflowed 12,295 tracks
(r42 5,269), so the detailed router had more to clear than on r42; that it
cleared all of it here does not say how much margin is left. The repair
stage's change was checked on the released floorplan by run r58, a build
from an empty folder without ``FLOORPLAN``, which gave r42's final DEF and
database again (same checksums).
