r111: read rate with beats spread over 45 to 72 cycles, before and after the read bus change
=============================================================================================

Release 2.1 kept one read every five cycles for the three read shapes of
run r109, but the interface specification named an exception: a fifth beat
of one lane within its credit loop, or fourth beats of two lanes at once,
make ``src_rready`` low, and a beat of another lane waiting behind them can
take its lock entry past the 80 cycles that 16 entries cover. A new bench
case, ``read_rate_wide``, offers every beat a random 45 to 72 cycles after
its AR handshake, oldest first, with no host writes and every port ready,
and judges it as ``read_rate_random`` is judged: every window of 1,000
cycles at ``src_ar`` full and no lost issue cycle. ``make
bench-read-wide-seeds`` runs it at three and four lanes, seeds 1 to 40, at
0.952 and 0.8696 ns, and ``make bench-read-wide`` at two to four lanes,
seeds 1 to 4. Both ran on release 2.1's RTL (commit 8a53dfb with the case
added) and on the changed RTL (commit 7ee1c49).

Cause. A trace of release 2.1's RTL (lane 1 losing its issue at cycle 1,403
of a four-lane run) showed lanes 2 and 3 out of credit at once: lane 2 had
taken six beats in 15 cycles, lane 3 four, and the head and park registers
held one beat of each for six cycles. Their credit loops were 12 and 13
cycles, measured from the beat's R handshake to the count at the R port:
one bus register per lane put a beat into lane 3 four cycles after it left
the port, and the credit took a register in the lane and another at the
west end.

Fix. The read bus keeps a register only in lane 0's band (and lane 2's at
four lanes), and the lanes east of it take their beats from it directly,
so at three lanes a beat reaches every lane one cycle after it leaves the
port. The credit pulses are wires from each lane's register to the
counters. The loop is so 9 cycles from the handshake in every lane at
three lanes (10 in lanes 2 and 3 at four). Since the beat now arrives as
early as the lock release notice did, every lane frees its entry at the
beat and the notice path is gone. Synthesis gives 23,907.2 um2 of cells
against 24,199.7 um2, 82,232 cells, 25,749 registers (1,060 fewer).

=========================  ================  ================
``read_rate_wide``         8a53dfb           7ee1c49
(runs with a short         (register in      (one register)
window or a lost issue)    every lane)
=========================  ================  ================
2 lanes, seeds 1 to 40     1 of 80           0 of 80
3 lanes, seeds 1 to 40     5 of 80           2 of 80
4 lanes, seeds 1 to 40     22 of 80          1 of 80
2 to 4 lanes, seeds 1-4    0 of 24           0 of 24
=========================  ================  ================

Each count covers both periods. The failing runs of 7ee1c49 are three
lanes seed 20 at 0.952 ns (lanes 0 and 2 at 199 in a window, their gaps
falling behind each other's handshakes), three lanes seed 33 at 0.8696 ns
(lane 0 lost one issue cycle: five beats of lane 1 came in five cycles,
and ``src_rready`` was low for four cycles) and four lanes seed 28 at
0.952 ns (lane 2 lost one). Before the final form, a version with a
register in lanes 0 and 2 also at three lanes (commit 829b5e2) failed
three lanes seed 3 at 0.8696 ns in ``make bench-read-wide``.

A copy of the bench whose random case takes its latency range by plusarg
(not committed) compared the same forms over latencies of 0-71, 20-71,
30-71, 40-71, 45-71, 50-71, 55-71 and 60-71 cycles, 40 seeds each at
0.952 ns: at four lanes 72 of 320 runs failed with a register in every
lane and 4 of 320 with registers in lanes 0 and 2; at three lanes 9 and 2
of 320. The same copy with four R buffer entries a lane, which the
floorplan's utilization window has no room for, failed none of 80 at three
lanes with the wide case.

What is left. The full rate for every timing within 72 cycles is still
not met: a fifth beat of one lane within 9 cycles stops the port. This is
the third change aimed at it (the lock release notice of run r107, the
park register of run r109 and this one), and it stays open in
``tb/pending`` under ``bench-read-wide-seeds`` with the figures above.
Removing it needs more beat storage (a second park entry or a fourth R
buffer entry, 520 registers each a lane for the latter).

Not run: the storm at four lanes. The layout and sign-off of 7ee1c49 are
run r112.
