r39: the stand-in's IR hot spot is a bare rail end at a macro clock buffer
=========================================================================

Sign-off's power and ir checks were run again on run r36's build with the
specification's limits (``--only power,ir``, its own output folder, 376 s).
Sign-off 1.6d still stops both with the same message::

    OPEN  power  error run: power.macro_mw: fakeregfile_128x64 must be a macro
                 of the layout, with a power above zero
    OPEN  ir     the same error

Both ``tool:`` rows stay. The rest of this run looks at why the project's
stand-in (``make ir-final``, 2.24% on VSS) reads above sign-off's own
analysis on a scratch configuration with 0.001 mW for the regfile (1.89%).

Where the two differ
--------------------

Compared pin by pin on r36's layout, the stand-in reads 0.2 to 1 mV below
sign-off over most of the die, and up to 3.9 mV above it at a few places
along the regfile stacks. Its worst pin, the clock buffer of lane 0's data
RAM 2 at (39.42, 45.36), reads 15.7 mV in the stand-in and 11.8 mV in
sign-off's analysis, against 3 to 4 mV on the rows around it in both. So
both see a hot spot there, and they differ in how hot.

The difference does not come from the supply sources. Fed at sign-off's
690 points a rail (from ``signoff/power_sources.toml``) instead of the
16 um pads, the stand-in moves by less than 0.1 mV. Fed at a single pad a
rail, it reads 58% and 46%, so the sources do reach the analysis. It comes from the grid's resistances. The
same script in the open OpenROAD build, with sheet resistances taken from
the kit's extraction rules (the width times the resistance a micron at
minimum width), reads 3.04% and 3.75%. We have no source for sign-off's own
resistances, so the stand-in keeps the platform's values and its figure
stays its own.

Cause of the hot spot
---------------------

Along the VSS rail at y 45.36 um the drop rises from 4 mV at x 35 um to
16 mV at x 40.5 um, and no other row of that channel goes above 4 mV. The
core grid's halo takes out the M5 strap pair at x 40.2 um, 1 um from the
data RAM stack at x 41.06 um, so the last 6 um of the rail have no strap.
The data RAM's clock buffer (BUFx12f) and a tree buffer, which draw the most
current of any cell there, stand at that bare end beside the RAM's clock pin.
The next hot spots in the stand-in are the same case at other macro clock
buffers, (39.3, 73.7), (39.3, 107) and (227, 74).

What-if study
-------------

On a copy of r36's routed database, the supply nets were removed and built
again by ``flow/pdn.tcl`` with one change at a time, and the stand-in was run
with r36's instance powers. Moving a buffer here ignores legalization.

===============================================  ======  ======  =====================================
Grid or placement                                VDD     VSS     Worst VSS pin
===============================================  ======  ======  =====================================
r36                                              1.78%   2.24%   data RAM 2 clock buffer, lane 0
Macro clock buffers under the nearest M5 pair    1.78%   1.97%   data RAM 6 pin, lane 0 (54.2, 58.6)
M7 straps every 5.4 um (10.8 in r36)             1.47%   2.11%   data RAM 2 clock buffer, lane 0
Both of the above                                1.47%   1.73%   W register, u_axi_write (208.7, 27.0)
M6 straps every 2.7 um                           1.38%   2.08%   data RAM 2 clock buffer, lane 0
M7 straps 1.088 um wide                          1.65%   2.20%   data RAM 2 clock buffer, lane 0
Macro M5 straps every 1.32 um                    1.51%   2.25%   data RAM 2 clock buffer, lane 0
M7 macro straps every 5.4 um                     1.73%   2.23%   data RAM 2 clock buffer, lane 0
Core M5 straps every 2.7 um                      1.78%   2.47%   data RAM 2, lane 0 (45.2, 25.0)
===============================================  ======  ======  =====================================

Denser M6 does as much as denser M7 at the macro pins, but M6 carried 70% of
its routing capacity at r36's global route and M7 42%, so M7 takes the extra
straps. The denser core M5 read worse, and that result was not followed up.
A version of the study with M6 straps added over the macros lost the macros'
connection to the grid and is not counted.

Run r40 takes both changes: M7 every 5.4 um in ``flow/pdn.tcl``, and each
macro clock buffer placed under the nearest core M5 strap pair in
``flow/post_cts.tcl``.
