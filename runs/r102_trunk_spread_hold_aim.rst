r102: spread spine buffers, slew reroute and an 8 ps hold aim
=============================================================

The layout of commit 7ee4091 (``make final`` from an empty build folder, 8
threads, 22 minutes), judged by sign-off's power, ir, slack and electrical
checks at 1.15 GHz alone. It takes on the three open items of run r101 at
their causes.

The VDD hot spot of r101 (2.016%) sat on the trunk's branch point. The
power report put 16 BUFx12f spine buffers, the lane 1 and lane 2 gates and
their tap buffers within about 6 x 3 um at x 146 to 152 um, where they drew
some 0.3 mW from a few rail segments between two M5 straps. The trunk
script now places each quarter's spine buffer one M5 strap pitch (5.4 um)
further toward its root, and each region's buffers one row higher.

The hold miss came from the two extractions. Timed with r101's own
database and constraints, the stage's parasitics read the failing R buffer
end at +4.74 ps and sign-off's at -2.26 ps. Nearly all of the difference
is one net, the 97 um arm from lane 2's gate to its first quarter root::

    clk_core_lane20_root_buffer/Y   stage's extraction  34.94 ps
                                    sign-off's          40.48 ps

The net's total resistance and capacitance agree within 1% and 5%, but the
two networks are cut into different segments. The repair stage therefore
aims hold 8 ps past the constraints at every end (macro inputs had 6 ps
over a 2 ps aim before), and a round runs while an end keeps less than
4 ps. The two slew pins got the reroute of run r101's trial, now always on.

Sign-off's view of the new layout::

    PASS  power        276.53 mW
    FAIL  ir           drop/VDD row in tb/pending matches nothing: remove the row
    FAIL  slack        hold row in tb/pending matches nothing: remove the row
    FAIL  electrical   slew row in tb/pending matches nothing: remove the row

==========================  ===============  ===============
Figure at 1.15 GHz          r101             r102
==========================  ===============  ===============
Setup, func, SS             +8.8 ps          +19.8 ps
Hold, FF                    -2.26 ps         +5.96 ps
Slew                        2 pins over      none
IR drop VDD                 2.016%           1.76%
IR drop VSS                 1.916%           1.97%
Power (workload, TT)        276.6 mW         276.5 mW
==========================  ===============  ===============

The worst setup end is ``u_scheduler.arm_state[0]``, the worst hold end a
lane 1 bank data input (``wdata_in[47]``). The VSS drop's worst cell is a
lane 0 clock buffer at (59.5, 21.1 um), in the band below the lowest VSS
bump row (y 41.3 um), where the whole row reads 10 to 12 mV. It rose by
0.05 points with the new placement and keeps 0.03 points.

A fault showed in the repair stage's log. Its test between rounds compared
the timer's hold slack, which is in seconds, with a margin in picoseconds,
so every round counted a hold miss and the stage ran all five (setup read
-63.8 ps by its own extraction after round 1 and -0.5 ps after round 5).
Commit a03e818 corrects it. The other checks of sign-off were not run on
this layout.
