r06: supply straps kept clear of the macro pins (no effect)
===========================================================

If the supply wires beside the pins caused the M4 faults of r05, keeping
them away should remove them. The macro grid got a halo of 1 um on both
sides, which cuts the core grid's M5 straps and their via ladders there,
and its own M5 straps were moved to end 0.9 um inside either macro edge.

Detailed routing left 3,119 violations, with the same 1,649 M4 spacing
faults on the same three edges. The supply straps are not the cause. The
change is kept, since it costs nothing at the IR check, but it is not what
the M4 faults need.
