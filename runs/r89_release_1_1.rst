r89: release run of release 1.1
===============================

``signoff run signoff/occlusion_pme.toml -j 8 -D build=build --release``
at commit 11c1deb, on the build of run r87, with its own output folder.
The commit differs from r87's (22d0eac) only in ``runs/signoff.csv``,
which r87 wrote. The run took 44.5 minutes with nothing else of the flow
running beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 1071 s
    PASS  ir           2 of 2 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1482 s
    PASS  clocks       16 of 16 items passed, 2645 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS occlusion_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run takes no pending row, and the pending list is empty. Its
record check compared the run with the figures of ``runs/signoff.csv``
from run r87 and passed on all 25 items. Power (251.2 mW) and static IR
(1.59% on VDD, 1.90% on VSS) read as on run r87.

=================  =========================  =========================
Check              r52 (release 1.0)          r89 (release 1.1)
=================  =========================  =========================
Verdict            SIGNOFF PASS, 29 passed    SIGNOFF PASS, 29 passed
Setup, SS          +22.4 ps                   +6.8 ps
Hold, FF           +5.4 ps                    +4.3 ps
IR VDD / VSS       1.50 / 1.89%               1.59 / 1.90%
Power              246.6 mW                   251.2 mW
=================  =========================  =========================
