r80 to r85: spines below every gate, and macro clocks padded on the routed wires
================================================================================

Run r80 rebuilt run r73 (``CLOCK_SPINES=1`` on release 1.0's netlist) from
an empty folder, 8 layout threads, and gave its trunk report again (353.7
ps of insertion, 78.7 ps of skew at SS). Run r81 built the same with the
line address registers from bit 0 (run r77's netlist): 337.1 ps and 79.8
ps. Both miss on skew alone.

The leaves of each quarter root, read on the routed layout with the
hand-off's extraction, show where the skew comes from. Every leaf earlier
than 311 ps on r80 is a macro clock pin, and the registers of all sixteen
quarters lie between 311.6 and 346.1 ps::

    Q clk_core_lane21_root  sinks 1022  min 274.9  mean 320.6  max 327.8
    Q clk_core_lane22_root  sinks 1025  min 279.1  mean 315.6  max 318.2
    E 274.9 clk_core_lane21_root fakeregfile_128x64 g_lane[2].u_lane.u_bank.g_data[1]
    E 284.2 clk_core_lane11_root fakeregfile_128x64 g_lane[1].u_lane.u_bank.g_data[6]

The post-tree step hangs each macro clock 20 ps ahead of its region's
registers and then pads the quarter roots to one another, and lanes 1 and
2's regfiles came out up to 37 ps ahead of their quarters' earliest
registers once routed. The repair stage now counts each macro's clock as a
region of its own, as it counts the gates, and pads the earliest one at a
time while that narrows the skew and leaves the latest leaf where it is.
The first version padded with a BUFx2 (run r82 on r80's database, run r83
on r81's): the pad took over the macro buffer's wire, which can run tens
of microns, the macro came 110 ps later and the pad was taken back. A copy
of the macro's own buffer works (runs r84 and r85, the repair stage and
everything after it again on the routed databases of r80 and r81).

========================  =========  =========  =========  =========
Routed, SS                r80        r84        r81        r85
========================  =========  =========  =========  =========
Netlist                   1.0        1.0        bit 0      bit 0
Macro clock pads          none       32         none       48
Insertion                 353.7 ps   356.4 ps   337.1 ps   337.3 ps
Skew                      78.7 ps    44.8 ps    79.8 ps    41.0 ps
Gate inputs spread        0.5 ps     0.5 ps     0.7 ps     0.7 ps
Setup (flow)              +0.7 ps    +1.7 ps    -16.7 ps   -17.4 ps
Hold (flow)               +4.5 ps    +0.9 ps    +6.1 ps    +6.1 ps
Router faults left        0          0          0          0
Global-route overflow     5,874      5,874      4,782      4,782
========================  =========  =========  =========  =========

The flow's setup miss on r85 is ``rst_core_n`` through the ready gating to
``host_wr_ready`` (-17.4 ps) and ``src_arvalid`` (-12.5 ps), input to output
within one cycle, on which the flow's timing adds the whole launch and
capture derate of the reference register's clock path. Sign-off's own
timing on r85 (``signoff run --only slack,electrical``, 17 minutes) passes
both checks, with the worst setup path at SS the one of release 1.0,
``dst_wready`` into the enables of the W port registers::

    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        48 of 48 items passed, 510 s
    figures: period_ns=0.952 setup_slack_ns=0.006782 hold_slack_ns=0.004318

That is +6.8 ps of setup at SS against +22.4 ps on release 1.0, and +4.3
ps of hold at FF against +5.4 ps. The 577 W port registers lie from x 35.7
to 281.5 um (median 145.2 um), 140 um on average from their pins at the
east edge, so ``dst_wready`` crosses half the die through twelve inverters
before it reaches their enables (run r86 tried to hold them at the edge).
Skew and insertion meet the next release's aims (50 ps and 360 ps), setup
does not (+30 ps).
