r10: fixes from the first sign-off run, checked on two layouts
==============================================================

The changes listed at the end of r09 were built twice: once by CI from a
clean checkout (commit e75321d, eight threads) and once in a scratch folder
with the clock leaf clusters also held within 20 um. The layout checks of
sign-off on each::

                          CI build               scratch build
    setup, SS func        -15.9 ps, 32 ends      -23.5 ps, 103 ends
    worst setup path      u_scheduler.load_slot  dst_wready to
                          to lane 0's walker     u_axi_write.dst_wdata
    hold, FF              met                    -19.6 ps at a regfile's
                                                 wdata_in, 67 ends
    router faults         about 160 markers      about 240 markers
    electrical            not run                87 pins over the slew
                                                 limit at SS, worst
                                                 scan_en_buffer_l4_2/A
                                                 551 ps
    IR drop (scratch)     -                      2.486% VDD, 2.362% VSS
    trunk report, SS      insertion and skew     insertion 355.4 ps,
                          within limits          skew 44.1 ps

The denser bump sources and the M6 straps at the M5 pitch took the drop
from 2.95% to 2.49%. The leaf clusters of 20 um took skew at the slow
corner from 59 to 44 ps.

Releasing the scan_en tree after the clock tree did not let repair reach
it: the flow timed the functional constraints, whose case analysis holds
scan_en constant, so repair saw no slew on those nets. The flow now reads
its own constraints, the functional ones with scan_en left free, and
sign-off still holds scan_en in each mode.

The setup misses are slot loads from the scheduler in the spine into lane
0, about 100 um away, and AXI write data registers behind ``dst_wready``.
Repair had kept 10 ps in hand, and extraction took 26 ps: the margin is
now 30 ps. Router faults move from run to run between 68 and about 360,
always in the same places, at the gap between lane 0 and lane 1 near lane
0's tag RAM and at a few macro pin edges.
