r43: sign-off's release run on run r42's build
==============================================

``signoff run signoff/occlusion_pme.toml --release`` in the project
checkout, on the build of run r42 (the layout of commit 70d1993), ``-j 8``,
with its own output folder. The run went on beside the first half of run
r44, which left the machine with 5 GB of free memory at the lowest::

    PASS  lock, size, placement, structure, design, grid, slack, corners,
          bench, lvs, equiv, rtl, macros, coverage, crossings, parasitics,
          electrical, gatesim, routing, drc, mutants, exceptions, clocks,
          constrained, sdc, goals, record (24 of 24 items passed)
    ERROR power, ir  power.macro_mw: fakeregfile_128x64 must be a macro of
                     the layout, with a power above zero
    SIGNOFF FAIL occlusion_pme (not signed off): 27 passed; failed: power, ir

As in run r38 on r36's build, the release run takes no pending row, and the
two checks that sign-off 1.6d cannot run with the limits' 0 mW regfile
figure fail it. Every other check passes. The record check compares the
run with ``runs/signoff.csv``, which holds 22 figures of run r42. It
reported 24 items, so its items are not those figures alone, and the
report does not list them.
