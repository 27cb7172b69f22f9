r120: layout and sign-off of the read schedule, static IR over the limit
========================================================================

``make signoff`` from an empty build folder at commit 37a94df (the read
schedule of run r119). Synthesis, the layout and the repair stage closed
as before: the repair stage ended after one round with +9.9 ps of setup
and +7.3 ps of hold in its own extraction at 1.15 GHz. Sign-off at
1.15 GHz then passed every check it reached but one::

    PASS  slack        48 of 48 items passed, 418 s
    FAIL  ir           1 of 2 items passed, 908 s
            fail drop/VSS: 2.1357 % (at most 2), 14.9 mV at _104634_ (39.798, 16.74)

Setup was +7.72 ps at SS and hold +2.65 ps at FF. The run was stopped
once the ir check had failed, so sign-off at 1.05 GHz and the project's
own checks did not run.

Cause. The whole south band of the core sits at 10 to 12 mV on VSS,
because the lowest VSS bump row is at y = 41.3 um (the VDD rows are at
21.3 um and 61.3 um). On top of that, the M1 and M2 rails rise by up to
4.4 mV over their last 5 um towards the left side of lane 0's regfile
``g_data[2]`` (x = 41.35 um):

==========================  ========  ========  ========  ========  ========
VSS on the rail at y        x = 35    x = 37    x = 38    x = 39    x = 40
==========================  ========  ========  ========  ========  ========
11.88 um, run r117          10.3 mV   11.8 mV   12.6 mV   13.4 mV   13.4 mV
16.74 um, run r120          10.5 mV   13.2 mV   14.1 mV   14.9 mV   14.9 mV
==========================  ========  ========  ========  ========  ========

The rails reach the grid only through the M5 straps' ladders, on a 5.4 um
pitch, and the macro grid's halo keeps the core grid 1 um clear of each
macro's sides, so the strap at x = 40.8 um is removed and the rails run
4.9 um past the last ladder at 35.4 um. A strong clock buffer stood at
that rail end in both runs: ``clkbuf_3_2_0_clk_core_lane10_root``
(BUFx16f) at (39.0, 13.8) um in run r117, and the shared tree's
``clkbuf_3_0__f_clk_core_shared0_root`` (BUFx16f) at (38.4, 16.5) um here.
The M8 and M9 straps above carried the same currents in both runs (about
1.2 mA in the nearest VSS M9 strap), and the cells within 10 um drew the
same power (2.2 mW in the 40 by 35 um round it, 11.5 mW more in its two regfiles), so the tree's
placement at the rail end made the difference. Run r117's 1.92% came from
the same mechanism at another row.

Fix (commit on flow/pdn.tcl). The core grid's M5 straps come at half the
pitch, 2.7 um, so a rail ends at most 2.2 um past a ladder beside a macro.
See run r121.

Trial of the fix on the same RTL (own build folder, ``make final``, then
``signoff run signoff/occlusion_pme_1150mhz.toml --only ir,slack`` into a
folder of its own): VSS 1.859% (13.0 mV, now at the pins of lane 1's tag
RAM, no longer at a rail end), VDD 1.20%, setup +10.49 ps at SS and hold
+3.04 ps at FF. The repair stage closed in three rounds (+3.6 ps of setup
in its own extraction). The router ended with no violation.
