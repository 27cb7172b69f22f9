r112: layout and sign-off of the read bus change (7ee1c49)
==========================================================

``make signoff`` ran from an empty build folder in the project checkout at
commit 7ee1c49: synthesis (four builds, 82,232 cells, 25,749 registers,
62.24% of the core), the layout to GDS, sign-off at 1.15 GHz and at
1.05 GHz with ``--record``, and the project's own checks. It took 99
minutes and exited 0.

Layout. The repair stage started from the routed database at -98.7 ps of
setup in its own timing and +7.4 ps of hold, came to +5.0 ps after its
cell swaps and closed in one round at +19.5 ps and +5.3 ps (run r110 needed
five rounds and ended at +0.5 ps). The tree step's post-repair check read
+38.3 ps of setup and +15.0 ps of hold. The trunk report::

    CLOCK lane0      clk_core     4066      21     301.0     315.5     326.9        307.5
    CLOCK lane1      clk_core     4066      21     300.6     314.9     322.9        311.3
    CLOCK lane2      clk_core     4066      21     299.4     307.7     319.4        307.6
    CLOCK shared     clk_core    13001       1     302.0     310.1     320.9        309.4
    CLOCK clk_core  insertion 326.9 ps (limit 380.0), skew 27.5 ps (limit 60.0)

Sign-off::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================  =====================
Figure                             r110, 1.15 GHz        r112, 1.15 GHz        r112, 1.05 GHz
=================================  ====================  ====================  =====================
Setup, func, SS                    +5.15 ps              +37.95 ps             +120.35 ps
Hold, FF                           +4.27 ps              +2.77 ps              +2.77 ps
Setup, scan shift, SS              +161.57 ps            +164.12 ps            +164.12 ps
Static IR, VDD / VSS               1.57% / 1.81%         1.27% / 1.79%         1.17% / 1.68%
Power, workload, TT                276.2 mW              273.3 mW              252.3 mW
Trunk report, SS                   360.5 ps, 40.4 ps     326.9 ps, 27.5 ps     the same tree
Trunk report, FF                   245.7 ps, 40.1 ps     221.2 ps, 29.3 ps     the same tree
``rst_core_n`` flat setup, SS      +2.14 ps              +30.96 ps             +113.36 ps
Reset pins' flat hold, FF          +4.32 ps              +17.20 ps             +17.20 ps
Utilization at the floorplan       62.99%                62.24%                the same
SLVT share, final netlist          7.8%                  8.6%                  the same
Mutants, all and control           28 of 30, 19 of 20    28 of 30, 19 of 20    the same
Coverage, lines and branches       99.64%, 99.23%        99.63%, 99.21%        the same
=================================  ====================  ====================  =====================

The worst setup path at 1.15 GHz now runs from ``rst_core_n`` into a slot
state register of the scheduler. The worst hold end is a data input of a
lane 0 regfile from the host tap's data pipe (+2.77 ps), the same class as
on runs r108 and r110, and the repair stage's own timing read it 2.5 ps
better. The static drop's worst VSS point is a cell at (39.69, 21.06) um,
below the lowest VSS bump row at the west edge, as before.

The change's new long paths were timed in an OpenROAD session of our own
on the final database with sign-off's SS extraction and the 1.15 GHz
functional constraints (propagated clocks, no derate; the script is not
committed). The bus register in lane 0 reaches the R buffers of lanes 0, 1
and 2 with +136.2, +126.3 and +115.1 ps of setup slack, its valid bit the
lock lookups of lanes 1 and 2 with +161.6 and +137.5 ps, and the credit
pulses of lanes 0, 1 and 2 the R port's ``src_rready`` and park enable with
+347.2, +344.7 and +179.9 ps.

The project's checks that followed all passed in the same run: the
floorplan check, SLVT share, equivalence (synthesized netlist with the RTL,
then final with synthesized), four-state reset and scan shift on the final
netlist, the hand-off views of both clocks with their checks, the trunk
report, the reset pins' flat timing, and each check's failing case. The
static IR estimate on the routed layout read 1.57% on VDD and 1.76% on
VSS. Not run: sign-off's release runs, and ``read_rate_wide``, which
joined the bench after this run (its CI targets are in run r111).
