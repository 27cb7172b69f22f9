r106: a split of long tree nets in the repair stage, stopped
============================================================

A trial on branch ``longnets`` (commits 54f67a4 and bdcb7dc, not merged),
on run r103's netlist and flow, built from an empty build folder. Before
its repair rounds the repair stage looked for tree nets whose routed wire
delays a load by more than 30 ps after the driver, moved the loads delayed
by more than 15 ps behind a new BUFx16f at the far load nearest to their
centre, routed and extracted again. It found one net, the one of run
r103::

    eco: clknet_1_0_0_clk_core_lane11_root delays its loads by up to 94.3 ps, 11 of 15 far ones moved behind clknet_1_0_0_clk_core_lane11_root_far_buffer
    eco: after 1 long tree nets split, extracted
    worst slack max -25.7
    worst slack min -89.8
    eco: clock pad after ..., leaves 292.9 to 483.8 ps, skew 190.9 ps

The latest leaf came 38 ps later than before the split (445.9 ps), and the
first repair round then took 1,631 hold buffers, so the run was stopped.
The far loads spread over the whole column, so the buffer in their middle
drives the same span again, one stage later: a split helps only where the
far loads lie together. The first try had also stopped at once, since the
tree's cells are held from changes (ODB-0370); the second released each
load for its move. Sign-off and the trunk report were not run.
