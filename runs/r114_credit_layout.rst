r114: layout and sign-off of the credit at the copy write (7f7f072)
===================================================================

``make signoff`` ran from an empty build folder in the project checkout at
commit 7f7f072: synthesis (four builds, 81,349 cells, 25,746 registers,
62.10% of the core), the layout to GDS, sign-off at 1.15 GHz and at
1.05 GHz with ``--record``, and the project's own checks. It took 81
minutes and exited 0.

Layout. This netlist routed with the macro clocks early: the repair stage
found the clock leaves from 259.7 to 338.4 ps at SS (78.7 ps of skew, the
descriptor RAM earliest) and -34.6 ps of setup and -2.7 ps of hold in its
own timing. Its threshold-voltage swaps brought setup to +8.1 ps, and 48
clock pads after single macros and quarter roots brought the leaves to
303.0 to 338.4 ps. Two rounds of repair ended at +4.3 ps of setup and
+8.2 ps of hold. The trunk report::

    CLOCK gate inputs spread 0.6 ps (limit 25.0)
    CLOCK clk_core  insertion 339.2 ps (limit 380.0), skew 35.2 ps (limit 60.0)
    CLOCK PASS slow

Sign-off::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================  =====================
Figure                             r112, 1.15 GHz        r114, 1.15 GHz        r114, 1.05 GHz
=================================  ====================  ====================  =====================
Setup, func, SS                    +37.95 ps             +14.12 ps             +96.52 ps
Hold, FF                           +2.77 ps              +6.02 ps              +6.02 ps
Setup, scan shift, SS              +164.12 ps            +150.77 ps            +150.77 ps
Static IR, VDD / VSS               1.27% / 1.79%         1.57% / 1.92%         1.45% / 1.78%
Power, workload, TT                273.3 mW              272.0 mW              251.1 mW
Trunk report, SS                   326.9 ps, 27.5 ps     339.2 ps, 35.2 ps     the same tree
Trunk report, FF                   221.2 ps, 29.3 ps     229.3 ps, 32.3 ps     the same tree
``rst_core_n`` flat setup, SS      +30.96 ps             +13.02 ps             +95.42 ps
Reset pins' flat hold, FF          +17.20 ps             +16.58 ps             +16.58 ps
Utilization at the floorplan       62.24%                62.10%                the same
SLVT share, final netlist          8.6%                  8.0%                  the same
Mutants, all and control           28 of 30, 19 of 20    28 of 30, 19 of 20    the same
Coverage, lines and branches       99.63%, 99.21%        99.63%, 99.21%        the same
=================================  ====================  ====================  =====================

The worst setup path at 1.15 GHz runs from the host tap's byte-enable pipe
into lane 2's byte-valid regfile (``wmask_in[13]``), and the worst hold end
is lane 0's write-out strobe into its write chain stage. VSS reads 1.92% at
(40.04, 17.82) um, below the lowest VSS bump row at the west edge, 0.08
points under the limit. The project's own IR estimate read 1.71% on VDD and
1.95% on VSS.

The new combinational credit paths were timed in an OpenROAD session of
our own on the final database with sign-off's SS extraction and the
1.15 GHz functional constraints (propagated clocks, no derate; not
committed): from the write-out registers of lanes 0, 1 and 2 to the R
port's ``src_rready`` they keep +127.6, +112.2 and +126.5 ps, from the
write chain's registered ready +168.9 ps or more, and the bus register's
paths to the R buffers of lanes 0 to 2 +151.0, +157.4 and +129.7 ps.

The project's checks that followed all passed in the same run: the
floorplan check, SLVT share, equivalence (synthesized netlist with the RTL,
then final with synthesized), four-state reset and scan shift on the final
netlist, the hand-off views of both clocks with their checks, the trunk
report, the reset pins' flat timing, and each check's failing case. Not
run: sign-off's release runs. The assertion of commit ca5a6df, the bench
cases ``read_rate_flood`` and the CI targets came after this run; CI runs
them on the landing commit.
