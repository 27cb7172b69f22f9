r101: make signoff of release 2.0
=================================

``make signoff`` from an empty build folder at commit be7a6d9, with 8
layout and 8 sign-off threads: synthesis (83,158 cells), the layout at
869.6 ps with the reset chains and the five-round repair stage, then the
whole sign-off run on ``occlusion_pme_1150mhz`` with ``--record`` (42
minutes), then on ``occlusion_pme`` at 1.05 GHz, then the project's own
checks.

At 1.15 GHz sign-off passed 25 checks and failed three, each on a few
items::

    FAIL  ir           drop/VDD: 2.016 % (at most 2), 14.1 mV at
                       g_lane[1].u_lane.u_line_update.m2[9] (152.253, 93.69)
    FAIL  slack        hold/func/FF: -0.002261 ns, g_lane[2].u_read_stage.out_data[56]
                       to g_lane[2].u_lane.u_r_buffer.data_q[2][56]/D; 1 of 58024 endpoints
    FAIL  electrical   slew/func/SS: 2 pins over; worst load_slew32489/A 0.4144 ns,
                       g_lane[0].u_read_stage.out_data[413]/D 0.3286 ns (at most 0.32)
    SIGNOFF FAIL occlusion_pme_1150mhz: 25 passed; failed: ir, slack, electrical

The three stand in ``tb/pending`` since commits d7314bc and the one after
it, with these figures. The run itself read the empty list of its commit.

================================  ============  ============
Figure at 1.15 GHz                r99           r101
================================  ============  ============
Setup, func, SS                   +16.9 ps      +8.8 ps
Setup, scan shift, SS             +154.4 ps     +145.2 ps
Hold, FF                          +1.7 ps       -2.26 ps
IR drop VDD / VSS                 1.87% /       2.016% /
                                  1.88%         1.916%
Slew                              pass          2 pins over
Power (workload, TT)              not read      276.6 mW
================================  ============  ============

The worst setup path runs from ``src_rdata[284]`` into the R port's data
register (+8.8 ps), and the worst output from ``rst_core_n`` through its
chain to ``src_rready`` (+53.9 ps). The hold miss is the R buffer's new
capture path between the shared gate's read stage and lane 2's buffer,
which the repair stage did not pad at its 2 ps aim, so the stage's and
sign-off's timing of that end differ by more than 4 ps. The slew misses
are the net of run r100 again, routed round lane 0's stacks, which five
rounds of repair_design did not mend. A reroute of such nets with the
strongest driver of their kind, run in the repair stage on this run's
routed database, ended its fourth round with none left; it stands behind
``ECO_SLEW_REROUTE=1`` until a whole run judges it. The VDD drop rose
from run r99's 1.87% at the same register, with the reset chains and the
repair stage's changes between the two layouts; the reinforced grid does
not reach that cluster of standard cells between the VDD bump rows.

At 1.05 GHz on the same layout sign-off passed 26 checks and failed the
same hold and slew items; setup at SS reads +91.2 ps, the drop 1.85% on
VDD and 1.77% on VSS, the power 255.5 mW::

    SIGNOFF FAIL occlusion_pme: 26 passed; failed: slack, electrical

Every project check then passed except the floorplan check's utilization
rule (63.23% of the core at the start against 62%, the speed grade's
netlist on the frozen outline): SLVT 8.2%, equivalence of the final
netlist, four-state reset, scan shift, the hand-off views of both clocks
and their checks, the trunk report (350.3 ps of insertion and 43.1 ps of
skew at SS, 233.3 and 35.0 ps at FF, gate inputs within 0.8 and 1.1 ps),
and the reset pins' flat timing (worst ``rst_core_n`` +12.14 ps of setup at
SS at 1.15 GHz, +94.54 ps at 1.05 GHz, +14.33 ps of hold at FF), with the
failing case of each. The whole target took 104 minutes.
