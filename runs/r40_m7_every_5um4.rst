r40: M7 straps every 5.4 um (rejected at global route)
=====================================================

The first change of the study in run r39, taken into the flow: the core
grid's M7 straps every 5.4 um instead of 10.8, together with the macro clock
buffers under the nearest M5 strap pair. Scratch build at 8 layout threads
from r36's synthesized netlist, stopped after global routing.

The grid feeds the global placer's congestion estimate, so the placement
changed (HPWL 906,678 um against 906,514) and with it the clock tree. The
lane 0 subtree came out 48 ps later than in r36, and every other subtree was
padded up to it::

    post_cts: lane0     registers' midpoint  344.6 ps     (r36: 296.7 ps)
    post_cts: always_on  8 buffers at the root, midpoint  351.1 ps
    post_cts: lane1      2 buffers at the root, midpoint  338.1 ps

That is about 25 ps more insertion than r36 before routing, where r36 had
11.9 ps left to the plan's 380 ps after it. Global routing was also
tighter, and the setup repair after it was taken back twice
(WNS -40.3 ps)::

    r36  Tightest area (118.6, 5.7):  111% ... 3.2% of the die is above 100%.
    r40  Tightest area (118.6, 88.9): 114% ... 4.6% of the die is above 100%.

    Layer  Usage r36  Usage r40  Congestion r36  Congestion r40
    M6     70.1%      70.5%      3,666           4,398
    M7     41.7%      41.0%      6               18

M6, already the busiest layer, lost more, which the twice as many M6 to M7
via stacks may explain (not checked further). The run was stopped there. The lane 0 subtree's
swing with a small change of placement is the same fragility that the
insertion margin shows, and is listed in the README.

Run r41 keeps r36's grid and takes the buffer placement alone.
