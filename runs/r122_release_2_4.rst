r122: release runs of release 2.4
=================================

``signoff run signoff/occlusion_pme_1150mhz.toml -j 8 -D build=build
--release --out build/signoff_release_1150`` and then the same for
``signoff/occlusion_pme.toml`` into ``build/signoff_release_1050``, on
the build of run r121, each with its own output folder. The first started
at commit f3b9c68, and the checkout moved to 09f2ce3 (documents and run
records only) while it ran; the second ran at 09f2ce3. Both differ from
run r121's commit (430a685) in documents, run records, pictures and
``runs/signoff.csv``, which run r121 wrote, none of which the layout or
sign-off's other checks read. The release bars allow no pending row, and
the pending list is empty. The record check compared each run with the
figures of ``runs/signoff.csv`` that run r121 wrote.

At 1.15 GHz the run took 38.2 minutes::

    PASS  exceptions   3 of 3 items passed, 2275 s
    PASS  constrained  19 of 19 items passed, 2276 s
    PASS  clocks       16 of 16 items passed, 2276 s
    PASS  sdc          21 of 21 items passed, 2277 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme_1150mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 1.05 GHz the run took 36.1 minutes::

    PASS  exceptions   3 of 3 items passed, 2149 s
    PASS  clocks       16 of 16 items passed, 2149 s
    PASS  constrained  19 of 19 items passed, 2150 s
    PASS  sdc          21 of 21 items passed, 2151 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in run r121, and the record check compared
each run's figures with run r121's and passed.
