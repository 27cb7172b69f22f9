r02: first placement at three lanes
===================================

The synthesized netlist of r01 went through the floorplan (die from 62%
utilization, 2:1), pin placement, power grid, scan flop swap, taps, global
placement and repair, with the floorplan scripts in ``flow/``.

Figures::

    core 277.88 x 138.78 um, 62.08% of the core at the floorplan
    placed: cells 15669 um2, macros 10915 um2, 68.93% of the core
    34 macros, all R0 or MY, 25616 scan flops
    tns max -8.99   wns max -8.99   worst slack min 21.03
    ir: VDD worst drop 5.73 mV (0.82% of 0.70 V), VSS 6.52 mV (0.93%)
    M6 68.51% used, 4146 overflowing tracks; total overflow 5664
    3.1% of the die is above 100%; tightest area (91.2, 3.4) um

Timing is within the 48 ps that was aimed for at this stage, so no RTL change
was needed for it. The one failing endpoint is a few picoseconds short. Hold
is judged with ideal clocks only and means little before the clock tree.

Global routing does not converge: 5,664 tracks overflow, most on M6, the
horizontal layer that carries the read bus, the write chain and the host
data across the lanes' north band. Detailed routing must not start from
this. The next run has to spread that band: the 512-bit buses cross every
lane column in the band above the regfile stacks, and M2 and M4 in the same
band are also well used. Widening the band (moving the regfile stacks
south), moving part of the crossing onto M5 and M7 with vertical jogs, or
splitting the write chain's 618-bit stage registers across the band are the
candidates. Not yet run: clock tree, routing, any sign-off check on a
layout.
