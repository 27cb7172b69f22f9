r15: a placement blockage over the pocket above the tag RAMs, port buffers at their pins (rejected)
==================================================================================================

The router's faults gather at the gap between lane 0's tag RAM and lane 1's
first stack (x about 88 um). A blockage over the pocket above the tag RAMs,
with the tap rows cut there, and the port buffers moved next to their pins,
were tried to empty that gap.

Detailed route::

    805 markers (blockage and port buffers)
    606 markers (the same with the alternative supply grid of the IR study)

against 73 to 93 without them. The cells that the blockage pushed out
crowded the channel beside it. Rejected.
