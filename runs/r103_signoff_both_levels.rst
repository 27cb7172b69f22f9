r103: sign-off passes at both levels, the trunk report fails
============================================================

The layout of commit 29d3d38, the first with the host data pipe that stores
alternate complements (``make final`` from an empty build folder, 8
threads, 22 minutes). Sign-off's power, ir, slack and electrical checks at
1.15 GHz passed on it but for the rows of ``tb/pending`` that now matched
nothing, so the list was emptied (commit cb06110, which changes no build
input), and ``make signoff`` ran in the same folder. It rebuilt nothing and
took 105 minutes::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check then passed but the trunk report::

    CLOCK lane1      clk_core     4065      21     340.4     362.1     446.0        373.1
    CLOCK clk_core  insertion 446.0 ps (limit 380.0), skew 109.6 ps (limit 60.0)
    CLOCK FAIL slow: clk_core insertion 446.0 ps, clk_core skew 109.6 ps
    CLOCK FAIL fast: clk_core skew 108.2 ps

so ``make signoff`` failed. Sign-off's own clock check judges the tree's
slew and the skew at the port registers (33.3 ps against 43.5 ps), not the
insertion or the skew over the whole domain, and passed.

About 1,600 sinks of lane 1's second quarter arrive after 385 ps, with
sign-off's extraction as with the hand-off's. Their path runs through one
net one level below the quarter root::

    clkbuf_1_0_0_clk_core_lane11_root/Y   BUFx24, 15 loads, 82.8 fF    32.6 ps
    clkbuf_3_5__f_clk_core_lane11_root/Y  BUFx16f, its far load        112.0 ps

That net, ``clknet_1_0_0_clk_core_lane11_root``, carries the eight regfile
clock buffers of lane 1 besides the tree's own buffers, and routed to
330 um over x 99 to 138 um and y 7 to 107 um. The tree step had hung each
macro's buffer there, beside its macro, judging the delay that it added by
one load of the net alone, while the far loads got the added wire. The step
now judges it by the largest change at any load of the net (commit
7a5610c), and the layout is built again.

==========================  ===============  ===============
Figure                      r101             r103
==========================  ===============  ===============
Synthesized cells           83,158           79,442
Utilization at the start    63.23%           62.87%
Setup, func, SS, 1.15 GHz   +8.8 ps          +19.97 ps
Setup, func, SS, 1.05 GHz   +91.2 ps         +102.37 ps
Setup, scan shift, SS       +145.2 ps        +134.25 ps
Hold, FF                    -2.26 ps         +3.08 ps
Slew                        2 pins over      none
IR VDD / VSS, 1.15 GHz      2.016% / 1.916%  1.73% / 1.90%
IR VDD / VSS, 1.05 GHz      1.85% / 1.77%    1.53% / 1.76%
Power, 1.15 / 1.05 GHz      276.6 / 255.5    276.7 / 255.5 mW
Trunk report, SS            350.3 ps, 43.1   446.0 ps, 109.6 (fails)
==========================  ===============  ===============

The worst setup path at 1.15 GHz runs from ``src_rdata[286]`` into the R
port's second data register through six hold buffers, and the worst hold
end is the B port's valid register. The project's IR estimate on the
routed layout read 1.84% on VDD and 1.74% on VSS (not judged). Mutants (28
of 30, control 19 of 20), coverage (99.78% of lines, 99.20% of branches),
SLVT share (8.2%), equivalence, the four-state reset and scan shift on the
final netlist, the hand-off views and their checks and the reset pins'
flat timing passed, with the failing case of each.
