r59: sign-off on the lane column layout of run r57
=================================================

The whole sign-off run, ``-j 8``, on the routed layout of run r57
(``FLOORPLAN=lane_sized_trunk``), with a build folder that takes r57's layout
and the release's synthesized netlist (byte for byte the same), its own
output folder and no ``--record``. The layout was built in a scratch folder
and not by ``make signoff`` from an empty folder, so this run does not sign
it off. It shows what sign-off makes of the new floorplan::

    PASS  slack        48 of 48 items passed, 318 s
    PASS  power        4 of 4 items passed, 699 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  clocks       16 of 16 items passed, 1979 s
    FAIL  record       24 of 25 items passed, 0 s
    SIGNOFF FAIL occlusion_pme (not signed off): 28 passed; failed: record; ...

The one failure is the comparison with release 1.0's recorded figures in
``runs/signoff.csv``: setup slack is better than recorded by more than the
tolerance (``0.047059, recorded as 0.02237 (within 0.019)``). Every other
check passes, lock, LVS, equivalence, gate-level simulation and the outline
goals among them.

=======================================  ========================  ========================
Figure (sign-off)                        Release 1.0 (r51)         Lane columns (r59)
=======================================  ========================  ========================
Setup, func, SS                          +22.4 ps, ``dst_wready``  +47.1 ps, ``rst_core_n``
                                         into the W skid data      to ``u_axi_write.bbus_valid``
Setup, scan shift, SS                    +141.2 ps                 +136.7 ps
Hold, FF                                 +5.4 ps                   +9.1 ps
Hold, SS                                 +30.6 ps                  +31.4 ps
Clock latency (sign-off, mean at SS)     --                        301.7 ps
Static IR, VDD and VSS                   1.50%, 1.89%              1.52%, 1.90%
Power, workload at TT                    246.6 mW                  246.7 mW
Wire length                              1,285,400 um              1,291,298 um
Router violations, DRC                   0, clean                  0, clean
=======================================  ========================  ========================

The worst setup path at SS is no longer the write port's ready into the
512 W skid data registers. That path now has +179 ps at TT, against +121 ps
on release 1.0. The worst VDD point moved to an output buffer at the east
edge (282.72, 23.49 um), while the VSS worst stays at lane 0's tag RAM.

The flow's own timing had given +20.6 ps of setup at SS on this layout
(run r57). Sign-off holds ``scan_en`` at 0 in the functional mode, which the
flow's repair constraints leave free (review finding L9), so the flow's
figure is the tighter one.

Not run: ``make signoff`` with ``FLOORPLAN=lane_sized_trunk`` from an empty
build folder (run r60 was started on commit ea712a1 for that), the
project's own checks on r57's layout, a perturbing run, and the netlist
changes that wait for the new floorplan.
