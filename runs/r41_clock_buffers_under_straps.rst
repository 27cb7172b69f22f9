r41: macro clock buffers chosen among places under the straps (rejected)
========================================================================

Run r36's grid, floorplan and placement (the placed DEF has r36's checksum),
with the tree step's macro clock buffers standing under the nearest core M5
strap pair: every place that the step tries for a buffer was moved under a
strap before it was judged. Scratch build at 8 layout threads, through the
repair stage, then the trunk report and the IR stand-in with r36's instance
powers.

The IR hot spot went as run r39's study said it would::

    ir: VDD worst drop 12.49 mV (1.78% of 0.70 V) at g_lane[2] bytes RAM (271.9, 47.5)
    ir: VSS worst drop 13.78 mV (1.97% of 0.70 V) at g_lane[0] data RAM 6 (54.2, 58.6)

Routing ended with no violation. But with the tried places moved, the step
chose other nets and sizes for several buffers, and two tag RAMs were clocked
much earlier than in r36 (lane 2 274.8 ps against 297.9, lane 1 273.1
against 290.6, estimated at the tree step). In the repair stage lane 2 held
the earliest leaf, so its trial pad could not narrow the spread and was taken
back, and the rerouting of its gate net moved lane 2's leaves again. The
trunk report then failed::

    CLOCK lane0  ... min 306.4  max 347.7   (earliest leaves: data RAMs 7 and 4)
    CLOCK lane2  ... min 317.3  max 372.3
    CLOCK clk_core  insertion 372.3 ps (limit 380.0), skew 65.9 ps (limit 60.0)
    CLOCK FAIL slow: clk_core skew 65.9 ps

Run r42 chooses each buffer's place as r36 did, moves it under the strap,
and sizes it there.
