r52: release run passes
=======================

``signoff run signoff/occlusion_pme.toml -j 8 -D build=build --release``
at commit 30e889e, on the build of run r51, with its own output folder. The
commit differs from r51's only in ``runs/signoff.csv``, which r51 wrote.
The run took 32.7 minutes, the largest process using 14.4 GB, with nothing
else of the flow running beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 568 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  clocks       16 of 16 items passed, 1946 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run takes no pending row, and the pending list is empty. It
compares the run with the figures of ``runs/signoff.csv`` (23 figures of
run r51), and its record check reported 25 items, all passing.

Against run r43, the last release run (on run r42's build, with the limits'
earlier 0 mW regfile figure):

===============  ==========================  ==========================
Check            r43                         r52
===============  ==========================  ==========================
power            error, figure refused       246.6 mW, pass
ir               error, figure refused       1.50% VDD, 1.89% VSS, pass
Verdict          SIGNOFF FAIL, 27 passed     SIGNOFF PASS, 29 passed
===============  ==========================  ==========================

The slack, clock and IR figures equal run r51's, since the layout and the
configuration are the same: setup +22.4 ps (func, SS, ``dst_wready`` into
the W skid data registers), +141.2 ps (scan shift, SS), hold +5.4 ps (FF).
Per macro, sign-off's power report gives 5.300 mW for each regfile view,
2.714 mW for each tag RAM and 2.779 mW for the descriptor RAM, to which the
limits add 0.01, 3 and 5 mW.
