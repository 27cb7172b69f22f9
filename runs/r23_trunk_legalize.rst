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
faults. The legalization now runs only when check_placement finds an
overlap (8d97b3b), which keeps r19's tree step on this grid. The whole
sign-off run on this build was stopped when the route was read.
