r16: repeaters on the trunk's arms (rejected)
=============================================

Repeaters half-way along each arm of the trunk were tried to cut the gate
input arrivals.

Trunk report on the routed layout::

    insertion 391 to 418 ps at SS (limit 380)
    54 router markers

The repeaters' own delay outweighed the shorter wires: the arms after the
branch point at the middle of the lane taps are about 58 um at most. Rejected.
