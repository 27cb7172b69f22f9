r62: perturbing run, M7 straps shifted by half their pitch
==========================================================

Run r61's netlist and floorplan (``FLOORPLAN=lane_sized_trunk``), with the
M7 straps moved by 5.4 um (``M7_STRAP_SHIFT=5.4``), built from an empty
folder to the trunk report (``make clock-report``), 4 layout threads.

The routed arms from the branch point to the lane taps::

    arm      r61 (no shift)   r62 (shift)   half perimeter
    lane0    126.9 um         152.6 um      125.7 um
    lane1     72.0 um          89.5 um       72.2 um
    lane2    125.1 um         123.1 um      124.0 um

On the global routes lane 0's arm ran 22 um west on M2 and M3 beside the
branch point and then stepped down across lane 1 on M6 and M7, and its
gate input was estimated at 140.4 ps against 89.6 ps without the shift.
The detailed router shortened it again, but not all the way. The trunk
report on the routed layout fails::

    CLOCK lane0           107.3
    CLOCK lane1           100.4
    CLOCK lane2            93.6
    CLOCK shared           76.3
    CLOCK gate inputs spread 31.0 ps (limit 25.0)
    CLOCK clk_core  insertion 363.8 ps (limit 380.0), skew 56.1 ps (limit 60.0)
    CLOCK FAIL slow: gate inputs spread 31.0 ps
    CLOCK FAIL fast: gate inputs spread 27.8 ps

The tree step had balanced the gate inputs within 1.3 ps, with the shared
gate aimed 15 ps ahead. So the 10 ps left in the window for routing is not
enough once an arm takes a detour, and the arms' routes move with the grid.
The fix that followed bounds each trunk net's length in the router (run
r63).
