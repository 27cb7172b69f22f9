r37: the sign-off command again on run r36's build, with the power row
======================================================================

Run r36 ended ``SIGNOFF FAIL`` only because the power check, stopped by the
same refusal of the specification's 0 mW regfile figure as ir, had no row in
``signoff/pending``. With that ``tool:`` row added, the whole command ran
again on r36's build (same layout, GDS and netlists, ``--record``, ``-j 6``,
about 2,300 s, beside CI)::

    PASS  lock, placement, size, structure, grid, design, equiv, bench,
          crossings, coverage, macros, lvs, parasitics, electrical, slack,
          corners, rtl, routing, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc, goals
    OPEN  power, ir  error run: power.macro_mw: fakeregfile_128x64 must be
                     a macro of the layout, with a power above zero
    SIGNOFF OPEN occlusion_pme (not signed off): 26 passed; open: power, ir

Every figure equals r36's, and ``runs/signoff.csv`` is unchanged.

Sign-off's ir check on the same layout, run once on a scratch copy of the
configuration with 0.001 mW in place of the regfile's 0 mW::

    drop/VDD 1.4973 % (at most 2), 10.5 mV at g_lane[2].u_lane.u_bank.u_bytes.u_macro (271.9, 47.472)
    drop/VSS 1.893 % (at most 2), 13.3 mV at g_lane[0].u_lane.u_merge_back.u_tag_ram.u_macro (79.808, 18.816)

The project's stand-in, ``make ir-final`` with sign-off's instance powers,
reads 1.78% and 2.24% on r36, the VSS worst at a lane 0 macro clock buffer
(39.42, 45.36). Run once more without the platform's layer resistances and
with 0.01 ohm a square on M8 and M9, as sign-off takes them, it read 1.86%
and 2.25%, so the layer resistances do not explain the difference. Its cause
is not found, and static IR stays open.

The hand-off views of r36 passed their checks after the abstract check's
tolerance was corrected (9 listed misses), and CI passed in 889 s from a
clean clone of 352498d while this run went on.
