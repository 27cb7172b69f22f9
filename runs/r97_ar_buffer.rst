r97: AR buffer and R buffer capture enable
==========================================

``make final`` at commit 5e63e54 (the AR buffer at the source read
port, the R buffer's data captured under a registered enable), grid and
flow as in run r96, then ``signoff run signoff/occlusion_pme_1150mhz.toml
--only slack,electrical``.

=============================  ============  ============
Figure                         r96           r97
=============================  ============  ============
Setup, func, SS at 869.6 ps    +1.29 ps      +4.07 ps
Hold, FF                       -2.27 ps      -0.20 ps (1 end)
Slew                           passed        2 pins over (0.342 ns)
Router violations              0             0
Synthesized cells              82,869        83,192
=============================  ============  ============

``src_arready`` now reaches four registers, and its worst path has
+35.7 ps. The worst class is now the R port's data registers::

    src_rdata[448] -> u_axi_read.head_data[448]     +4.1 ps (487 ends below 40 ps)
    src_rdata      -> u_axi_read.second_data        +4.9 ps
    src_rresp      -> u_axi_read.head_resp          +9.6 ps

The worst of these carries four hold buffers of 41 ps each at SS behind the
input buffer: the R registers' clock arrives after the mean arrival that the
input budget counts from, so hold at FF asks for that much delay. The paths
meet setup, and this class is the first that a shift of the shared tree
would move. The gate enables have 132.5 to 218.1 ps of slack at SS on this
tree.

The two slew misses are repeaters that the repair stage left on
``load_slew`` nets (``load_slew32422/A`` 0.342 ns at SS against 0.32).
