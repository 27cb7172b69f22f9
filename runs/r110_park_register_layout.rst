r110: layout and sign-off of the park register's RTL (84f54fe)
==============================================================

``make signoff`` ran from an empty build folder in the project checkout at
commit 84f54fe: synthesis (four builds, 80,806 cells, 62.99% of the core),
the layout to GDS, sign-off at 1.15 GHz and at 1.05 GHz with ``--record``,
and the project's own checks.

Clock tree. The first build of this netlist (the same commit's flow before
the repair-stage change, in a branch folder) routed with lane 2's westmost
quarter late. Its root had been padded by the tree step on estimated wires
with a BUFx2 that drove 49 um once routed, and the quarter's tree reached
lane 2's R buffer and W register bytes 35 far west of the lane's column.
The trunk report read::

    CLOCK lane2      clk_core     4075      21     322.4     341.6     377.6        336.7
    CLOCK clk_core  insertion 377.6 ps (limit 380.0), skew 60.1 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 60.1 ps

The repair stage could pad only whole gates and single macros, and lane 2
held both the latest leaf and, in the stage's own timing, the earliest, so
its last pad was taken back. Counting each quarter tree as a region of its
own brought the skew to 53.1 ps but the latest leaf to 380.5 ps. The
stage now first gives the root pads of the quarter with the latest leaf the
strongest buffer, one at a time, each kept only if that leaf comes earlier:

    eco: clk_core_lane20_root_pad0_buffer BUFx2_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, latest leaf 385.5 to 367.0 ps
    eco: clk_core_lane02_root_pad0_buffer BUFx2_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, latest leaf 367.0 to 365.1 ps
    eco: clk_core_lane01_root_pad0_buffer BUFx2_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, latest leaf 365.1 to 357.5 ps

==========================  ===============  ===============  ===============
Trunk report, SS            gate pads        quarter pads     root pad swaps
==========================  ===============  ===============  ===============
Insertion                   377.6 ps         380.5 ps         360.5 ps
Skew                        60.1 ps          53.1 ps          40.4 ps
==========================  ===============  ===============  ===============

The repair stage's own timing ended at +0.5 ps setup and +3.1 ps hold
after five rounds (one end stayed under its 4 ps hold aim), and sign-off's
slack check on that branch layout read +5.15 ps setup and +4.27 ps hold at
1.15 GHz. The run in the project checkout rebuilt the same layout (the
repair stage's lines and figures matched).

Sign-off::

    figures: ... synth_cells=80772 ... power_mw=276.25 period_ns=0.8696 setup_slack_ns=0.005147 hold_slack_ns=0.004271 ...
    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=255.18 period_ns=0.952 setup_slack_ns=0.087547 hold_slack_ns=0.004271 ...
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================  =====================
Figure                             r108, 1.15 GHz        r110, 1.15 GHz        r110, 1.05 GHz
=================================  ====================  ====================  =====================
Setup, func, SS                    +10.61 ps             +5.15 ps              +87.55 ps
Hold, FF                           +3.94 ps              +4.27 ps              +4.27 ps
Setup, scan shift, SS              +150.60 ps            +161.57 ps            +161.57 ps
Static IR, VDD / VSS               1.53% / 1.86%         1.57% / 1.81%         1.44% / 1.68%
Power, workload, TT                275.8 mW              276.2 mW              255.2 mW
Trunk report, SS                   348.6 ps, 30.6 ps     360.5 ps, 40.4 ps     the same tree
``rst_core_n`` flat setup, SS      +16.01 ps             +2.14 ps              +84.54 ps
Utilization at the floorplan       62.94%                62.99%                the same
SLVT share, final netlist          8.5%                  7.8%                  the same
Mutants, all and control           28 of 30, 19 of 20    28 of 30, 19 of 20    the same
Coverage, lines and branches       99.64%, 99.23%        99.64%, 99.23%        the same
=================================  ====================  ====================  =====================

The worst setup path at 1.15 GHz runs from lane 2's byte-valid regfile
(``rdata_out[9]``) into its W register, and the worst hold end is a data
input of a lane 1 regfile from the host tap's data pipe, as on run r108.
The project's checks that followed all passed in the same run: the
floorplan check, SLVT share, equivalence (synthesized netlist with the RTL,
then final with synthesized), four-state reset and scan shift on the final
netlist, the hand-off views of both clocks with their checks, the trunk
report, the reset pins' flat timing, and each check's failing case. The
static IR estimate on the routed layout read 1.70% on VDD and 1.83% on
VSS. ``make signoff`` took 178 minutes and exited 0. Not run: sign-off's
release runs.
