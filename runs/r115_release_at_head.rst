r115: the lock entry released as its beat leaves the R port, against the flood read shape
=========================================================================================

Run r113 left the flood read shape short of the rate. Its trace showed the
cause: with six beats of one lane ready in one cycle, ``src_rready`` was
low for three cycles, and another lane's beat offered at 72 cycles was
taken 76 cycles after its AR handshake. The lock entry came free when the
beat reached the lane, two cycles after the R handshake, so the lock table
covered 75 cycles, and that read's lane issued its next read one cycle
late, for good.

Change (commit b808822). The R port now keeps one register per lane that
is high in exactly the cycle in which that lane's beat leaves the head. It
is set from the same next state as the head (the head's valid and lane and
the lane's next credit count), so no new input reaches it. The register and
the head's lock entry go to the lane's lock table, which frees and looks up
the entry in that cycle. A read that waits for an entry takes it at once,
and the slot and line follow the beat in one register (two in lanes 2 and
3 at four lanes). The lock table now covers 76 cycles from AR handshake to
R handshake in every lane. A beat on its way keeps the lane busy, so its
gate stays on. Two assertions check the timing. ``release_exact`` holds the
register to the head's leave, and ``beat_as_released`` holds every beat to
arrive one or two cycles after its release with the same entry. A copy of
the RTL with a bus delay one too long fails ``beat_as_released``, and one
whose release ignores the lane's credit fails both (copies in a scratch
folder, not committed).

Both sets of runs below use the committed targets (seeds 1 to 4 in the
target, 1 to 40 by ``READ_SHAPE_SEEDS``), at 952 and 869.6 ps, on
4759dd9 (release 2.2) and on b808822.

==========================================  ===============  ===============
Runs short of the rate                      4759dd9          b808822
==========================================  ===============  ===============
``make bench-read-flood``, 2 lanes          7 of 8           0 of 8
``make bench-read-flood``, 3 lanes          3 of 8           0 of 8
``make bench-read-flood``, 4 lanes          0 of 8           0 of 8
flood, seeds 1 to 40, 2 lanes               69 of 80         0 of 80
flood, seeds 1 to 40, 3 lanes               39 of 80         0 of 80
flood, seeds 1 to 40, 4 lanes               0 of 80          0 of 80
==========================================  ===============  ===============

Every other target of CI's RTL branch passed on b808822 (``make -k
ci-rtl``, 9 min 47 s at four threads): sign-off's lock, design, bench,
mutants and coverage, the read shapes, ``bench-read-wide-seeds``,
``bench-storm``, ``bench-read-rate``, ``xreset``, ``bench-random-start``,
the release race with the scheduler, ``write-chain``, ``axi-write``, the
mutant proofs and every failing case. In ``make bench-storm`` (two and
three lanes, seeds 1 to 32) ``src_rready`` was low for at most 11 cycles
in a row with a beat on offer, and every lane copied at least 160 lines in
any 2,000 cycles (173 on run r109's RTL). The lane-level harnesses (release
race, scheduler release race and the queue-once proof) now drive the
release and deliver the beat a cycle later, as the R port does. The
queue-once proof itself still stays undecided and out of CI, as before.

A copy of the bench with extra plusargs and a copy of the RTL that prints
the longest stretch of ``src_rready`` low with a beat on offer (neither
committed) gave:

==============================================================  ====  ==========
Case (both clocks unless noted)                                 Runs  Longest
==============================================================  ====  ==========
wide, seeds 1 to 40, 2 and 3 lanes                              160   4
wide, seeds 1 to 40, 4 lanes                                    80    5 (3 runs)
flood, seeds 1 to 6, 2 to 4 lanes                               36    3
flood of 7, 8, 10 and 14 beats, 2 to 4 lanes, 952 ps            36    4
flood of 5 to 8 beats, 1 to 5 cycles apart, others at 71 or
72 cycles, 2 to 4 lanes, 869.6 ps                               288   4
wide with 30, 50 or 70% of beats at exactly 72 cycles, seeds
1 to 12, 2 to 4 lanes                                           216   5 (1 run,
                                                                      4 lanes)
==============================================================  ====  ==========

No run of the copy lost an issue cycle. Floods of more than eight beats
fail only the shape's own check that all of them came within 12 cycles,
because the port takes them no faster. The four cycles that the lock table
now covers hold at two and three lanes in every run. At four lanes a beat
offered at 72 cycles at the end of a five-cycle stretch would cost its lane
one issue cycle. No run produced that, and no proof bounds the stretch.

Synthesis of b808822 (three lanes, run r116) gave 81,403 cells, 25,775 of
them registers, 29 more than 7f7f072. The new paths start at the R port's
release registers and end at every lane's lock table and AR register, and
run r116 times them.
