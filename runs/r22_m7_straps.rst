r22: finer M8 and M9 with M7 straps every 5.4 um (rejected)
===========================================================

The grid of r19 with M8 and M9 at 0.96 um every 2.92 um and M7 at 0.288 um
every 5.4 um (6 layout threads, a scratch build). Detailed routing ended
with no violation, but the repair stage began with 39 pins over the slew
limit, and after three rounds with their router passes 2 were left.
Sign-off's checks on this layout::

    ir       drop/VDD 1.67%, drop/VSS 2.0216 % (at most 2), 14.2 mV at
             g_lane[0].u_lane.u_bank.g_data[0].u_data.u_macro (15.5, 24.96)
    routing  Metal_Spacing on M5 (1), M6 (12) and M7 (1) and 3 more, at x 88
             to 119 um

The VSS drop is worst at lane 0's first data RAM in the south-west corner,
the macro farthest from a VSS bump. With the router faults of r20 and r21
and the VSS miss here, three grids have missed, and the grid of r19 stays:
the IR item stays open with r19's figures.
