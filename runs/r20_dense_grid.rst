r20: a denser supply grid for static IR drop (rejected)
=======================================================

Run r19 missed the 2% IR limit at macro supply pins (2.48% VDD, 2.36%
VSS). The grid of the IR study was built on the flow of r19, with the bump
sources regenerated for its M9 straps:

===============================  ====================  ======================
Layer                            r19 grid              r20 grid
===============================  ====================  ======================
M7 straps                        0.544 um every 10.8   0.288 um every 5.4
M8 and M9 straps                 1.6 um every 5.2      0.96 um every 2.92
M5 straps over the macros        0.12 um               0.216 um
===============================  ====================  ======================

The macro straps needed 1.104 um of spacing at their pitch (PDN-0175 with
1.2). Sign-off's IR check read 1.88% VDD and 1.80% VSS, but detailed
routing ended with 179 violations (67 shorts on M6, the rest on M4 to V6),
nearly all between x 80 and 140 um, the gap beside lane 0's tag RAM, and
the repair stage left one pin over the slew limit after three rounds.

The floorplan's own IR check, run at about 8 mW a macro to match sign-off,
split the grid's parts: 2.79% and 2.80% with the r19 grid, 2.74% and 2.73%
with the finer M8 and M9 alone, 2.30% and 2.25% with the wide macro straps
as well, 2.20% and 2.44% with the M7 straps instead, 1.64% and 2.06% with
all three. Runs r21 and r22 built the two middle ones.
