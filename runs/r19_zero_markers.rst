r19: slew margin at global routing and threshold-voltage swaps after routing (scratch build of 82cd371)
=====================================================================================================

The flow of r17 with two changes: repair after global routing keeps a fifth
of the slew limit in hand (``flow/global_route.tcl``), and the repair stage
after detailed routing works by threshold-voltage swaps first, with new
cells and a router pass only for what the swaps leave. Built from a clean
checkout with 8 layout threads, about 15 minutes to GDS.

Detailed route ended with no violation (the earlier builds of this flow had
73 to 93 markers at the gap beside lane 0's tag RAM). The repair stage::

    eco: clock 24 leaf buffers made faster, latest register 375.8 ps
    eco: 0 swaps for hold, 0 for setup
    eco: 4 swaps for slew
    eco: left after swaps: 1 slew, 0 capacitance, setup miss 0, hold miss 0
    eco: repair added 1 cells

The router pass over that one buffer left no violation either. Trunk report
on the routed layout (``make clock-report``, extraction of the hand-off
views)::

    CLOCK gate inputs spread 2.7 ps (limit 25.0)
    CLOCK clk_core  insertion 375.9 ps (limit 380.0), skew 51.0 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK gate inputs spread 4.2 ps (limit 25.0)
    CLOCK clk_core  insertion 253.3 ps (limit 380.0), skew 52.6 ps (limit 60.0)
    CLOCK PASS fast

The whole sign-off run (``make signoff``, 2,066 s)::

    PASS  placement, size, structure, design, grid, bench, equiv, crossings,
          coverage, parasitics, lvs, slack, corners, rtl, macros, gatesim,
          power, routing, drc, mutants, exceptions, clocks, constrained, sdc,
          goals, record
    FAIL  electrical  slew/func/SS: 2 pins over; worst load_slew32514/A 0.3794 ns
                      (at most 0.32), rebuffer9320/Y 0.3508 ns (at most 0.32)
    OPEN  ir          drop/VDD: 2.4773 % (at most 2), 17.3 mV at
                      g_lane[2].u_lane.u_line_update.u_state_table.u_macro
                      drop/VSS: 2.3574 % (at most 2), 16.5 mV at
                      g_lane[0].u_lane.u_bank.g_data[6].u_data.u_macro
    SIGNOFF FAIL occlusion_pme (not signed off): 26 passed; failed: electrical; open: ir

Figures: setup +28.3 ps (func, SS), hold +8.7 ps (FF), router violations 0,
DRC violations 0, 107,146 placed cells, 73.5% of the core with macros,
335.9 mW, mutants 86.7% (control 85.0%), lines 99.6%, branches 98.9%. The
project's own checks after it passed: floorplan, IR at the floorplan,
equivalence of the final netlist, four-state reset on the final netlist,
scan shift through every chain, hand-off views, trunk report.

Diagnosis of the slew miss: the repair stage's one new buffer
(``load_slew32514``) was timed on estimated wires, and its input wire came
out long once routed, so the inverter driving it (``rebuffer9320``) went
over. Fix (d7f588e): each repair round is extracted again and judged on its
routed wires, up to three rounds. On this build's routed database the
second round leaves no pin over the limit.

Diagnosis of the IR miss: the worst points are macro supply pins (median
drop at the macro pins 3.6 mV on VDD, worst 17.3 mV), where sign-off counts
each 128x64 macro at its Liberty power plus the locked 3 mW, about 8 mW,
against the 3 mW that the requirements assume; the worst standard cell
drops 13.6 mV, beside lane 0's state table. Tried next: a denser grid (r20).
