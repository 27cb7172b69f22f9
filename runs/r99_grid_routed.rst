r99: the reinforced grid routed
===============================

``make final`` at commit d942490 (the AR and R buffer RTL of run r97 and
the grid of run r98), then ``signoff run signoff/occlusion_pme_1150mhz.toml
--only slack,electrical,ir,drc,routing`` (15 minutes at 8 threads). Build
folder ``/var/cache/occlusion_pme/r98`` (named before the run numbers were
settled).

=============================  ============  ============
Figure                         r97           r99
=============================  ============  ============
Setup, func, SS at 869.6 ps    +4.07 ps      +16.87 ps
Hold, FF                       -0.20 ps      +1.72 ps
Slew, capacitance              2 pins over   pass
IR drop VDD / VSS at 1.15 GHz  n/a (r96:     1.87% / 1.88%
                               2.04% / 2.17%)
Router violations, DRC         0, not run    0, pass
=============================  ============  ============

Every sign-off item of the five checks passed. The worst setup paths now
run from ``rst_core_n`` into the scheduler's slot state through the
synchronizer's clear arc::

    rst_core_n -> u_scheduler.slot_state[8][2]        +16.9 ps
    rst_core_n -> u_scheduler.u_gate_enable.hold[1]   +20.0 ps

and the worst hold paths into lane 1's data regfiles::

    u_tap.data_stage[4][236] -> g_lane[1] bank g_data[3]   +1.7 ps

The worst VDD point is a register of lane 1's line-update stage at
(152.3, 93.7 um), where run r96 found a repeater, and the worst VSS point a
clock buffer of lane 0's subtree at (59.5, 21.1 um). The reset pins'
flat timing was not run on this layout, whose tree step still gave the
port gates release 1.2's small buffers.
