r48: fences released after global placement (failed at global route)
====================================================================

The flow of r47 with the lane groups destroyed ahead of the first repair, so
that repair, legalizing and the tree may use every row. Global placement is
r47's (HPWL 1,187,297 um). 8 layout threads.

The lane subtrees came out short and even. As the tree step builds them
(gate output to register, slow corner), lane 0 took 130.4 to 132.2 ps,
lane 1 132.1 to 133.2 ps and lane 2 121.5 to 123.1 ps, against 191.9 to
211.1 ps in r42. The gates stand about 94 um of arm from the branch point,
and the trunk padded the others to them::

    clock_trunk: round 3, gate inputs within 9.9 ps
    post_cts: shared    registers' midpoint  362.1 ps
    post_cts: lane0     registers' midpoint  246.9 ps
    post_cts: lane0      6 buffers at the root, midpoint  368.9 ps

The shared subtree now sets the insertion: every lane was padded by about
110 ps to reach it. The clock report on the tree step's database, with
wires estimated from the placement, read 387.7 ps of insertion and 44.7 ps
of skew at SS (r42 at the same step: 336.0 and 44.5).

Global routing still failed, on 29.8% of the die above 100%, tightest 186%
at (133.4, 104.9) um, total overflow 83,202 (r42: 3.5%, 5,269). Across the
middle of lane 1's column, where the two inner stacks stand back to back,
3,115 nets must pass against 2,230 in r42. Most of the difference comes
from the fenced bus stages and from shared cells that the fences kept out
of the columns::

    CROSS lane1 middle x 127.8 um: 3115 nets      (r42: 2230)
    CROSS lane1 lane1_u_read_stage      841       (194)
    CROSS lane1 lane1_u_write_stage     645       (108)
    CROSS lane1 u_tap                   865       (674)

Tried next: the bus stages left free (r49).
