r25: the whole sign-off run (make signoff on a clean clone of 84fa883, testbench of b873268)
============================================================================================

``make signoff`` on a clean clone, 8 layout threads. The databases up to
detailed routing are the same as run r19's (same checksums of the placed,
tree, global-route and routed DEF). The testbench commits of b873268 were
pulled into the clone before the sign-off command started; they touch no
input of synthesis or layout.

The repair stage::

    eco: left after swaps: 1 slew, 0 capacitance, setup miss 0, hold miss 0
    eco: repair added 1 cells
    eco: left after round 1: 2 slew, 0 capacitance, setup miss 0, hold miss 0
    eco: repair added 1 cells
    eco: left after round 2: 0 slew, 0 capacitance, setup miss 0, hold miss 0

The sign-off run (2,480 s)::

    PASS  placement, size, structure, grid, design, crossings, equiv, bench,
          coverage, macros, parasitics, electrical, slack, corners, lvs, rtl,
          power, routing, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc, goals
    OPEN  ir  drop/VDD: 2.4773 % (at most 2), 17.3 mV at
              g_lane[2].u_lane.u_line_update.u_state_table.u_macro (269.596, 92.544)
              drop/VSS: 2.3574 % (at most 2), 16.5 mV at
              g_lane[0].u_lane.u_bank.g_data[6].u_data.u_macro (53.852, 58.56)
    N/A   lock  (no locked limits beside the clone, so nothing was compared)
    SIGNOFF OPEN occlusion_pme (not signed off): 26 passed; open: ir

===============================  ============  ============
Figure                           r19           r25
===============================  ============  ============
Setup slack, func, SS            +28.3 ps      +28.3 ps
Hold slack, FF                   +8.7 ps       +8.7 ps
Pins over the slew limit         2             0
Router violations, DRC           0, 0          0, 0
Mutants, all draw                26 of 30      27 of 30
Control mutants                  85.0%         100%
===============================  ============  ============

The project's own checks after it all passed: the floorplan check
(utilization 62.12%), IR at the floorplan
1.16% and 1.14% (3 mW a macro), SLVT share of the final netlist 5.6%,
equivalence of the final netlist, four-state reset and scan shift on the
final netlist, the hand-off views, and the trunk report (SS: insertion
375.9 ps, skew 51.0 ps, gate inputs within 2.7 ps; FF: 253.3, 52.6 and
4.2 ps). The lock check was not applicable because the clone stood outside
the project folder. Not run here: CI's failing cases of the own checks.
