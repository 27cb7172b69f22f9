r42: make signoff with the macro clock buffers under the straps
===============================================================

``make signoff`` in the project checkout at commit 70d1993, with the build
folder given on the command line (8 layout threads, ``-j 8`` for the
sign-off command). The synthesized netlist of run r36 was reused, since its
inputs are unchanged, and the floorplan and placement came out identical to
r36's (same placed DEF checksum, HPWL 906,514.53 um). The one change is in
the tree step: each macro clock buffer is moved under the nearest core M5
strap pair once its net and place are chosen (run r39's study, run r41's
failure). Global routing left 3.5% of the die above 100% (3.2% in r36), and
detailed routing ended with no violation.

The repair stage::

    eco: clock leaves 301.4 to 372.9 ps at SS, skew 71.6 ps, earliest in lane2
    eco: clock pad after lane2, leaves 314.6 to 372.9 ps, skew 58.3 ps
    eco: clock pad after lane0, leaves 315.8 to 372.9 ps, skew 57.2 ps
    eco: clock pad after lane2 taken back, skew would be 61.6 ps, latest 386.6 ps
    eco: left after round 1: 3 slew, 0 capacitance, setup miss 1, hold miss 0
    eco: left after round 2: 0 slew, 0 capacitance, setup miss 0, hold miss 0

The sign-off run (about 2,430 s)::

    PASS  lock, size, placement, structure, design, grid, equiv, bench,
          coverage, crossings, macros, parasitics, electrical, slack,
          corners, lvs, rtl, gatesim, routing, drc, mutants, exceptions,
          clocks, constrained, sdc, goals
    OPEN  power, ir  error run: power.macro_mw: fakeregfile_128x64 must be
                     a macro of the layout, with a power above zero
    N/A   record     22 figures were written to runs/signoff.csv
    SIGNOFF OPEN occlusion_pme (not signed off): 26 passed; open: power, ir

Worst paths (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``)::

    setup +22.4 ps  dst_wready (input) -> u_axi_write.dst_wdata[348]
    setup +22.6 ps  dst_wready (input) -> u_axi_write.dst_wdata[30]
    hold   +5.4 ps  g_lane[0].u_read_stage.out_data[36] -> g_lane[0].u_lane.u_r_buffer.data_q[2][36]
    scan shift setup +141.2 ps

The project's own checks after it, all passing (``make signoff`` ended without an error):

================================  ======  ===============================================
Check                             Result  Figure
================================  ======  ===============================================
Floorplan and scan targets        pass    62.28% starting utilization
Static IR, routed (ir-final)      pass    1.79% VDD, 1.97% VSS against 2%, worst VSS at
                                          lane 0's data RAM 6 supply pin (54.24, 58.56)
SLVT share, final netlist         pass    7.2%
Equivalence, final netlist        pass    EQUIVALENT (exit 0), X strict
Four-state reset, final netlist   pass
Scan shift, final netlist         pass    and its broken-chain case fails as it must
Hand-off views and their checks   pass    abstract check with 9 listed open
Trunk report                      pass    SS 373.2 ps, skew 57.3 ps, gates within 0.7 ps;
                                          FF 245.0 ps, 40.3 ps, 0.6 ps
================================  ======  ===============================================

The IR stand-in took sign-off's power report of this run (232.3 mW before
the macro figures, 246.3 mW with them, 183.9 mW of it in the macros).

==============================  ==================  ==================
Figure                          r36                 r42
==============================  ==================  ==================
Setup slack, func SS            +14.4 ps            +22.4 ps
Setup slack, scan shift SS      +131.0 ps           +141.2 ps
Hold slack, FF                  +3.9 ps             +5.4 ps
Insertion, SS                   368.1 ps            373.2 ps
Skew, SS / FF                   51.8 / 38.2 ps      57.3 / 40.3 ps
Static IR stand-in, VDD / VSS   1.78% / 2.24%       1.79% / 1.97%
Cell area                       17,138.4 um2        17,006.9 um2
Router violations, DRC          0, 0                0, 0
Coverage, lines and branches    99.8%, 99.1%        99.8%, 99.1%
Mutants, all draw and control   28 of 30, 100%      28 of 30, 100%
==============================  ==================  ==================

The IR stand-in now passes, by 0.03 points on VSS. The price is 5.1 ps of
insertion margin (6.8 ps left to 380) and 5.5 ps more skew, because lane 2
now held the earliest leaf and took a pad of its own.
