r117: layout and sign-off of the lock release at the R port head (8a76bd8)
===========================================================================

``make signoff`` ran from an empty build folder in the project checkout at
commit 8a76bd8 (run r115's RTL and run r116's fix of the repair stage):
synthesis (81,369 cells, 25,775 registers, 62.14% of the core), the layout
to GDS, sign-off at 1.15 GHz and at 1.05 GHz with ``--record``, and the
project's own checks. It took 80 minutes and exited 0.

Layout. Up to the repair stage the layout is run r116's, since nothing
before that stage changed. The repair stage found the clock leaves from
262.9 to 335.3 ps at SS and -35.7 ps of setup in its own timing. Its 918
threshold-voltage swaps, now aimed at 10 ps, brought setup to +10.1 ps,
and 48 clock pads after single macros and quarter roots and one round of
repair ended at +10.4 ps of setup and +6.2 ps of hold. The trunk report::

    CLOCK gate inputs spread 0.5 ps (limit 25.0)
    CLOCK clk_core  insertion 335.1 ps (limit 380.0), skew 38.4 ps (limit 60.0)
    CLOCK PASS slow

Sign-off::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================  =====================
Figure                             r114, 1.15 GHz        r117, 1.15 GHz        r117, 1.05 GHz
=================================  ====================  ====================  =====================
Setup, func, SS                    +14.12 ps             +5.21 ps              +87.61 ps
Hold, FF                           +6.02 ps              +2.38 ps              +2.38 ps
Setup, scan shift, SS              +150.77 ps            +194.88 ps            +194.88 ps
Static IR, VDD / VSS               1.57% / 1.92%         1.45% / 1.92%         1.33% / 1.77%
Power, workload, TT                272.0 mW              273.8 mW              252.7 mW
Trunk report, SS                   339.2 ps, 35.2 ps     335.1 ps, 38.4 ps     the same tree
Trunk report, FF                   229.3 ps, 32.3 ps     233.5 ps, 44.5 ps     the same tree
``rst_core_n`` flat setup, SS      +13.02 ps             +9.49 ps              +91.89 ps
Reset pins' flat hold, FF          +16.58 ps             +16.23 ps             +16.23 ps
Utilization at the floorplan       62.10%                62.14%                the same
SLVT share, final netlist          8.0%                  8.1%                  the same
Mutants, all and control           28 of 30, 19 of 20    28 of 30, 19 of 20    the same
Coverage, lines and branches       99.63%, 99.21%        99.64%, 99.22%        the same
=================================  ====================  ====================  =====================

The worst setup path at both clocks is still an R port data input into
the head register (``src_rdata[261]``), and the worst hold end is a host
tap data register into lane 1's data regfile (``wdata_in[46]``). VSS reads
1.92% at 1.15 GHz at a clock buffer of lane 2's tree near the west edge
(39.53, 11.88) um, below the lowest VSS bump row, 0.08 points under the
limit. The project's own IR estimate read 1.62% on VDD and 1.85% on VSS.

The new paths were timed in an own session (not committed) on the final
database with the hand-off's SS extraction and the speed grade's
functional constraints: the R port's release registers reach lane 0's AR
register with +135.9 ps, the head's lock entry reaches the lanes' slot and
line registers with +116.7 ps, and lane 2's credit wire reaches its
release register with +55.8 ps.

The project's checks that followed all passed in the same run: the
floorplan check, SLVT share, four-state reset and scan shift on the final
netlist (with the broken chain failing as it must), the hand-off views of
both clocks and their checks (views, identity, abstract against flat
timing within tolerance, written constraints no looser than sign-off's),
the trunk report at both corners and its failing case, and the reset pins'
flat timing with its failing case. The own table of port slacks under the
project's constraints reads ``dst_wdata[87]`` at -4.44 ps at SS, where
sign-off's output check reads +41.31 ps at its worst output
(``dst_wdata[68]``). The table is compared only for the written
constraints being no looser than sign-off's, and the two differ in the
clock arrival that the output budget counts from. The same table read
+7.43 ps at its tightest on run r114.
