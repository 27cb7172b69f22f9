r33: the floorplan's IR estimate with each macro's own view (runs r25 and r31)
==============================================================================

The static IR estimate (``scripts/ir_floorplan.tcl``) gave each macro only
its ``macro_mw`` of the specification's limits. Sign-off adds that figure to
the power of the macro's own timing view at the workload. The estimate now
does the same, with the timer's default activity on the pins and the clocks
at their SDC period, since a macro view here carries its power as energy on
its clock pins (1.345 pJ on each edge). The limits now give 0 mW for
``fakeregfile_128x64``, 3 mW for ``fakeram7_128x64`` and 5 mW for
``fakeram_256x128``::

    ir: fakeregfile_128x64   30 macros, view 5.78 to 5.79 mW each, macro_mw 0.0
    ir: fakeram7_128x64       3 macros, view 2.96 to 2.96 mW each, macro_mw 3.0
    ir: fakeram_256x128       1 macros, view 2.96 to 2.96 mW each, macro_mw 5.0

Run on run r25's final layout, with r25's bump sources, and set beside
sign-off's ir check on the same layout. That check ran in a scratch copy of
the configuration with 0.001 mW for the regfile, because sign-off 1.6d
refuses a ``macro_mw`` of 0.

=========================  =====================  =====================  ==========
Figure, r25 final layout   Estimate               Sign-off               Difference
=========================  =====================  =====================  ==========
VDD drop                   2.01% (14.04 mV),      1.77% (12.4 mV),       +0.24 pt
                           lane 2's state table   a clock buffer at
                           (269.6, 92.5)          (76.9, 86.7)
VSS drop                   2.02% (14.13 mV),      1.80% (12.6 mV),       +0.22 pt
                           lane 0's data RAM 6    lane 0's tag RAM
                           (53.9, 58.6)           (79.1, 18.8)
Regfile view               5.78 mW                5.31 mW                +0.47 mW
Tag RAM view               2.96 mW                2.72 mW                +0.24 mW
Descriptor RAM view        2.96 mW                2.78 mW                +0.18 mW
All, before macro_mw       244.4 mW               231.9 mW               +12.5 mW
=========================  =====================  =====================  ==========

The estimate reads about a quarter of a point high. The regfiles' clocks
run at 1.05 GHz in it, while the workload stops the lane clocks part of the
time, and the cells share their power evenly instead of by instance, so
the estimate finds its worst points at macro pins, not at a clock buffer.
It is meant to err on that side.

On the new outline (run r31's final layout, 690 feed points on each rail
against 720) the estimate reads 1.96% on VDD, at lane 2's byte-enable
regfile (271.8, 47.5), and 2.11% on VSS, at lane 1's (162.2, 47.1). At the
floorplan, with the cells spread evenly along the rows, it reads 2.07% and
2.04% for r25's floorplan and 1.98% and 2.13% for r30's. Taking off the
quarter point seen on r25, sign-off would read about 1.75% and 1.9% on the
new outline. That is a guess, not a measurement. Sign-off's ir check was
not run on r31, so the grid of r19 stays as it is.

Since the estimate runs above 2% on VSS, ``make ir-floorplan`` now fails,
in CI too.
