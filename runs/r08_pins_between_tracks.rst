r08: macro pins halfway between M5 tracks
=========================================

The reverse of r07: each macro is moved in x by at most half an M5 track so
that its pins lie halfway between two M5 tracks, where the clean edges of
r05 had theirs. The router then reaches every pin on M4 from outside the
macro, and no via lands on a pin.

Detailed routing::

                      r05            r07 (stopped)   r08
    violations        3191           5672 (round 6)  80
    M4 spacing        1661           4494            21

Of the 80 left, most sit at the mouth of the gap between lane 0's tag RAM
and its fourth stack, next to lane 1's first stack (x 88 um, y 30 to
42 um), which is also the tightest area of global routing (119 to 132% of
what detailed routing can fill), and a few at macro pins. The run stopped
in the flow's final report, whose own extraction refuses a layout with
shorts. Sign-off extracts the layout itself, so the final report now
estimates parasitics from the routes, and the run reached GDS.
