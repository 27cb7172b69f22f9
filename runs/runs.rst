Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 5% OCV, 30 ps uncertainty) and hold at the fast corner unless the
row says otherwise. Overflow is global-route overflow in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 trial synthesis, LANES 2, 3 and 4
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,099 / 23,793 / 30,462 (cells and macros)
     - ``r01_trial_synthesis.rst``
   * - r02 first placement, LANES 3
     - global placement, global-route estimate
     - -8.99
     - -8.99
     - +21.0 (SS, ideal clocks)
     - 5,664 (3.1% of the die over 100%)
     - not routed
     - 15,669 cells + 10,915 macros (68.9% of the core)
     - ``r02_first_placement.rst``
   * - r03 first route, stock clock tree
     - detailed route
     - -13.5 (global route, repair taken back)
     - -514 (global route)
     - met after 8,585 buffers, then taken back
     - 7% of the die above 100%, tightest 142%
     - 3,297
     - not measured
     - ``r03_first_route.rst``
   * - r04 lane logic held in its column (failed)
     - global route
     - not judged
     - not judged
     - not judged
     - 27.6% of the die above 100%, tightest 194%
     - not routed
     - not measured
     - ``r04_placement_regions.rst``
   * - r05 own trunk, M6 straps at 10.8 um, gaps between stacks
     - detailed route
     - not judged
     - not judged
     - not judged
     - 4.8% above 100%, tightest 126%
     - 3,191
     - not measured
     - ``r05_trunk_and_m6.rst``
   * - r06 straps kept clear of the macro pins
     - detailed route
     - not judged
     - not judged
     - not judged
     - 3.9% above 100%, tightest 119%
     - 3,119
     - not measured
     - ``r06_macro_grid_halo.rst``
   * - r07 macro pins on M5 tracks (stopped)
     - detailed route, round 6
     - not judged
     - not judged
     - not judged
     - 5.0% above 100%, tightest 132%
     - 5,672 at round 6
     - not measured
     - ``r07_pins_on_m5_tracks.rst``
   * - r08 macro pins between M5 tracks
     - GDS
     - not judged
     - not judged
     - not judged
     - 5.0% above 100%
     - 80
     - not measured
     - ``r08_pins_between_tracks.rst``
   * - r09 scan chains, first whole sign-off run
     - GDS, whole sign-off run
     - -5.96 (sign-off, SS func)
     - -9.5 (2 endpoints)
     - +0.0 or better at every corner (sign-off)
     - 4.6% above 100%, tightest 122%
     - 68 (router), 34 shorts in the layout check
     - 17,976 cells in a 38,737 core
     - ``r09_scan_and_route_eco.rst``
   * - r10 fixes from r09 (CI build of e75321d, and a scratch build)
     - GDS, layout and timing checks of sign-off
     - -15.9 (CI) and -23.5 (scratch), SS func
     - -181 (CI, 32 ends)
     - met (CI), -19.6 (scratch)
     - 6.6% above 100%, tightest 134% (scratch)
     - about 160 (CI) and 240 (scratch) markers
     - not measured
     - ``r10_signoff_fixes.rst``
   * - r11 CI build of aa2cb56, whole sign-off run
     - GDS, whole sign-off run
     - +14.7
     - 0
     - +8.0
     - not read
     - 66 markers, 25 shorts; 9 LVS shorts
     - 17,519 cells in a 38,737 core
     - ``r11_first_clean_build.rst``
   * - r12 CI build of c61d793
     - GDS, layout and timing checks
     - -9.6 (4 ends)
     - -20.1
     - met
     - not read
     - about 50 markers, 24 shorts
     - not read
     - ``r12_pad_trim.rst``
   * - r13 a buffer at each trunk tap (scratch build)
     - GDS, layout, timing and clocks checks
     - met
     - 0
     - -0.2 (one macro input, FF)
     - not read
     - 93 markers, 32 shorts
     - not read
     - ``r13_trunk_taps.rst``
   * - r14 port units in edge strips (rejected)
     - global route
     - not judged
     - not judged
     - not judged
     - 16,023 (5,732 without the strips)
     - not routed
     - not read
     - ``r14_port_units_in_strips.rst``
   * - r15 blockage over the tag RAM pocket (rejected)
     - detailed route
     - not judged
     - not judged
     - not judged
     - not read
     - 805; 606 with the IR study's grid
     - not read
     - ``r15_pocket_blockage.rst``
   * - r16 repeaters on the trunk's arms (rejected)
     - detailed route, trunk report
     - not judged
     - not judged
     - not judged
     - not read
     - 54 markers
     - not read
     - ``r16_arm_repeaters.rst``
   * - r17 repair stage on the routed layout (scratch build of 176560c)
     - GDS, layout, timing and electrical checks
     - met
     - 0
     - met
     - not read
     - 73 after detailed route, 72 to 88 after the repair pass
     - not read
     - ``r17_route_eco.rst``
   * - r18 IR study's grid with the repair stage (rejected)
     - detailed route, repair stage
     - not judged
     - not judged
     - not judged
     - not read
     - 80, then 347 after the repair pass
     - not read
     - ``r18_ir_grid_eco.rst``
   * - r19 slew margin at global route, swaps after routing (scratch build of 82cd371)
     - GDS, whole sign-off run
     - +28.3
     - 0
     - +8.7
     - not read
     - 0 (router and DRC); 2 pins over the slew limit
     - 17,307 cells and 10,915 macros (73.5% of the core)
     - ``r19_zero_markers.rst``
   * - r20 denser supply grid (rejected)
     - GDS, IR check
     - not judged
     - not judged
     - not judged
     - not read
     - 179
     - not read
     - ``r20_dense_grid.rst``
   * - r21 finer M8 and M9, wide macro straps (rejected)
     - detailed route
     - not judged
     - not judged
     - not judged
     - not read
     - 653
     - not read
     - ``r21_wide_macro_straps.rst``
   * - r22 finer M8 and M9, M7 every 5.4 um (rejected)
     - GDS, IR and routing checks
     - not judged
     - not judged
     - not judged
     - not read
     - 0 after detailed route, spacing faults after repair
     - not read
     - ``r22_m7_straps.rst``
   * - r23 trunk legalized after sizing (clean clone of 3dbcc8f, stopped)
     - repair stage
     - not judged
     - not judged
     - not judged
     - not read
     - 467
     - not read
     - ``r23_trunk_legalize.rst``
   * - r25 make signoff, clean clone of 84fa883 with the testbench of b873268
     - GDS, whole sign-off run, own checks
     - +28.3
     - 0
     - +8.7
     - not read
     - 0 (router and DRC), LVS clean
     - 17,307 cells and 10,915 macros (73.5% of the core)
     - ``r25_signoff.rst``
   * - r26 lane taps at their trees' roots, SLVT subtrees, no clock swaps after routing (rejected)
     - repair stage, trunk report
     - -46.0 (repair stage's timing)
     - not read
     - +4.1 (repair stage's timing)
     - not read
     - 122 after detailed route, 153 after the repair stage
     - not read
     - ``r26_taps_at_tree_roots.rst``
   * - r27 no tree wire longer than 60 um (routing failed)
     - repair stage, trunk report, sign-off slack, electrical and routing checks (clocks stopped)
     - met (sign-off, 42 of 42 slack items)
     - not read
     - met (sign-off)
     - not read
     - 78 after detailed route, 238 after the repair stage; sign-off 71 shorts
     - not read
     - ``r27_tree_wire_bound.rst``
   * - r28 subtree nets on the default wire rule (routing open)
     - repair stage, trunk report, sign-off slack, electrical and routing checks (clocks unfinished)
     - +39.5 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, FF)
     - not read
     - 60 after detailed route, 154 after the repair stage; sign-off 170, 53 of them M6 shorts
     - not read
     - ``r28_tree_default_rule.rst``
   * - r29 static IR on the layout of r25, corrected macro powers
     - IR check alone (scratch configuration with 0.001 mW for the regfile)
     - not judged
     - not judged
     - not judged
     - not read
     - not judged
     - as r25
     - ``r29_ir_corrected_limits.rst``
   * - r30 die of 2:1 fixed at RTL freeze, pocket above the tag RAM closed (0597940)
     - GDS, layout and timing checks of sign-off
     - +40.3
     - 0
     - +9.1
     - 14,388
     - 99 after detailed route, 97 in the final layout
     - 17,101 cells in a 38,818 core (61.99% at the start)
     - ``r30_outline_2to1.rst``
   * - r31 macros placed for M3 access to their pins (cfe8127)
     - GDS, layout and timing checks of sign-off
     - +12.5
     - 0
     - +1.4
     - 14,391
     - 167 after detailed route, 629 in the final layout
     - 17,072 cells in a 38,818 core
     - ``r31_pin_access.rst``
   * - r32 short stacks at the lane boundaries (3cf86ed)
     - GDS, layout and timing checks of sign-off
     - +16.6
     - 0
     - +5.0
     - 5,152
     - 0 after detailed route, 1 short after the repair stage
     - 17,007 cells in a 38,818 core
     - ``r32_short_boundary_stacks.rst``
   * - r33 IR estimate with the macros' own views, on r25 and r31
     - static IR estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r33_ir_estimate.rst``
   * - r34 run r32 with the trunk moved by 1.08 um (TRUNK_SHIFT)
     - GDS, layout and timing checks of sign-off
     - +3.2
     - 0
     - +5.0
     - 5,531
     - 0 (router, after the repair stage and in sign-off)
     - 17,039 cells in a 38,818 core
     - ``r34_trunk_shift.rst``
   * - r35 post-freeze RTL, 2:1 outline and new tree together (integration build)
     - repair stage, layout and timing checks, trunk report
     - +14.4
     - 0
     - +3.9
     - not read
     - 0
     - 17,138 cells and 10,915 macros
     - ``r35_integration.rst``
   * - r36 make signoff, clean build of cf48fad (2:1 outline, post-freeze RTL)
     - GDS, whole sign-off run, own checks
     - +14.4
     - 0
     - +3.9
     - not read
     - 0 (router and DRC), LVS clean
     - 17,138 cells and 10,915 macros
     - ``r36_signoff.rst``
   * - r37 sign-off command again on r36's build, power row added
     - whole sign-off run (SIGNOFF OPEN, open: power and ir, both stopped by the command)
     - +14.4
     - 0
     - +3.9
     - not read
     - 0 (router and DRC), LVS clean
     - as r36
     - ``r37_signoff_rerun.rst``
   * - r38 release run on r36's build
     - whole sign-off run with --release (SIGNOFF FAIL on power and ir, stopped by the command)
     - +14.4
     - 0
     - +3.9
     - not read
     - 0 (router and DRC), LVS clean
     - as r36
     - ``r38_release.rst``
   * - r39 sign-off's power and ir again on r36's build; IR stand-in study
     - power and ir stopped by the command as before; grid what-ifs on r36's routed database
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - ``r39_ir_rail_ends.rst``
   * - r40 M7 straps every 5.4 um, macro clock buffers under the straps
     - global route (stopped: placement and tree changed, lane 0 subtree 48 ps later)
     - -40.3 (repair taken back)
     - -5,364.7
     - not read
     - 4.6% of the die over 100% (r36 3.2%)
     - not routed
     - as r36
     - ``r40_m7_every_5um4.rst``
   * - r41 macro clock buffers chosen among places under the straps
     - repair stage, trunk report, IR stand-in (skew 65.9 ps fails the trunk report)
     - not read
     - not read
     - not read
     - 3.1% of the die over 100%
     - 0 (router)
     - as r36
     - ``r41_clock_buffers_under_straps.rst``
   * - r42 make signoff, macro clock buffers under the straps (commit 70d1993)
     - GDS, whole sign-off run (SIGNOFF OPEN, open: power and ir, both stopped by the command), own checks all pass
     - +22.4
     - 0
     - +5.4
     - 3.5% of the die over 100%
     - 0 (router and DRC), LVS clean
     - 17,007 cells and 10,915 macros
     - ``r42_signoff.rst``
   * - r43 release run on r42's build
     - whole sign-off run with --release (SIGNOFF FAIL on power and ir, stopped by the command)
     - +22.4
     - 0
     - +5.4
     - as r42
     - 0 (router and DRC), LVS clean
     - as r42
     - ``r43_release.rst``
   * - r44 make signoff from an empty build folder at e5fb244
     - GDS, whole sign-off run (SIGNOFF OPEN, open: power and ir), own checks all pass; same DEF and database as r42
     - +22.4
     - 0
     - +5.4
     - as r42
     - 0 (router and DRC), LVS clean
     - as r42
     - ``r44_signoff_clean.rst``
   * - r45 design checks qualified on the first reset (RTL only)
     - synthesis (netlist byte for byte that of r44), reset runs from random starts, bench, four-state reset, equivalence
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - ``r45_reset_qualified_assertions.rst``
   * - r46 why the lanes leave their columns, on r42's placed database
     - placement (read only)
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - ``r46_lane_spread.rst``
   * - r47 lanes and their bus stages fenced in their columns (failed)
     - global route (failed on congestion)
     - -123.9 (tree step)
     - -907.6 (tree step)
     - +13.0 (tree step)
     - 104,496, 32.8% of the die above 100%
     - not routed
     - not read; 11,117 cells added by the tree step's repair
     - ``r47_lanes_fenced.rst``
   * - r48 fences released after global placement (failed)
     - global route (failed on congestion)
     - +30.6 (tree step)
     - 0 (tree step)
     - +14.7 (tree step)
     - 83,202, 29.8% of the die above 100%
     - not routed
     - not read
     - ``r48_fences_released.rst``
   * - r49 bus stages left free
     - global route
     - +23.5 (tree step)
     - 0 (tree step)
     - +15.0 (tree step)
     - 23,985, 15.9% of the die above 100%
     - not routed
     - not read
     - ``r49_stages_free.rst``
   * - r50 lane registers held, the rest placed again, shared gate 15 ps ahead (FLOORPLAN=lane_columns)
     - global route (stopped: estimated insertion 372.0 ps, overflow twice r42's)
     - +35.0 (tree step)
     - 0 (tree step)
     - +15.0 (tree step)
     - 11,847, 8.6% of the die above 100%
     - not routed
     - not read
     - ``r50_second_placement.rst``
   * - r51 make signoff from an empty build folder at 044a13e
     - GDS, whole sign-off run (SIGNOFF PASS, 28 passed), own checks all pass; same DEF and database as r42
     - +22.4
     - 0
     - +5.4
     - as r42
     - 0 (router and DRC), LVS clean
     - 17,007 cells and 10,915 macros
     - ``r51_signoff_pass.rst``
   * - r52 release run on r51's build at 30e889e
     - whole sign-off run with --release (SIGNOFF PASS, 29 passed)
     - +22.4
     - 0
     - +5.4
     - as r42
     - 0 (router and DRC), LVS clean
     - as r51
     - ``r52_release.rst``
   * - r53 lane fences sized to the lane's cells (FLOORPLAN=lane_sized)
     - global route (stopped: lane arms slow on the global routes, overflow as r50's)
     - -134.1 (tree step, ports behind the reset pin; registers +32.0)
     - -721.3 (tree step)
     - +15.0 (tree step)
     - 12,254, 8.2% of the die above 100%
     - not routed
     - not read
     - ``r53_sized_fences.rst``
   * - r54 trunk held to M6 and M7, shared gate ICGx8DC (FLOORPLAN=lane_trunk)
     - global route (stopped: arms of lanes 0 and 1 routed round lane 1's stacks)
     - +41.5 (tree step)
     - 0 (tree step)
     - +15.0 (tree step)
     - 12,752, 9.1% of the die above 100%
     - not routed
     - not read
     - ``r54_trunk_layers.rst``
   * - r55 branch point above the stacks, strong arms (FLOORPLAN=lane_trunk)
     - global route (stopped: skew 68.0 ps on the global routes)
     - +43.4 (tree step)
     - 0 (tree step)
     - +14.9 (tree step)
     - 12,528, 8.9% of the die above 100%
     - not routed
     - not read
     - ``r55_branch_above_stacks.rst``
   * - r56 sized fences with the new trunk (FLOORPLAN=lane_sized_trunk)
     - final (trunk report fails: a pad reported as taken back stayed after the shared gate)
     - +36.4 (tree step)
     - 0 (tree step)
     - +14.9 (tree step)
     - 12,295, 8.1% of the die above 100%
     - 0
     - not read
     - ``r56_sized_with_trunk.rst``
   * - r57 r56 with the refused pad removal undone by hand
     - final (trunk report passes: 340.2 ps, 47.8 ps at SS)
     - +20.6 (flow's constraints, own extraction)
     - 0
     - +7.4 (FF)
     - 12,295 (as r56)
     - 0
     - not read
     - ``r57_pad_taken_back.rst``
   * - r58 released floorplan from an empty folder, after the repair stage's change
     - final (same DEF at every stage and same final database as r42)
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - ``r57_pad_taken_back.rst``
   * - r59 whole sign-off run on r57's lane column layout
     - whole sign-off run (SIGNOFF FAIL on record alone: setup better than release 1.0's recorded figure)
     - +47.1
     - 0
     - +9.1
     - as r57
     - 0 (router and DRC), LVS clean
     - 16,849 cells and 10,915 macros
     - ``r59_signoff_lane_columns.rst``
   * - r60 make signoff with FLOORPLAN=lane_sized_trunk from an empty build folder, clone of ea712a1
     - GDS, whole sign-off run (SIGNOFF PASS, 27 passed, lock not applicable outside the checkout), own checks all pass; same layout as r57
     - +47.1
     - 0
     - +9.1
     - 12,295 (as r57)
     - 0 (router and DRC), LVS clean
     - 16,849 cells and 10,915 macros
     - ``r60_signoff_lane_sized_trunk.rst``
   * - r61 make signoff with FLOORPLAN=lane_sized_trunk at 3c7ddbe (registers from bit 0), in the checkout
     - GDS, sign-off stopped after 20 checks: lvs (8 shorts) and electrical (4 slew pins) fail, rtl passes without the retimed entry
     - +46.2
     - 0
     - +7.5
     - 13,273
     - 32 left by the repair stage
     - not read
     - ``r61_new_netlist_lane_columns.rst``
   * - r62 perturbing run: r61 with the M7 straps shifted by 5.4 um
     - GDS, trunk report (FAIL: gate inputs 31.0 ps apart at SS)
     - +1.7 (flow)
     - not read
     - +4.6 (flow)
     - 12,457
     - 1
     - not read
     - ``r62_strap_shift.rst``
   * - r63 and r64: trunk nets bounded in the router; repair stage's route run to closure (r64b)
     - GDS (r63 released straps, r64 shifted)
     - +27.8 (r63, flow)
     - not read
     - +11.8 (r63, flow)
     - 13,273 / 12,577
     - r63 0; r64 18, then 0 with the route run to closure
     - not read
     - ``r63_bounded_arms.rst``
   * - r64c, r65, r66: spine of four arms below the shared gate
     - GDS, trunk report passes (r64c 318.1 ps, skew 40.7 ps, gates 23.3 ps apart; r66 346.1, 52.2, 7.0)
     - +8.1 / +16.1 (flow)
     - not read
     - +9.2 / +2.7 (flow)
     - 12,577 / 12,997
     - 0, with 1 and 7 slew pins left
     - not read
     - ``r65_shared_spine.rst``
   * - r67 to r71: repair stage with a slew margin, with detoured nets bounded, spine roots in the band
     - GDS; routes left 36 to 80 faults on r67, r68 and r70, r69 stopped; r71's trunk report passes (360.1 ps, 48.9 ps, gates 10.3 ps apart)
     - +2.5 to +44.1 (flow)
     - not read
     - -2.7 to +3.4 (flow)
     - 12,627 to 13,132
     - 0 to 148
     - not read
     - ``r67_repair_closure.rst``
   * - r72 and r76 release 1.0 rebuilt at 7dd27f5 and 1bdb11e with the lane column and spine changes in the flow
     - GDS, same final database and DEF as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - as r42
     - ``r72_release_rebuild.rst``
   * - r73 spine below every regional gate on release 1.0's floorplan (CLOCK_SPINES=1)
     - GDS, trunk report fails (skew 78.7 ps at SS, insertion 353.7 ps)
     - +0.7 (flow)
     - not read
     - +4.5 (flow)
     - 5,874
     - 0, 2 slew pins left
     - not read
     - ``r73_spines_release_floorplan.rst``
   * - r77 to r79 line address registers from bit 0 on release 1.0's tree; leaf clusters capped at 16 (r78, r79)
     - GDS, trunk reports fail (insertion 431.0, 404.3 and 402.1 ps at SS)
     - -58.1, -31.2, +0.5 (flow)
     - not read
     - +10.1, +5.7, +6.1 (flow)
     - 4,310 / 4,580 / 5,453
     - 0
     - not read
     - ``r77_renamed_registers_release_tree.rst``
   * - r80 to r85 spines below every gate (r80 = r73 again, r81 with the bit 0 netlist), macro clock pads on the routed wires (r82, r83 with BUFx2, taken back; r84, r85 with copies of the macro buffers)
     - GDS, trunk reports pass on r84 (356.4 ps, 44.8 ps) and r85 (337.3 ps, 41.0 ps); sign-off's slack and electrical pass on r85
     - +6.8 (sign-off, r85); +1.7 and -17.4 (flow, r84 and r85)
     - not read
     - +4.3 (sign-off, r85)
     - 5,874 / 4,782
     - 0
     - not read
     - ``r80_spine_macro_pads.rst``
   * - r86 W port registers grouped in the east strip
     - detailed route, 1,564 violations left, extraction refused
     - +3.7 (flow, before extraction)
     - not read
     - +0.4 (flow)
     - 16,379
     - 1,564
     - not read
     - ``r86_w_port_group.rst``
   * - r87 make signoff at 22d0eac (spines, macro pads, bit 0 netlist), empty build folder
     - SIGNOFF PASS, 28 checks, every project check passes
     - +6.8
     - 0
     - +4.3
     - 4,782
     - 0, clean
     - 17,153.8 (cells)
     - ``r87_signoff_spines.rst``
   * - r88 perturbing run of r87's flow, M7 straps shifted 5.4 um
     - GDS, trunk report passes (349.4 ps, 39.4 ps at SS; 243.8 ps, 46.0 ps at FF)
     - -25.3 (flow)
     - not read
     - +0.3 (flow)
     - 4,641
     - 0
     - not read
     - ``r88_spine_strap_shift.rst``
   * - r89 release run of release 1.1 at 11c1deb, on r87's build
     - SIGNOFF PASS, 29 checks, record 25 of 25
     - +6.8
     - 0
     - +4.3
     - as r87
     - 0, clean
     - as r87
     - ``r89_release_1_1.rst``
   * - r90 ECO of release 1.2 on r87's layout: whole cones of the eight changed registers copied from the patched netlist
     - ECO stage, own extraction only
     - -355 on ``match_index[0]`` (own extraction, SS)
     - not read
     - not read
     - n/a (incremental)
     - not read
     - as r87, 22 cells added, 22 removed
     - ``r90_functional_eco.rst``
   * - r91 ECO: old cones mended at one net, copied gates in their originals' places
     - ECO stage, sign-off's placement, frozen, electrical, slack and routing
     - +6.9
     - 0
     - not read
     - n/a (incremental)
     - 0
     - as r87, 27 cells added, 18 removed (frozen placement fails)
     - ``r90_functional_eco.rst``
   * - r92 ECO: old gates rewired where they stand
     - ECO stage, sign-off's placement, frozen, electrical, slack, routing, equiv, drc and lvs
     - +6.8
     - 0
     - +4.3
     - n/a (incremental)
     - 0, clean
     - as r87, 9 cells added, none removed or moved
     - ``r90_functional_eco.rst``
   * - r93 make signoff of release 1.2 at 0ad5e69 (release 1.1's layout, then the ECO), empty build folder
     - SIGNOFF PASS, 29 checks (frozen and goals among them), every project check passes
     - +6.8
     - 0
     - +4.3
     - as r87
     - 0, clean
     - 17,154.7 (cells)
     - ``r93_signoff_release_1_2.rst``
   * - r94 release run of release 1.2 at 251ed2a, on r93's build
     - SIGNOFF PASS, 30 checks, record 25 of 25
     - +6.8
     - 0
     - +4.3
     - as r87
     - 0, clean
     - as r93
     - ``r94_release_1_2.rst``

   * - r95 release 1.2's database timed at 869.6 ps
     - timing only (sign-off's SS extraction)
     - -75.6
     - -21,931
     - not read
     - as r87
     - as r93
     - as r93
     - ``r95_timing_plan_1150.rst``
   * - r96 first layout at 1.15 GHz, W port buffers (eb155d6)
     - detailed route, repair stage; sign-off's slack and ir
     - +1.3
     - 0
     - -2.3
     - 8,767 after the tree's repair (adjusted capacity)
     - 0
     - not read
     - ``r96_first_layout_1150.rst``
   * - r97 AR buffer and R buffer capture enable (5e63e54)
     - detailed route, repair stage; sign-off's slack and electrical
     - +4.1
     - 0
     - -0.2
     - not read
     - 0
     - not read
     - ``r97_ar_buffer.rst``
   * - r98 grid at 1.15 GHz (floorplan estimates, cd699dd)
     - floorplan, placement, global route
     - not judged
     - not judged
     - not judged
     - 4,215 to 4,577 after placement (old grid 4,105 to 4,795)
     - not routed
     - not read
     - ``r98_grid_1150.rst``
   * - r99 reinforced grid routed (d942490)
     - detailed route; sign-off's slack, electrical, ir, drc, routing
     - +16.9
     - 0
     - +1.7
     - not read
     - 0, DRC pass
     - not read
     - ``r99_grid_routed.rst``
   * - r100 make signoff at 7cc3bc0, then 4410ae7 (stopped)
     - tree step error, then sign-off at 1.15 GHz: netlist unreadable
     - met (not read in full)
     - 0
     - -2.4
     - not read
     - 0 (router); DRC not run
     - not read
     - ``r100_signoff_attempt.rst``
   * - r101 make signoff at be7a6d9
     - whole sign-off at 1.15 and 1.05 GHz, own checks
     - +8.8 (1.15 GHz), +91.2 (1.05 GHz)
     - 0
     - -2.26 (one end)
     - not read
     - 0, DRC and LVS clean; 2 slew pins over
     - 17,862.6 (cells)
     - ``r101_signoff_1150.rst``
   * - r102 layout at 7ee4091, spread spine buffers, 8 ps hold aim
     - routed; sign-off's power, ir, slack and electrical at 1.15 GHz
     - +19.8
     - 0
     - +5.96
     - not read
     - 0 slew pins over; DRC not run
     - not read
     - ``r102_trunk_spread_hold_aim.rst``
   * - r103 layout at 29d3d38, make signoff at cb06110
     - whole sign-off at 1.15 and 1.05 GHz (both PASS), own checks (trunk report fails)
     - +19.97 (1.15 GHz), +102.37 (1.05 GHz)
     - 0
     - +3.08
     - not read
     - 0, DRC and LVS clean
     - 17,873 (cells)
     - ``r103_signoff_both_levels.rst``
   * - r104 tree step at 7a5610c (stopped after the tree) and e514c9f
     - routed (e514c9f); trunk report only
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``r104_macro_clock_placement.rst``
   * - r105 subtree wires bounded at 40 um (branch tree40, a2ed49d)
     - routed; trunk report only
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``r105_tree_wire_40um.rst``
   * - r106 split of long tree nets in the repair stage (branch longnets)
     - repair stage, stopped in its first round
     - -25.7 (repair stage's own timing)
     - not read
     - -89.8 (repair stage's own timing)
     - not read
     - not read
     - not read
     - ``r106_long_tree_net_split.rst``
   * - r107 three port cases, before and after their RTL fixes
     - simulation and synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,179.7 (synthesis, cells and macros; 24,154.5 before)
     - ``r107_port_cases.rst``
   * - r108 layout and sign-off of the port cases' RTL (fe06501, 28ed3b3)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +10.61 (1.15 GHz), +93.01 (1.05 GHz)
     - 0
     - +3.94
     - 0 (repair stage closed in one round)
     - 0
     - 24,431.0 (floorplan check, 62.94%)
     - ``r108_port_cases_layout.rst``
   * - r109 read rate with close beats, before and after the R port's park register
     - simulation and synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,451.0 (synthesis, cells and macros, 62.99%; 24,431.0 before)
     - ``r109_read_shapes.rst``
   * - r110 layout and sign-off of the park register's RTL (84f54fe, make signoff from empty)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +5.15 (1.15 GHz), +87.55 (1.05 GHz)
     - 0
     - +4.27
     - 0 (repair stage: five rounds, one hold end under its 4 ps aim)
     - 0
     - 24,451.0 (floorplan check, 62.99%)
     - ``r110_park_register_layout.rst``
   * - r111 read rate with beats offered 45 to 72 cycles, register in every lane against one bus register
     - simulation and synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,907.2 cells (synthesis estimate; 24,199.7 before)
     - ``r111_read_bus.rst``
   * - r112 layout and sign-off of the read bus change (7ee1c49, make signoff from empty)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +37.95 (1.15 GHz), +120.35 (1.05 GHz)
     - 0
     - +2.77
     - 0 (repair stage closed in one round)
     - 0
     - 24,158.5 (floorplan check, 62.24%)
     - ``r112_read_bus_layout.rst``
   * - r113 R buffer credit at the copy write: wide and flood read shapes
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r113_credit_at_pop.rst``
   * - r114 layout and sign-off of the credit at the copy write (7f7f072, make signoff from empty)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +14.12 (1.15 GHz), +96.52 (1.05 GHz)
     - 0
     - +6.02
     - 0 (repair stage closed in two rounds)
     - 0
     - 24,104.0 (floorplan check, 62.10%)
     - ``r114_credit_layout.rst``
   * - r115 lock entry released as its beat leaves the R port: flood read shape
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r115_release_at_head.rst``
   * - r116 layout of the release at the R port head (0a17766, make signoff from empty, stopped)
     - sign-off at 1.15 GHz failed (slack)
     - -4.14 (1.15 GHz), 103 ends
     - -162.9
     - +5.21
     - 0 (repair stage gave up after five rounds, one setup miss)
     - 0
     - 17,485.4 placed cells (sign-off); the floorplan check did not run
     - ``r116_release_layout.rst``
   * - r117 layout and sign-off of the release at the R port head, swaps aimed 10 ps (8a76bd8, make signoff from empty)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +5.21 (1.15 GHz), +87.61 (1.05 GHz)
     - 0
     - +2.38
     - 0 (repair stage closed in one round)
     - 0
     - 24,122.2 (floorplan check, 62.14%)
     - ``r117_release_signoff.rst``
   * - r118 release runs of release 2.3 at 1.15 and 1.05 GHz (r117's build)
     - sign-off with --release, both configurations
     - +5.21 (1.15 GHz), +87.61 (1.05 GHz)
     - 0
     - +2.38
     - as r117
     - 0
     - as r117
     - ``r118_release_2_3.rst``
   * - r119 the lanes' read schedule: placements on the ring, owner rule, read shapes (644df36 to f7afa13)
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r119_read_schedule.rst``
   * - r120 layout and sign-off of the read schedule (37a94df, make signoff from empty, stopped)
     - sign-off at 1.15 GHz failed (static IR, VSS 2.136%)
     - +7.72 (1.15 GHz)
     - 0
     - +2.65
     - 0 (repair stage closed in one round)
     - 0
     - the floorplan check did not run
     - ``r120_schedule_layout.rst``
   * - r121 layout and sign-off of release 2.4, the read schedule with M5 straps every 2.7 um (430a685, make signoff from empty)
     - sign-off at 1.15 and 1.05 GHz, project checks
     - +10.49 (1.15 GHz), +92.89 (1.05 GHz)
     - 0
     - +3.04
     - 0 (repair stage closed in three rounds)
     - 0
     - 24,158.0 (floorplan check, 62.23%)
     - ``r121_schedule_signoff.rst``
   * - r122 release runs of release 2.4 at 1.15 and 1.05 GHz (r121's build)
     - sign-off with --release, both configurations
     - +10.49 (1.15 GHz), +92.89 (1.05 GHz)
     - 0
     - +3.04
     - as r121
     - 0
     - as r121
     - ``r122_release_2_4.rst``
