r38: sign-off's release run on run r36's build
==============================================

``signoff run signoff/occlusion_pme.toml --release`` in the project
checkout, on the build of run r36 (the layout of commit cf48fad), ``-j 8``,
about 2,220 s::

    PASS  lock, placement, size, structure, grid, design, equiv, bench,
          crossings, coverage, macros, lvs, parasitics, electrical, slack,
          corners, rtl, routing, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc, goals, record (24 of 24 figures within 2% of
          runs/signoff.csv)
    ERROR power, ir  power.macro_mw: fakeregfile_128x64 must be a macro of
                     the layout, with a power above zero
    SIGNOFF FAIL occlusion_pme (not signed off): 27 passed; failed: power, ir

A release run takes no pending row, so the two checks that sign-off 1.6d
cannot run with the specification's 0 mW regfile figure fail it. Every
other check, the record of r36's figures included, passes. Release 1.0
therefore stands with this bar unmet.
