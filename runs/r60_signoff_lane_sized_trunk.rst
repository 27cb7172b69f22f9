r60: make signoff on the lane column floorplan
==============================================

``make signoff FLOORPLAN=lane_sized_trunk`` in a clean clone of commit
ea712a1 outside the project checkout, with ``build`` pointing at an empty
folder, 8 layout threads and ``-j 8`` for the sign-off command. It took 45
minutes. Synthesis gave release 1.0's netlist, and the layout stages gave
run r57's routed layout again, with the same checksums::

    final.odb   7b77107b...8c140987 (as r57)
    final.def   2d2e6e52...aeeb3514 (as r57)

Sign-off's verdict::

    SIGNOFF PASS occlusion_pme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off found no locked copy of the limits beside the clone, so its
``lock`` check did not apply, and ``record`` only wrote the figures. This
run is therefore not a release sign-off. Every project check passed and
``make signoff`` ended with status 0: floorplan and scan targets, SLVT share
(4.9%), equivalence of the final netlist, four-state reset and scan shift of
the final netlist, the hand-off views with their three failing cases, the
abstract check with no open row, and the trunk report with its failing
case.

===================================  ======================  ======================
Figure                               Release 1.0 (r51)       Lane columns (r60)
===================================  ======================  ======================
Setup, func, SS (sign-off)           +22.4 ps                +47.1 ps
Setup, scan shift, SS                +141.2 ps               +136.7 ps
Hold, FF                             +5.4 ps                 +9.1 ps
Insertion and skew, SS (trunk)       373.2 ps, 57.3 ps       340.2 ps, 47.8 ps
Insertion and skew, FF               245.0 ps, 40.3 ps       220.0 ps, 32.6 ps
Gate input spread, SS                0.7 ps                  22.2 ps
Static IR, VDD and VSS               1.50%, 1.89%            1.52%, 1.90%
Power, workload at TT                246.6 mW                246.7 mW
Cell area                            17,007 um2              16,849 um2
Wire length                          1,285,400 um            1,291,298 um
SLVT share                           7.2%                    4.9%
Abstract check, largest difference   -10.95 ps               -21.27 ps
===================================  ======================  ======================

The new floorplan meets the insertion, skew, subtree and setup aims of the
next release. It still overflows global routing about twice as much as
release 1.0 (run r57), and its gate inputs use 22.2 ps of the 25 ps window.
It stays behind ``FLOORPLAN`` until it has its perturbing run, the netlist
changes that wait for it, the review of the changed plan, a ``make
signoff`` in the project checkout with ``lock`` compared, and a release run.
