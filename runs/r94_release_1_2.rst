r94: release run of release 1.2
===============================

``signoff run signoff/occlusion_pme_eco.toml -j 8 -D build=build --release``
at commit 251ed2a, on the build of run r93, with its own output folder. The
commit differs from r93's (0ad5e69) in documents, run records,
``runs/signoff.csv`` (which r93 wrote), the CI targets of the Makefile, the
IR estimate's bump sources and the models' Makefile, none of which the
layout or sign-off reads. The run took 41.4 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 388 s
    PASS  gatesim      24 of 24 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  clocks       16 of 16 items passed, 2467 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run takes no pending row, and the pending list is empty. Its
record check compared the run with the figures of ``runs/signoff.csv``
under ``occlusion_pme_eco`` from run r93 and passed on all 25 items.

=================  =========================  =========================
Check              r89 (release 1.1)          r94 (release 1.2)
=================  =========================  =========================
Verdict            SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
                                              (frozen among them)
Setup, SS          +6.8 ps                    +6.8 ps (+6.782)
Hold, FF           +4.3 ps                    +4.3 ps
IR VDD / VSS       1.59 / 1.90%               1.59 / 1.90%
Power              251.2 mW                   251.2 mW
=================  =========================  =========================
