r121: sign-off of release 2.4 at both clocks
============================================

``make signoff`` from an empty build folder in the project checkout at
commit 430a685 (the read schedule of run r119 and the 2.7 um M5 straps of
run r120), 86 minutes, exit 0. Synthesis gave 81,429 cells (25,761 scan
flops), and the floorplan check read 62.23% of the core. The repair stage
closed in three rounds, ending at +3.6 ps of setup and +8.2 ps of hold in
its own extraction, and the router left no violation.

Sign-off::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================  ==================
Figure                          r117 at 1.15 GHz    r121 at 1.15 GHz    r121 at 1.05 GHz
==============================  ==================  ==================  ==================
Setup, func, SS                 +5.21 ps            +10.49 ps           +92.89 ps
Hold, FF                        +2.38 ps            +3.04 ps            +3.04 ps
Static IR, VDD / VSS            1.45% / 1.92%       1.20% / 1.86%       1.11% / 1.77%
Power, workload, TT             273.8 mW            273.6 mW            253.2 mW
Output setup, worst             +41.31 ps           +50.07 ps           n/a
Mutants (all, control)          28/30, 19/20        28/30, 19/20        28/30, 19/20
==============================  ==================  ==================  ==================

The worst setup path at 1.15 GHz runs from ``src_arready`` into the ready
register of lane 2's AR holding register (+10.5 ps), which now looks at
the next cycle's grant and the AR buffer's next occupancy (commit
e7b002f), then from ``src_rdata[264]`` into the R port's head register
(+12.6 ps). The worst VSS point is the supply pin of lane 1's tag RAM at
(154.83, 18.82) um, no longer a rail end. The surviving mutants are 5 and
16 of the all draw (4 and 16 on run r117, the same two mutations) and 105
of the control draw.

The project's own checks all passed in the same run: floorplan check
(62.23%), SLVT share 8.8%, equivalence of the synthesized netlist with the
RTL and of the final netlist with it, four-state reset on the final
netlist, scan shift through all 17 chains and the broken chain's failing
case, the hand-off views with their checks and failing cases, the trunk
report and its failing case, and the reset pins' flat timing with its
failing case::

    CLOCK clk_core  insertion 359.2 ps (limit 380.0), skew 45.0 ps (limit 60.0)
    CLOCK clk_core  insertion 234.2 ps (limit 380.0), skew 29.7 ps (limit 60.0)
    PASS func_1150mhz SS rst_core_n setup 14.59 ps
    PASS func_1150mhz FF rst_core_n hold 19.85 ps

The trunk report's insertion rose by 24.1 ps against run r117 (335.1 ps)
and its skew by 6.6 ps, both within their limits. The project's own port
table reads ``dst_wdata[68]`` at -0.10 ps at SS (-4.44 ps at
``dst_wdata[87]`` on run r117), where sign-off's output check reads
+50.07 ps; the README lists the difference. The IR estimate on the routed
layout reads 1.19% on VDD and 1.82% on VSS.

Sign-off's release runs on this build passed at both clocks (run r122).
