r87: make signoff with the spine tree
=====================================

``make signoff`` in the project checkout at commit 22d0eac, with ``build``
an empty folder: synthesis, the layout with a spine below every regional
gate and the macro clock pads of the repair stage (``CLOCK_SPINES=1``, the
default from that commit), the line address registers declared from bit 0
and no ``[[retimed]]`` entry, then the whole sign-off command with
``--record`` and the project's own checks. It took 61 minutes, 42 of them
in sign-off, 8 layout and 8 sign-off threads, with a perturbing layout
run (r88) beside it for its first 20 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 703 s
    PASS  power        4 of 4 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1427 s
    PASS  clocks       16 of 16 items passed, 2538 s
    PASS  sdc          21 of 21 items passed, 2542 s
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's RTL check passes without the ``[[retimed]]`` entry. Every
project check after it passes: floorplan and scan (chains of 1,622 and
1,623 flops, 4 across regional gates), SLVT share 7.2%, equivalence of the
final netlist, four-state reset and scan shift on the final netlist, the
hand-off views, their identity and abstract checks (no open row), the
trunk report at both corners, and the failing case of each. The layout is
that of run r85, built again (same trunk report to the tenth of a ps).

Top setup paths at SS (functional mode), all from the write port's ready
into the W port registers::

    dst_wready -> u_axi_write.dst_wdata[197]   +6.8 ps
    dst_wready -> u_axi_write.dst_wdata[195]   +7.1 ps
    dst_wready -> u_axi_write.dst_wdata[198]   +7.2 ps
    dst_wready -> u_axi_write.dst_wstrb[24]    +7.7 ps

Top hold paths at FF, into a regfile's write data, the macros' clocks no
longer arriving ahead of their registers::

    u_tap.data_stage[4][466] -> g_lane[1] bank g_data[7] wdata_in   +4.3 ps
    u_tap.data_stage[4][492] -> g_lane[1] bank g_data[7] wdata_in   +5.0 ps
    u_scheduler.slot_state[7][1] -> u_axi_read.held_lock[11]        +5.3 ps

==========================  ===============  ===============
Figure                      r51 (rel. 1.0)   r87
==========================  ===============  ===============
Setup, func, SS             +22.4 ps         +6.8 ps
Setup, scan shift, SS       +141.2 ps        +197.3 ps
Hold, FF                    +5.4 ps          +4.3 ps
Insertion, SS / FF          373.2 / 245.0    337.3 / 231.7 ps
Skew, SS / FF               57.3 / 40.3      41.0 / 39.0 ps
Gate inputs, SS             0.7 ps           0.6 ps
IR VDD / VSS                1.50 / 1.89%     1.59 / 1.90%
Power                       246.6 mW         251.2 mW
Cell area                   17,006.9 um2     17,153.8 um2
Router violations, DRC,     0, clean,        0, clean,
LVS                         clean            clean
==========================  ===============  ===============

The worst VDD point moved to a leaf buffer of the shared tree at the east
edge (280.58, 67.77 um), and the worst VSS point stays at lane 0's tag RAM
(79.81, 18.82 um). ``make ir-final`` printed 1.80% and 1.97%, not judged.
The congestion picture of ``make pictures`` stops on this placed layout
in openroad's global route (GRT-0229) and is no longer drawn.
