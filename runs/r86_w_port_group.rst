r86: W port registers held in the east strip
============================================

Run r85's worst setup path at SS runs from ``dst_wready`` to the enables of
the 577 W port registers (``u_axi_write.dst_w*``), which placement spread
from x 35.7 to 281.5 um while their pins stand at the east edge. Run r86
put those registers in a group of the east strip's region (x 276.6 to 283.0
um, 755 um2 of rows, 210 um2 of registers) for the whole flow, with the
spines and the macro clock pads of run r85.

Global routing overflowed 16,379 tracks against 4,782, since the 512 data
bits of the write chain now had to reach a strip 6.4 um wide that also
holds the 576 W pins, and detailed routing did not close::

    [WARNING DRT-9910] 1564 violations are left after 4 rounds; this call does not close the route.
    [ERROR RCX-0577] 580 faults of the layout; no parasitics are kept.

The repair stage had left +3.7 ps of setup and +0.4 ps of hold in the
flow's timing, but with the faults no extraction was written and nothing
after the route was judged. The group is not used. A group that holds the
registers only through global placement, as the lane column variants do,
or a wider area beside lane 2's last stack, was not tried.
