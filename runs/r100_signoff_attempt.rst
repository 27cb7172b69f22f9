r100: first make signoff at 1.15 GHz (stopped)
==============================================

``make signoff`` from an empty build folder at commit 7cc3bc0 stopped in
the tree step within eight minutes::

    Error: cts.tcl, 90 reset_pins: _107665_ sees rst_core_n inverted

Since the AR buffer, synthesis gates ``src_arvalid`` with a NOR2 of the
inverted pin, and the reset chains took every port gate to see the pin
itself. A gate of the other parity now gets a chain of its own with an
even count of inverters (commit 4410ae7), and the run started again from
an empty folder at that commit. The layout then routed with no violation,
but sign-off at 1.15 GHz stopped on the written netlist::

    ERROR rtl   ... Cannot add cell `\presetn_trunk0_0' because a signal with
                the same name was already created
    FAIL  parasitics   16 of 109584 loaded nets have no or partial parasitics:
                presetn_trunk0_0, rst_core_n_trunk0_0, ...
    FAIL  electrical   slew/func/SS: 3 pins over; worst
                g_lane[0].u_read_stage.out_data[413]/D 0.4496 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.002422 ns, g_lane[2].u_read_stage.out_data[56]
                to g_lane[2].u_lane.u_r_buffer.data_q[2][56]/D

The chains' cells and nets had one name each, which a netlist cannot hold,
and the checks that read the netlist (rtl, structure, crossings, equiv,
power, ir) could not run. The repair stage had stopped after its three
rounds with 3 slew misses left, and it held that R buffer register at
+0.3 ps of hold on its own extraction. Setup at SS met in both modes, and
lock, design, bench, coverage, size, placement, grid, macros, lvs and
corners passed. The run was stopped there.

Fixes (commit c5f227c): the chains' nets are named apart from their cells,
the repair stage runs up to five rounds, and its hold repair aims 2 ps past
zero at the ends that come nearer. Run r101 is ``make signoff`` again from
an empty folder.
