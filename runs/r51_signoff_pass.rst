r51: make signoff passes
========================

``make signoff`` in the project checkout at commit 044a13e, with ``build``
pointing at an empty folder, 8 layout threads and ``-j 8`` for the sign-off
command. It took 42.6 minutes, the largest process using 11.9 GB. The
commit carries the locked limits with 0.01 mW for the regfile macro, an
empty pending list, the design checks that wait for the first reset (run
r45) and the new hand-off step (one SPEF, the reset pins' arcs from an
ideal-clock model, the scan enable's arrivals).

Synthesis gave the netlist of runs r36, r42 and r44 again, byte for byte,
and the layout stages the same database and DEF::

    final.odb   959f1681...6b6604 (as r42 and r44)
    final.def   2663092c...6604   (as r42 and r44)

Sign-off's verdict::

    PASS  power        4 of 4 items passed, 679 s
    PASS  ir           2 of 2 items passed, 810 s
    ...
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed and ``make signoff`` ended with status 0:
floorplan and scan targets, SLVT share (7.2%), equivalence of the final
netlist with the RTL, the four-state reset and the scan shift of the final
netlist (and the broken chain's failing case), the hand-off views and their
three failing cases, the abstract check with no open row, and the trunk
report with its failing case.

Figures
-------

=====================================  ==========================================
Figure                                 Run r51
=====================================  ==========================================
Setup, func, SS                        +22.4 ps, ``dst_wready`` to
                                       ``u_axi_write.dst_wdata[348]``
Setup, scan shift, SS                  +141.2 ps, ``rst_core_n`` to
                                       ``u_config.u_core_up_sync.stage_first``
Hold, FF (both modes)                  +5.4 ps, ``g_lane[0].u_read_stage.out_data[36]``
                                       to ``g_lane[0].u_lane.u_r_buffer.data_q[2][36]``
Hold, SS                               +30.6 ps, ``host_wr_addr[18]`` to
                                       ``u_tap.h0_page[40]``
Clock checks of sign-off               16 of 16 items
Insertion and skew, SS (trunk report)  373.2 ps, 57.3 ps
Insertion and skew, FF                 245.0 ps, 40.3 ps
Gate input spread, SS and FF           0.7 ps, 0.6 ps
Power, workload at TT                  246.6 mW (macros 184.2 mW)
Static IR, sign-off                    1.50% VDD, 1.89% VSS
Static IR, own estimate                1.79% VDD, 1.97% VSS
=====================================  ==========================================

The top setup path at SS is the write port's ready into the enables of the
W skid buffer's 512 data registers, as on r42. The hold path at FF is the
read bus stage of lane 0 into its R buffer.

Static IR
---------

Sign-off's ir check, on the routed layout with its own power report and the
limits' macro figures, reads::

    drop/VDD  1.5024 % (at most 2), 10.5 mV at g_lane[2].u_lane.u_bank.u_bytes.u_macro (271.9, 47.472)
    drop/VSS  1.8933 % (at most 2), 13.3 mV at g_lane[0].u_lane.u_merge_back.u_tag_ram.u_macro (79.808, 18.816)

The worst VSS point is the supply pin of lane 0's tag RAM at the foot of
lane 0's macro column, 0.11 points under the limit. The worst VDD point is
lane 2's byte-valid RAM at the east edge. The project's estimate
(``make ir-final``, printed after the checks and not judged) runs the
platform's grid resistances with M8 and M9 taken from the extraction rules
and the same instance powers. It reads 0.29 points higher on VDD and 0.08
points higher on VSS, and finds its VSS worst at lane 0's data RAM 6::

    ir: VDD worst drop 12.53 mV (1.79% of 0.70 V) ... at g_lane\[2\].u_lane.u_bank.u_bytes.u_macro at 271.9000 47.4720
    ir: VSS worst drop 13.80 mV (1.97% of 0.70 V) ... at g_lane\[0\].u_lane.u_bank.g_data\[6\].u_data.u_macro at 54.2360 58.5600
    ir: macros 184.2 mW (169.9 mW from their views), cells 62.4 mW

Not run here: the release run, which is run r52.
