r05: own clock trunk, M6 straps at twice the pitch, gaps between stacks
=======================================================================

Changes from r03, each from its report:

* the clock trunk of the plan and our own post-tree repair
  (``flow/clock_trunk.tcl``, ``flow/post_cts.tcl``);
* M6 supply straps at 10.8 um instead of 5.4 um, since M6 is the only
  horizontal layer over the stacks (IR at the floorplan stays within
  limits, see below);
* 0.54 um between back-to-back stacks and between lanes, so that
  ``place_macro`` no longer leaves macros 10 nm apart.

After the tree, at placement parasitics, the trunk reached the four gate
inputs within 2.9 ps (SS), insertion was 322 ps and skew 53 ps at SS. Global
routing::

    M6  69.41% used
    4.8% of the die above 100%, tightest 126% near (87.8, 30.8) um

Detailed routing::

    3191 violations after 5 rounds
    1661 Metal Spacing on M4, 400 EolKeepOut on M4, 380 Short on M4
    M6 shorts: 6 (r03: 680)

M6 no longer overflows. The faults left sit on M4 at the pin edges of three
stacks, all within 0.1 um of the macro edge: lane 0's first stack (x 19.6),
lane 0's last stack (x 79.6) and lane 2's second stack (x 226.9), each
reported as "pins or wires hemmed in by obstructions or supply wires".
