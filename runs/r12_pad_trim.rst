r12: a late pad taken out after repair (CI build of c61d793)
============================================================

With one pad taken out of the ungated subtree after repair::

    post_cts: always_on one pad taken out, it was 13.8 ps behind
    CLOCK clk_core  insertion 346.0 ps (limit 380.0), skew 56.0 ps (limit 60.0)   slow
    CLOCK clk_core  insertion 228.6 ps (limit 380.0), skew 34.1 ps (limit 60.0)   fast
    CLOCK gate inputs spread 1.6 ps (slow), 5.5 ps (fast)

The trunk report passes at both corners, with 4 ps of skew to spare at the
slow corner. The layout checks of sign-off on this build::

    PASS  placement, grid, macros, exceptions, constrained, sdc
    FAIL  slack  setup/func/SS: -0.009581 ns, u_scheduler.load_valid[0] to
                 g_lane[0].u_lane.u_slot_table.writes[0][3]; 4 of 56140 endpoints
    OPEN  routing  about 50 markers and 24 shorts

The same RTL met setup in r11. The failing paths are slot loads from the
scheduler in the spine into lane 0, about 100 um away, which move between
builds by some 25 ps. A register stage at the lane for the slot load, or
the scheduler's slot-load registers duplicated for each lane and placed in
it, would take them out for good; that is an RTL change for the next pass.
The whole sign-off run was not repeated on this build.
