r96: first layout at 1.15 GHz, W port buffers
=============================================

``make final`` at commit eb155d6 (8 layout threads, 20 minutes): the flow
closing at 869.6 ps, the reset pins' branches of the base flow, and the
write back end's two-entry AW and W buffers, whose enables no longer see
``dst_wready``. Then ``signoff run signoff/occlusion_pme_1150mhz.toml --only
slack`` and ``--only ir``.

=============================  ============  ============
Figure                         r95 (r93's)   r96
=============================  ============  ============
Setup, func, SS at 869.6 ps    -75.6 ps      +1.29 ps
Failing setup endpoints        616           0
Hold, FF                       +4.3 ps       -2.27 ps (4 ends)
Router violations              0             0
IR drop VDD / VSS              n/a           2.04% / 2.17%
SLVT share                     7.2%          8.6%
=============================  ============  ============

Every class of run r95 but one now has 34 ps or more. The worst paths run
from ``src_arready`` into the AR state, whose registers were placed at x
143 to 266 um while the pins stand at x = 0::

    src_arready -> u_axi_read.held[2]       +1.3 ps
    src_arready -> u_axi_read.src_arid[2]   +10.7 ps
    src_arready -> u_axi_read.ar_line[35]   +11.4 ps

The input passes nine repeaters (about 230 ps of wire) before three gates,
all SLVT already, so no Vt swap can help. The read front end got the write
side's structure (a two-entry AR buffer at the port), tested in run r97.

The hold misses are ``wdata_in`` pins of lane 1's data regfiles, fed from
the tap's data pipe::

    u_tap.data_stage[4][440] -> g_lane[1] bank g_data[6] wdata_in[56]   -2.27 ps

The repair stage read +0.5 ps there on its own extraction, so it needs a
margin at the macro inputs. Sign-off's ir check failed on both rails at
1.15 GHz, at lane 0's regfile ``g_data[5]`` (53.2, 25.0 um) on VSS and a
repeater at (152.8, 94.2 um) on VDD. Run r98 reworks the grid.
