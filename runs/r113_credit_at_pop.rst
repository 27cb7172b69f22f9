r113: the R buffer credit at the copy write, against the wide and flood read shapes
===================================================================================

Run r111 left 2 of 80 runs at three lanes and 1 of 80 at four short of the
rate with beats offered 45 to 72 cycles after their AR handshakes. In each
traced failure a lane took a fifth beat within its credit loop of 9 cycles
(five beats of lane 1 in five cycles at three lanes, seed 33), and
``src_rready`` was low for four cycles in front of another lane's beat
that had come at 72 cycles, one more than the lock table's three cycles of
slack.

Change (commit 7f7f072). The lane's ``r_credit`` was a register loaded with
the copy write's pop. It is now the pop itself, so the R port counts the
entry free 8 cycles after its beat's R handshake (9 in lanes 2 and 3 at
four lanes). The lane's next beat still reaches the R buffer two cycles
after the count, and the RTL now asserts that ``r_credit`` is low while
the lane reports itself idle (commit ca5a6df; a copy of the RTL that raised
``r_credit`` with the R buffer empty fails it). The path starts at the
lane's write-out registers and the write chain's registered ready and
crosses the die to the counters; run r114 times it.

A new bench case, ``read_rate_flood`` (written from the specification by a
separate verification pass), answers the last lane's reads in 72, 67, 62,
57, 52 and 47 cycles in turn, so that six of its beats are ready in one
cycle every 30 cycles, with the other lanes at 70 to 72 cycles.

==========================================  ===============  ===============
Runs short of the rate                      7ee1c49          7f7f072
                                            (credit one      (credit at
                                            register later)  the pop)
==========================================  ===============  ===============
``make bench-read-wide-seeds``, 3 lanes     2 of 80 (r111)   0 of 80
``make bench-read-wide-seeds``, 4 lanes     1 of 80 (r111)   0 of 80
``make bench-read-flood``, 2 lanes          7 of 8           7 of 8
``make bench-read-flood``, 3 lanes          8 of 8           2 of 8
``make bench-read-flood``, 4 lanes          0 of 8           0 of 8
==========================================  ===============  ===============

Both targets run seeds 1 to 40 (wide) or 1 to 4 (flood) at 952 and
869.6 ps. ``make bench-read-shapes``, ``bench-read-rate``, ``bench-storm``,
``bench-random-start``, ``xreset``, ``release-race-scheduler``,
``write-chain`` and ``axi-write`` passed on 7f7f072. A copy of the bench
whose random case takes its latency range by plusarg (not committed) gave
no short run in 320 at three lanes and 320 at four over ranges from 0-71 to
60-71 cycles, where 7ee1c49 had 0 and 4 of 320, and ``read_rate_wide``
passed seeds 41 to 200 at three lanes at 952 ps.

The flood still fails. A trace at two lanes, seed 1, 952 ps (a copy of the
bench, not committed): lane 1 took six beats between cycles 934 and 943,
its sixth waited with ``src_rready`` low in cycles 940 to 942, lane 0's
beat of the AR handshake at cycle 869 was offered at 944 and taken at 945,
76 cycles after its AR, and lane 0's next AR came at 950, six cycles after
its last. This is the exception that the interface specification states.
The full rate for every timing within 72 cycles therefore stays open,
listed in ``tb/pending`` under ``bench-read-flood``. More beat storage
would be needed for it (four R buffer entries a lane failed none of 80
wide runs at three lanes in run r111's copy of the bench, but the floorplan
has no room for 520 more registers a lane).
