r119: the lanes' read schedule
==============================

Design review row N1 left one way in which release 2.3 could lose read
rate with every beat inside 72 cycles. A walker spaced its reads five
cycles from its last grant, so two lanes that started in the same phase
stayed in it for good, and the second one's read waited a cycle at the AR
arbiter every time. Its lock entry then covered 75 cycles, not 76, and any
hold (host writes, a lock wait) moved a lane's phase for good. The bench
never showed it, because the scheduler happened to start the lanes of
every read shape two cycles apart: in the flood shape at four lanes,
release 2.3's AR handshakes fell on phases 0, 2, 4 and 1 in every run.

Change (commits 644df36 and e7b002f). The scheduler keeps a one-hot ring
of five registers and sends lane n bit 2n modulo five, which the lane
registers on arrival. A tick leaves one grant due until the next tick,
the walker asks while a grant is due and grants stay at least three
cycles apart, so a late read no longer moves the lane's later reads, and
reads on time never meet at ``src_ar``. The AR arbiter stays round robin.
Its holding registers' ready now also rises when the held request leaves
in the next cycle, so a lane's read right behind its own late one is not
held a cycle more.

Three placements of the lanes on the ring were tried first, with copies of
the RTL that count dropped grants and lock waits and a copy of the bench
with extra plusargs (neither committed). Flood: the last lane's reads
answered 72, 67, 62 ... cycles in turn so that 6 to 14 beats come due at
once, the others at 70 to 72 or at exactly 72 cycles, two to four lanes,
seeds 1 to 6, both clocks. Wide: seeds 1 to 20. Flood on lane 0 or 1:
three and four lanes, the others at exactly 72, seeds 1 to 8.

=======================================  ============  ============  ============
Runs with a 1,000-cycle window under     flood (360)   wide (120)    flood on 0/1
200 reads / runs with a lock wait                                    (320)
=======================================  ============  ============  ============
release 2.3 (211764b)                    0 / n/a       0 / n/a       0 / n/a
ring, lanes on phases 0, 1, 2, 3         24 / 150      0 / 38        0 / 160
ring, every lane on one phase            1 / 120       0 / 1         0 / 64
ring, phases 0, 2, 4, 1 (644df36)        0 / 0         0 / 0         0 / 16
as 644df36, owner first (d60f19d)        0 / 0         0 / 0         0 / 32
as 644df36, early ready (e7b002f)        0 / 0         0 / 0         0 / 16
=======================================  ============  ============  ============

Neighbouring phases put one lane's 72-cycle beats right behind another
lane's burst, where a stall of the R port cost lock waits. Two phases
apart matches what release 2.3 got by chance in the bench. The lock waits
left at 0, 2, 4, 1 are four cycles long, in the first round trip of a lane
at three lanes: its first read goes out at once, out of its place, and
counts as up to four cycles late.

The phase owner rule (d60f19d) served each phase's on-time read ahead of
late reads, so that a late read could never delay another lane. At four
lanes only phase 3 is free, and a late read then waited for it or for its
own lane's next place. Its lane's next read queued behind it, and in the
held shape two to four cycles of host writes to lane 1 left its reads up
to 11 cycles after their places (4 with round robin). With the owner rule
the holding register's one-cycle refill gap also locked lane 2 into
phase 3 for good in the idle shape at four lanes: each read arrived as the
late one before it left, missed its place and waited for the free phase.
Commit e7b002f took the owner rule back and closed the gap.

Host storm (host writes to lane 1's lines in every cycle, 9,000 cycles,
seeds 1 to 12, both clocks), fewest lines copied by a lane in 2,000
cycles:

==============================  ==========  ==========  ==========
RTL                             2 lanes     3 lanes     4 lanes
==============================  ==========  ==========  ==========
release 2.3 (211764b)           160         162         n/a
ring, round robin (644df36)     180         180         181
ring, owner first (d60f19d)     180         181         184
ring, early ready (e7b002f)     180         178         181
==============================  ==========  ==========  ==========

A walker held by host writes now catches up when they stop, where it
used to lose the cycles for good.

Tests. The bench's read shapes now judge the schedule: each lane's phase
is learned from its handshakes and must be 2n cycles after lane 0's, a
handshake out of phase is a late read, a place of the steady span with no
read is a missed place (none allowed), and every 1,000-cycle window must
hold exactly 200 reads, less missed places and late reads that leave after
its end, plus late reads of earlier places that land in it. Each rule was
seen to fail on a fault of the bench's own record (``read_extra``,
``read_dropped``, ``read_phase``, ``read_moved``). Five new shapes, all in
CI:

================================  ==========================================  ===============  ===================
Shape (make target)               Input                                       2.4 (f7afa13)    release 2.3
================================  ==========================================  ===============  ===================
``read_rate_phase``               two lanes started on one phase, beats at   16 of 16 pass    16 of 16 fail: the
(``bench-read-phase``)            72, a burst on a third lane                                  lanes share a phase
``read_rate_held``                30 stretches of 1 to 8 host writes to      24 of 24 pass    24 of 24 fail: reads
(``bench-read-held``)             lane 1's lines, beats at 72                                  out of place after
                                                                                               the writes, places
                                                                                               missed under short
                                                                                               holds
``read_rate_idle``                one lane idle, then started while the      24 of 24 pass    not run
(``bench-read-idle``)             others copy with beats at 72
``read_rate_flood_all``           floods of 6 to 10 beats on every lane in   24 of 24 pass    not run
(``bench-read-flood-all``)        turn, every other beat at exactly 72
================================  ==========================================  ===============  ===================

In the held shape at four lanes the other lanes had 23 late reads, at
most 2 cycles after their places and each within a cycle of one of lane
1's. In flood_all the port stalled for at most 3 cycles in a row and the
largest excess of an R handshake over its read's cover was 0 cycles (−1 at
two and three lanes); in every other read shape the longest stall was 5
cycles (wide, seeds 1 to 40, four lanes) and the largest excess 0. The
idle shape needed its busy lanes kept supplied: at four lanes the idle
lane took the next two pages, and the busy lanes ran out of lines for a
few cycles, which the bench now fails as an input gap.

CI's RTL branch passed on e7b002f with the held and idle shapes (``make
-k ci-rtl``, 12 min 50 s at four threads): sign-off's lock, design,
bench, mutants and coverage and every other target. Sign-off's own bench
build rejected one expression of the idle shape (commit 37a94df fixed it).

Not shown: a case that makes a beat wait more than ten cycles past its
72, or a lock wait of seven cycles. No input of the bench stalled the R
port that long, and no proof bounds the stalls.

Synthesis of e7b002f at three lanes: see run r120.
