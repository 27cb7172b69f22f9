r118: release runs of release 2.3
==================================

``signoff run signoff/occlusion_pme_1150mhz.toml -j 8 -D build=build
--release --out build/signoff_release_1150`` and then the same for
``signoff/occlusion_pme.toml`` into ``build/signoff_release_1050``, on
the build of run r117, each with its own output folder, the first at
commit 39bd354 and the second at 8571ca5. Both differ from run r117's
commit (8a76bd8) in documents, run records and ``runs/signoff.csv``,
which run r117 wrote, none of which the layout or sign-off's other checks
read. The release bars allow no pending row, and
the pending list is empty. The record check compared each run with the
figures of ``runs/signoff.csv`` that run r117 wrote.

At 1.15 GHz the run took 37.8 minutes::

    PASS  exceptions   3 of 3 items passed, 2251 s
    PASS  clocks       16 of 16 items passed, 2251 s
    PASS  constrained  19 of 19 items passed, 2251 s
    PASS  sdc          21 of 21 items passed, 2253 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme_1150mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 1.05 GHz the run took 34.9 minutes::

    PASS  exceptions   3 of 3 items passed, 2076 s
    PASS  clocks       16 of 16 items passed, 2076 s
    PASS  constrained  19 of 19 items passed, 2076 s
    PASS  sdc          21 of 21 items passed, 2078 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in run r117. The first run overlapped with CI
from a clean clone for its first 20 minutes, which changed none of its
figures: the record check compared them with run r117's and passed.
