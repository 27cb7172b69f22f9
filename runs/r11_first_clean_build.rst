r11: CI build of aa2cb56 and the whole sign-off run on it
=========================================================

CI built the layout from a clean checkout with the flow's own constraints
(scan_en left free for repair), a setup margin of 30 ps and clock leaf
clusters within 20 um, and the whole sign-off run was made on that build
(``signoff run --record``; its figures are in ``runs/signoff.csv``)::

    SIGNOFF FAIL occlusion_pme (not signed off): 22 passed; failed: ir, lvs,
    electrical; open: mutants, routing
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim, equiv, rtl, crossings, structure, coverage, power, drc
    FAIL  ir           drop/VDD: 2.4761 %, drop/VSS: 2.3591 % (at most 2)
    FAIL  lvs          9 shorts
    FAIL  electrical   slew/func/SS: 105 pins over; worst hold25012/A 0.5738 ns;
                       port_buffers: cpl_ready
    OPEN  routing      66 markers, 25 shorts
    OPEN  mutants      25 of 30 caught
    figures: power_mw=336.28 setup_slack_ns=0.014738 hold_slack_ns=0.00804

Timing closed in every mode at both corners. The floorplan and scan check
passed with 16 chains of 1,606 or 1,607 flops and one of 122, placed WNS
was 0 (worst +45.3 ps at SS with ideal clocks), and the routed layout
reached detailed routing with 89 router violations.

The trunk report of this build failed at the slow corner, though sign-off's
own clock checks passed::

    CLOCK clk_core  insertion 359.7 ps (limit 380.0), skew 69.8 ps (limit 60.0)
    CLOCK always_on  ... 340.5  348.9  359.7

The ungated subtree had been padded with six buffers to the gated ones'
midpoint, but legalizing spread the chain and it came out 23 ps late. The
post-tree step now takes a pad out again while the latest subtree is more
than 3 ps behind the next (run r12). Slew on hold and repair buffers in the
congested channels, the port buffer of cpl_ready and the IR drop are listed
in ``signoff/pending``.
