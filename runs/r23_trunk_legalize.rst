r23: the trunk legalized after sizing (clean clone of 3dbcc8f, stopped)
=======================================================================

The trunk script gained a legalization after the arm buffers are sized
(780af1e), after run r21 stopped on an overlap. On the grid of r19, where
nothing overlapped, that pass still moved cells at the branch point. The
placed design was the same as r19's, the tree step's database was not, and
detailed routing ended with 467 violations (152 shorts and 60 end-of-line
keep-outs on M6, 47 spacing and 39 end-of-line on M4, 84 cut spacing on V4
to V6), against none in r19. The repair stage then left one pin over the
slew limit after three rounds.

The gap beside lane 0's tag RAM is routable, but only just: a few trunk
cells moved by a micron or two decide between a clean route and hundreds of
faults. A first fix legalized only when check_placement failed (8d97b3b),
but at that point the placement always holds overlaps that the tree step
legalizes later, so it gave the same tree step as r23 (a clean clone, r24,
stopped once its tree step's database was read). The legalization now runs
only when two trunk cells overlap each other (84fa883), the case of r21 that
the fixed trunk cannot lose later. The whole sign-off run on r23 was
stopped when its route was read.
