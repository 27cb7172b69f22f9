Occlusion-PME integration notes
===============================

Occlusion-PME reaches the chip as one hardened block in ASAP7. It has two
clocks (``clk_core`` at 1.05 GHz and the APB clock ``pclk`` at 100 MHz, the
two asynchronous), one reset for each clock, 17 scan chains and one supply
pair, VDD and VSS, fed from bumps above the block. The chip places it from
its LEF, times it by its Liberty models or flat from its netlist and SPEF,
and merges its GDS.

Release 2.4 is a 1.15 GHz speed grade of release 1.2: one layout, closed
with ``clk_core`` at 869.6 ps and signed off both at that clock and at the
specification's 1.05 GHz, so that the chip may run it at either. Its views
come from ``make signoff`` on the layout of run r121, which writes them
from the layout that sign-off judged. Sign-off and the project's own checks
pass at both clocks on that layout, and so do sign-off's release runs
(run r122). Section Speed grade gives what
changed and the figures at each clock. Every figure below names the run
that made it. Sections that name run r87 or r93 describe release 1.1's or
release 1.2's build and hold for release 2.4 where their text says so (the
pin plan, outline, supplies, reset behaviour, scan and the trunk's
structure are unchanged); release 1.1 was signed off by run r87 and its
release run r89, release 1.2 by runs r93 and r94.

Speed grade
-----------

The ports' names, directions, edges, pin shapes and order, the outline and
the port budgets are release 1.2's, and the behaviour that the interface
specification gives is the same at both clocks (every figure of it is in
``clk_core`` cycles). Three fixes change what is seen at the ports: a
reset of the APB side alone now stops the scheduler's starts until ENABLE
is written again, ``src_rready`` stays low for more than 20 cycles in a
row only while the write port takes a W beat in every one of them (with
the port ready and its responses within 4 cycles), and every lane reads on
a fixed schedule of one read every five cycles, lane n two cycles after
lane n-1 modulo five at ``src_ar``, keeping it while beats come within 72
cycles of their reads (the interface specification, sections Resets and
Throughput). Inside, the destination
write port has two-entry AW and W buffers, the source read port a
two-entry AR buffer and a park register beside its R head, the R buffer
captures the read bus under a registered enable, and the read bus has one
register, in lane 0's band, with the lanes' R buffer credits wired to the
R port from their copy writes (release 2.2, runs r111 and r113). The R
port frees each lock entry from a register of its own in the cycle in
which the beat leaves for its lane (release 2.3, run r115). Each lane's
walker takes its read schedule from a ring in the scheduler, and a read
held back no longer moves the lane's later reads (release 2.4, run
r119). The AW and W
handshakes may now run up to two writes
apart, which the interface specification states. The power grid has
0.312 um macro straps, M5 straps every 2.7 um and M7 straps every
5.4 um (the M5 pitch halved in release 2.4, run r120), the trunk's spine
buffers are spread round the branch point, and the reset pins reach their
port gates through chains of inverters of their own. The host tap's data
pipe stores alternate complements, which changes nothing at the ports.

The table gives sign-off's figures on the one layout at each clock (run
r121), beside release 1.2's at 1.05 GHz (run r93). The power is that of
the workload at the typical corner, with the macros' views at each clock.

==============================  ==================  ==================  ==================
Figure                          1.15 GHz (r121)     1.05 GHz (r121)     Release 1.2 (r93)
==============================  ==================  ==================  ==================
Setup slack, func, SS           +10.49 ps           +92.89 ps           +6.8 ps
Setup slack, scan shift, SS     +125.70 ps          +125.70 ps          +196.8 ps
Hold slack, FF                  +3.04 ps            +3.04 ps            +4.3 ps
Power, workload, TT             273.6 mW            253.2 mW            251.2 mW
Of it in the macros             199.0 mW            184.6 mW            184.2 mW
Static IR drop, VDD / VSS       1.20% / 1.86%       1.11% / 1.77%       1.59% / 1.90%
Trunk report, SS insertion      359.2 ps            the same tree       337.3 ps
and skew                        45.0 ps                                 41.0 ps
==============================  ==================  ==================  ==================

The timing views of both clocks come from the same layout and SPEF. A chip
that runs the block at 1.15 GHz reads ``occlusion_pme_func_1150mhz_*.sdc``
and ``.lib``, one at 1.05 GHz ``occlusion_pme_func_*.sdc`` and ``.lib``;
scan shift has one set for both. The port budgets are the same absolute
delays at both clocks, so a neighbour's launch and capture paths need no
change, and the block's own margin at the ports is the 82.4 ps of period
less. The tree's slew and the skew at the port registers, which sign-off
judges, pass (29.0 ps at SS against 43.5 ps, run r121).

The reset pins' flat timing of the delivered netlist and SPEF under the
delivered constraints, worst slack of every path from each pin in the
functional mode at each clock, in ps (run r121):

==============  ======  =====================  =====================
Pin             Corner  1.15 GHz               1.05 GHz
                        setup / hold           setup / hold
==============  ======  =====================  =====================
``rst_core_n``  SS      +14.59 / 42.02         +96.99 / 42.02
``rst_core_n``  TT      +59.73 / 27.78         +142.13 / 27.78
``rst_core_n``  FF      +82.65 / 19.85         +165.05 / 19.85
``presetn``     SS      +280.45 / 54.25        +362.85 / 54.25
``presetn``     TT      +471.85 / 36.06        +554.25 / 36.06
``presetn``     FF      +578.11 / 25.18        +660.51 / 25.18
==============  ======  =====================  =====================

In scan shift every row reads at least +122.76 ps of setup and +19.85 ps
of hold. No hold delay cell stands between a reset pin and its port gates,
since the tree step builds those chains and holds them from hold repair.

Release 1.2
-----------

Release 1.2 fixes a fault of the host write tap, so that a host write that
breaks the fence promise can no longer reach the slot's next load (the
interface specification gives such a write's outcome). The tap's match
entry for a slot is now cleared when its fence request is taken, not when
its release is. The change was made as an ECO on release 1.1's routed
database, and the same stage feeds the port gates of the reset pins ahead
of their hold delay cells. Since the fold the change is in the RTL, and the
ECO stage is no longer part of the trunk.

Nothing changed at the ports: names, pins, their shapes, edges and order,
and the outline are release 1.1's, which sign-off's frozen table checks
against release 1.1's final layout. The timing models and written
constraints were built again from the ECO's layout.

=======================================  =====================  ===================================
Inside                                   Release 1.2 (run r93)  Remark
=======================================  =====================  ===================================
Registers whose logic changed            8                      ``u_scheduler.match_set``,
                                                                ``match_clear``, ``match_index[4:0]``,
                                                                ``arm_state[0]``
Cells added                              9                      one AND3 (the fence request taken)
                                                                and copies of 8 shared gates
Cells removed, moved                     0, 0                   18 gates rewired where they stand
Cells resized                            0                      of the start cells; the new AND3
                                                                took an SLVT size
Nets rerouted                            48                     sign-off's count, the reset pins'
                                                                seven nets among them
Router violations, DRC, LVS              0, clean, clean
Registers added                          none                   so every scan chain is unchanged
=======================================  =====================  ===================================

The reset pins' input buffers now sit at the pins, with the delay cells
that hold repair put ahead of them (four on ``rst_core_n``, three on
``presetn``) moved behind them, where they feed only the synchronizers'
clear pins. The port gates of the readies and valids take the buffers'
nets directly, so they no longer carry about 100 ps of hold delay at SS.
Flat timing of the delivered netlist and SPEF under the delivered
constraints, worst slack of every path from each pin in the functional
mode, in ps:

==============  ======  =====================  =====================
Pin             Corner  Release 1.1 (r87)      Release 1.2 (r93)
                        setup / hold           setup / hold
==============  ======  =====================  =====================
``rst_core_n``  SS      -18.09 / 17.97         +63.57 / 18.28
``rst_core_n``  TT      +58.20 / 14.17         +124.62 / 14.20
``rst_core_n``  FF      +97.15 / 14.30         +149.66 / 11.17
``presetn``     SS      +548.85 / 51.92        +549.29 / 52.66
``presetn``     TT      +675.71 / 29.48        +675.99 / 30.14
``presetn``     FF      +746.88 / 18.65        +747.10 / 19.07
==============  ======  =====================  =====================

In scan shift the pins read at least +194.36 ps of setup and +11.17 ps of
hold at every corner. ``make reset-paths`` fails on any row of these pins
below zero, in either mode at any corner. Hold at FF fell by 3.13 ps on
``rst_core_n``, because ``cpl_valid``'s gate, which sat on the
synchronizer's branch, now takes the input buffer's net too.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` (``BUILD`` moves
the folder) from the database that the layout's ``final.def`` was written
from, and checks them. It needs the layout of ``make final``.

========================================  =====================================================
File                                      Contents
========================================  =====================================================
``occlusion_pme.odb``                     The routed database, from which ``final.def`` was
                                          written
``occlusion_pme.gds``                     The routed layout with the standard cells merged
``occlusion_pme.lef``                     Outline, signal pins on M4 and M5, VDD and VSS on the
                                          M8 and M9 straps, M1 to M7 obstructed over the outline
``occlusion_pme.v``                       Netlist of the routed layout, with the scan chains
                                          stitched and the clock tree, without fill and tap cells
``occlusion_pme.spef``                    Parasitics of every signal net, for every corner
``occlusion_pme_func_1150mhz_SS.sdc``     Constraints of the 1.15 GHz grade's functional mode
                                          at SS, read without any script of ours, and one such
                                          file for each mode and corner (section Constraints at
                                          each corner)
``occlusion_pme_func_1150mhz_SS.lib``     Timing model of that mode at SS (0.63 V, 100 C), and
                                          likewise at TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``occlusion_pme_scan_shift_SS.sdc``,      Constraints and model of scan shift at each corner,
``occlusion_pme_scan_shift_SS.lib``       the same for both grades
``occlusion_pme_func_SS.sdc``,            Constraints and model of the functional mode at
``occlusion_pme_func_SS.lib``             1.05 GHz at each corner, from the same layout
``trunk/trunk_func_1150mhz_SS.csv``       Clock arrival at every trunk cell, gate and leaf, for
                                          each mode and corner (section Clock trunk)
``trunk/gates_func_1150mhz_SS.csv``       Enable timing of each regional gate, likewise
``scan_en_arrival.txt``                   Arrival of ``scan_en`` at every scan-enable pin at SS,
                                          and when it may change (section Scan)
========================================  =====================================================

The block is delivered at two levels from one layout, which is built for
the 1.15 GHz speed grade (``clk_core`` at 869.6 ps). Its views carry the
name of the constraints that they were written from: ``func_1150mhz`` and
``scan_shift`` for the speed grade, and ``func`` for the functional mode
at 1.05 GHz (952 ps), which a chip at the specification's level reads in
place of ``func_1150mhz``. The port budgets are the same absolute delays in
both. The title of each constraints file names the periods of its clocks,
and the view check fails a mode named after a grade whose ``clk_core``
runs at another period.

One SPEF serves every corner. ASAP7 has one set of extraction rules, with
no corner of its own, so an extraction for SS, TT or FF gives the same
file, and on run r51 the three files that the hand-off then wrote, one for
each corner, were the same bytes. The chip reads this one file at every
corner with that corner's Liberty, as the abstract check does. Extraction
runs without the option that keeps connection faults, and a layout with a
short or an open stops it. Run r87 extracted clean. The models of the two
modes differ little, because the scan paths are in both. On run r87 every
difference is below 1 ps, the largest in the clock pin's values (0.63 ps at
SS, 0.32 ps at TT and 0.26 ps at FF) and the others in the hold arcs of
``src_rvalid``. Both are written, so that a chip timing scan shift reads
that mode's own model.

``make handoff`` runs three checks and fails if any fails.

=====================  ==============================================================================
Check                  What must hold
=====================  ==============================================================================
View check             Every view is present and not empty. LEF and models have exactly the
                       netlist's ports with their directions, every signal pin touches the outline,
                       VDD and VSS have pins on M8 and M9, M8 and M9 are free of obstructions and
                       M1 to M7 are obstructed. Every model has arcs on ``clk_core``. The
                       constraints of a mode are the same at every corner but for the port
                       delays, each moved by its clock's change in arrival, and the scan enable's
                       file holds all its figures.
Identity check         The GDS equals the one named by the sign-off configuration, byte for byte.
                       The database has the checksum recorded when ``final.def`` was written, and
                       a DEF written again from it equals ``final.def``, but for the writer's
                       stamp. Where the build holds the report of a whole sign-off run, both files
                       match the checksums that it records.
Abstract check         The port paths agree, through each model and flat (below), also into each
                       clock on its own where an input's paths reach both, and the written
                       constraints are nowhere looser than sign-off's own.
=====================  ==============================================================================

On run r87 the three checks passed, the abstract check with no listed miss
(section Timing models), and the identity check also compared the routed
DEF and GDS with the checksums that sign-off recorded. ``make
handoff-check-case``, ``make handoff-identity-case`` and ``make
abstract-check-case`` run each check on bad inputs, on which it must fail.
The DEF comparison alone would not do, because on run r25 the database
before the final stage wrote the same DEF as the final one, yet extracted
slightly differently.

Note that the three SRAM macros (``fakeregfile_128x64``,
``fakeram7_128x64`` and ``fakeram_256x128``, 34 instances) are empty cells
in the GDS, because the kit ships no layout for them. The chip must merge
the memories' own layouts under those names.

Outline and pins
----------------

On run r87 the die is 285.12 um wide and 142.56 um high (40,646.7 um2,
aspect 2.000), with its origin at the lower left corner, and the core is
280.8 x 138.24 um. Every signal pin is 24 nm wide and 84 nm deep, on a pitch
of 0.096 um along its edge. The ports are described in the interface
specification. The pins of run r87 by edge:

=====  =====  =====  ======================  =====================  =====================
Edge   Layer  Pins   Span (um)               First pin              Last pin
=====  =====  =====  ======================  =====================  =====================
North  M5     755    x 81.660 to 155.964     ``host_wr_valid``      ``desc_data[127]``
East   M4     656    y 39.804 to 102.684     ``dst_awaddr[0]``      ``dst_bvalid``
South  M5     153    x 134.220 to 150.828    ``cpl_valid``          ``scan_out[16]``
West   M4     590    y 42.972 to 99.516      ``src_araddr[0]``      ``src_rvalid``
=====  =====  =====  ======================  =====================  =====================

``clk_core`` is on the north edge at x = 142.572 um and ``pclk`` on the
south edge at x = 147.276 um.

An input's capacitance in the models includes its wire inside the block. On
run r87 at SS the median input loads its driver with 1.9 fF. 37 inputs, most
of them host tap address and data bits, load it with 10 fF or more (18.7 fF
on ``host_wr_addr[12]``), and ``scan_en`` with 37.8 fF. The clock pins load
it with 2.8 fF (``clk_core``) and 9.2 fF (``pclk``).

Power
-----

The block has no ring. Its supply pins are the straps of its M8 and M9
mesh, 1.6 um wide, the two nets alternating at 2.6 um. On run r87 these are
27 M8 and 54 M9 straps of VDD and 26 M8 and 54 M9 straps of VSS, the M9
straps running north to south over the core. The mesh reaches the cells
through via ladders. The LEF leaves M8 and M9 free apart from these pins, so
the chip grid can cross the block on either layer and drop vias onto its
straps. The supply is 0.70 V at TT.

Static IR drop is judged with the chip's bumps assumed as 16 um pads on a
40 um pitch for each rail, the VSS array offset from the VDD array by half a
pitch in both directions and the whole centred on the die. On run r87 that
puts 21 pads of each rail over the block, the first VDD pad centred at
(12.560, 21.280) um and the first VSS pad at (32.560, 41.280) um. The feed
points under the pads are in ``signoff/power_sources.toml``, which ``flow/
bumps.tcl`` writes from the floorplan and ``make power-sources`` holds equal
to it. A chip bump map that differs must be judged again.

Drops in a hierarchy add. The specification allows the block 2% of static
drop on each rail (14 mV at 0.70 V), counted from its own supply pins to its
cells, and the block assumes the full supply at those pins. The chip's share
of the drop, in its grid and bumps down to the block's pins, adds to the
block's 2%. The chip must therefore bring the supply to the block's pins
within what its total budget leaves after the block's 2%.

The specification assumes 3 mW for each 128x64 macro and 5 mW for the
descriptor RAM. Sign-off counts each macro at its own view's power at the
workload plus the figure that the limits add to it. From sign-off's power
report of run r89, per macro:

=====================  ======  ==========  =========  =========
Macro                  Count   View        Added      Each
=====================  ======  ==========  =========  =========
Regfile 128x64         30      5.30 mW     0.01 mW    5.31 mW
Tag RAM 128x64         3       2.71 mW     3 mW       5.71 mW
Descriptor RAM         1       2.78 mW     5 mW       7.78 mW
=====================  ======  ==========  =========  =========

The regfile's view already carries more than 3 mW, so it gets only the least
figure that sign-off takes. The block draws 251.2 mW in all at the
workload (typical corner, activity of the throughput run), 184.2 mW of it
in the macros (run r89). Sign-off's static IR check read 1.59% on VDD and
1.90% on VSS against 2% (run r89). The worst VSS point is the supply pin of
lane 0's tag RAM at (79.81, 18.82) um, at the foot of a macro column and far
from a VSS bump. The worst VDD point is a leaf buffer of the shared
region's easternmost quarter tree (``clkbuf_leaf_146_clk_core_shared3_root``)
at (280.58, 67.77) um, at the east edge of the core. The project's own
estimate on the same layout (``make ir-final``, the platform's grid
resistances) reads higher, 1.80% on VDD and 1.97% on VSS (run r87), and is
not judged.

Clocks
------

``clk_core`` runs at 0.952 ns in operation and at 10 ns in scan shift.
``pclk`` runs at 10 ns and is asynchronous to ``clk_core``, so no path
between the two needs balancing. The chip tree must deliver each clock to
its pin early by the block's insertion. The port budgets count from the
mean arrival at the block's registers, so that mean is what the chip
balances against the registers that face the block. On run r87 sign-off
found every ``clk_core`` port register within 17.3 ps of that mean at SS
(limit 47.6 ps), and the clock slew at the registers 27.0 ps at most (at
TT, limit 60 ps).

The constraints assume a ``BUFx4_ASAP7_75t_R`` at every input, the clock
pins included, which gives the slew at the pin in the table. The trunk
report reads the same functional constraints, so its figures assume the
same driver. The figures are the arrivals at the registers and SRAM clock
pins of run r87, with the constraints' derates of 5% (earliest early
arrival, mean of the midpoints between early and late, and latest late
arrival).

========  ======  ==========  ===============  ===============  ===============
Clock     Corner  Pin slew    Minimum (ps)     Mean (ps)        Maximum (ps)
========  ======  ==========  ===============  ===============  ===============
clk_core  SS      20.4 ps     255.3            289.9            337.3
clk_core  TT      13.8 ps     198.1            226.2            267.5
clk_core  FF      10.4 ps     166.9            192.9            231.7
pclk      SS      45.7 ps     86.1             93.9             102.2
pclk      TT      30.4 ps     64.6             70.3             76.1
pclk      FF      22.1 ps     53.6             58.2             63.2
========  ======  ==========  ===============  ===============  ===============

On run r87 the latest ``clk_core`` leaf is a register at every corner. The
earliest is a register at SS and FF, but at TT it is the write clock pin of
lane 2's state table
(``g_lane[2].u_lane.u_line_update.u_state_table.u_macro``, pin ``wclk``),
so at that corner the table's minimum is that pin's. The SRAM clock pins
are aimed ahead of their region's registers on purpose, and the repair
stage then pads each macro's clock on the routed wires to narrow the skew
(design plan, section Clock tree). At SS on run r87 their mean arrival is
6.7 to 11.1 ps ahead of their lane's mean. The models give the same
insertion without derates as their minimum and maximum clock tree paths (on
run r87 at the pin slews above, 264.9 to 315.7 ps at SS, 206.3 to 251.1 ps
at TT and 173.6 to 217.9 ps at FF for ``clk_core``). Liberty has no place
for the mean, so each model states it in a comment in the clock pin.

Constraints and port budgets
----------------------------

Each port budget counts from the mean arrival of its clock at the block's
registers. The table gives the budgets of the functional mode, in ps. An
input arrives at most the input figure after the mean arrival, and an
output must leave the outside the output figure before the next one. Every
minimum is 0.

===============================  ========================================  ========  =====  ======
Interface                        Ports                                     Clock     Input  Output
===============================  ========================================  ========  =====  ======
Host write tap                   ``host_wr_*``                             clk_core  430    430
Descriptors                      ``desc_*``                                clk_core  335    335
Source read, AXI4 AR and R       ``src_*``                                 clk_core  475    380
Destination write, AW, W and B   ``dst_*``                                 clk_core  475    380
Completions                      ``cpl_*``                                 clk_core  335    335
Configuration, APB               ``apb_*``                                 pclk      4000   4000
Core reset                       ``rst_core_n``                            clk_core  200
APB reset                        ``presetn``                               pclk      4000
Scan                             ``scan_in[15:0]``, ``scan_out[15:0]``     clk_core  300    300
Scan                             ``scan_in[16]``, ``scan_out[16]``         pclk      300    300
===============================  ========================================  ========  =====  ======

In scan shift the scan ports get 3000 ps and every other port keeps its
functional budget. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loads 5 fF.

The written SDC files (one for each mode and corner) hold what the
constraints of ``constraints/`` hold, in the same order and with the same
comments, so every exception keeps its reason. They give the clocks, their
uncertainty (30 ps setup, 8 ps hold), the derates (5%, and 10% on the SRAM
macros, whose timing views are typical only), case analysis on ``scan_en``,
drivers and loads, the reset budgets and the bounds on the crossings
between the two clocks. The timer must time through the preset and clear
arcs of the reset synchronizers, which the files ask for with OpenSTA's
``sta_preset_clear_arcs_enabled``.

In the written files each budget has the mean arrival of its corner added,
since a port delay counts from the clock's edge at the port. For example the
host tap inputs at SS on run r87 read ``-max 742.48`` (430 ps and the late
mean arrival, 312.48 ps) and ``-min 267.37`` (the early one). The late
arrival is added where the outside's side of the path is late (an input's
maximum, an output's minimum) and the early one elsewhere, so the budgets
keep the derates of the clock path that sign-off gave them. The comment
where the budgets start states the three arrivals of each clock at that
corner.

Sign-off itself measures the budgets against one register near the mean,
and credits the clock path that the port's own register shares with it. The
written files give no such credit, so they are mostly tighter. On run r87
the tightest port check in the functional mode was 33.34 ps tighter than
sign-off's at SS (``dst_wdata[83]`` hold), 28.86 ps at TT
(``dst_wdata[1]`` setup) and 18.78 ps at FF (``scan_out[10]`` setup).
Sign-off's register does not sit exactly at the mean arrival (0.77 ps from
it at SS on run r36, not measured again on run r87), and a path from an
input to an output meets that distance at both ends. The paths from
``rst_core_n`` to the readies and valids that it gates are such paths, and
on run r87 the written files were at most 1.46 ps looser than sign-off's
constraints on them (at SS, ``cpl_valid``, ``desc_ready`` and
``src_arvalid`` among others). The abstract check allows 2 ps for this.
On run r36 they were up to 1.54 ps looser at SS, and the check, which then
allowed 1.5 ps, failed on 25 of these port checks.

Constraints at each corner
--------------------------

The budgets are the same at every corner, but the mean arrival that they
count from is not, because the block's own tree is slower at SS than at FF.
The same budget is therefore a larger port delay at SS, and each mode has
one file for each corner. The three files of a mode are the same but for the
port delays, and each of those differs between corners by exactly its
clock's change in arrival (the view check holds both). On run r87, in ps:

======  ==============  =============  ==========  =========  ======================
Corner  clk_core early  clk_core late  pclk early  pclk late  Host tap input maximum
======  ==============  =============  ==========  =========  ======================
SS      267.37          312.48         87.10       100.63     742.48
TT      209.32          243.02         65.32       75.32      673.02
FF      178.96          206.87         54.19       62.25      636.87
======  ==============  =============  ==========  =========  ======================

Chip timing must read, at each corner, that corner's file of the mode that
it times, one file to each corner or scene. One file read at every corner
would be wrong in both directions. The SS file read at FF on run r87, for
example, puts each ``clk_core`` input 105.61 ps later than its budget allows
for setup, and relaxes its hold by 88.41 ps (267.37 against 178.96 ps).

We do not hand over one file a mode with the budgets counted from a budget
clock whose latency the chip would set at each corner, because the reset
pins' crossing bounds ignore clock latency and would then drop the budget
clock's latency too. On a scratch copy of the functional file at SS of
release 1.0 (run r42), with ``rst_core_n``'s budget on a virtual clock that
had the SS arrivals as its source latency, the pin's checks against
``clk_core`` came out as before, but its bound into ``pclk`` read 484.90 ps
of slack against 137.42 ps, looser by the whole late arrival (347.48 ps).
``presetn``'s bound into ``clk_core`` is written the same way and was not
tried.

Resets
------

Both resets are asserted and released synchronously to their own clock at
the block's pin. ``rst_core_n`` changes within 200 ps after a ``clk_core``
edge and ``presetn`` within 4 ns after a ``pclk`` edge, each counted like
the other port budgets from the mean arrival of its clock at the registers.
Inside, each is released through a two-flop synchronizer
(``pme_reset_sync``). The interface specification, section Resets, gives
the whole behaviour.

The reset pins gate every ready and valid directly, so these fall in the
cycle in which the reset is asserted. When ``rst_core_n`` is asserted,
``host_wr_ready``, ``desc_ready``, ``src_arvalid``, ``src_rready``,
``dst_awvalid``, ``dst_wvalid``, ``dst_bready`` and ``cpl_valid`` fall, and
when ``presetn`` is asserted ``apb_pready`` does. The chip therefore sees a
path from each reset pin to these outputs, which the models carry. On
release 1.1 (run r87) the tightest was ``rst_core_n`` to
``host_wr_ready``, with 29.1 ps of setup slack at SS in sign-off, and the
hand-off's flat timing, which gives no credit for the shared clock path,
read -18.09 ps under the written constraints and -19.55 ps under sign-off's,
because the pin's hold delay cells lay ahead of the port gates. Release
1.2 moves them behind the input buffer, and flat timing reads +63.57 ps
(section Release 1.2). The synchronizers' clear-to-output arcs are
timed as data, so the synchronized reset reaches every register's reset
input within the cycle of assertion. ``presetn`` reaches ``clk_core`` only
as the APB side's synchronized level, so its crossing bound (4,952 ps,
with clock latency ignored) counts from the pin.

The chip checks that bound through the model. The written constraints keep
it as it stands in ours::

    set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk_core] 4952

and each model carries the path as a setup arc of ``presetn`` against
``clk_core`` with no clock latency in it, so the chip's timer, applying the
bound to the block's pin, reads the same path as flat timing does. The path
from ``rst_core_n`` through the core synchronizer's clear-to-output arc
into the ``pclk`` side's synchronizer, under the 952 ps bound from
``clk_core`` to ``pclk``, is carried the same way. On run r87 both read a
few ps tighter through the models than flat (section Timing models).

The regional clock gates are forced on from registers, one edge after the
core reset asserts and for two edges after its release, and while
CTRL.CLOCK_FORCE is set. No gate enable is therefore timed from the reset
pin or the synchronizer (section Clock trunk).

The minimum assertion is 4 ``pclk`` cycles (40 ns) for each reset, and the
longer of the two when both are asserted. ``desc_ready`` and
``host_wr_ready`` are high from the fourth rising edge of ``clk_core`` that
samples ``rst_core_n`` high, and ``apb_pready`` from the third ``pclk`` edge
that samples ``presetn`` high.

Scan
----

=======================================  ========  ==================================================
Ports                                    Clock     Chains
=======================================  ========  ==================================================
``scan_en``                              none      Shift enable, held low in functional operation
``scan_in[15:0]``, ``scan_out[15:0]``    clk_core  Chains 0 to 15, with 1,623 flops in chains 0 to 7
                                                   and 1,622 in chains 8 to 15 (run r87)
``scan_in[16]``, ``scan_out[16]``        pclk      Chain 16, with 122 flops (run r87)
=======================================  ========  ==================================================

Shift runs at 100 MHz on both clocks. Every stage inverts, because the
kit's scan flop has only an inverting output, so a chain of odd length
returns its pattern inverted. The chains' first and last flops and the
regions that they pass are listed in ``build/layout/scan_chains.tsv``.
``scan_en`` is held by case analysis in both modes, low in the functional
mode and high in scan shift, so sign-off times no path from it. ``make
handoff`` times it instead, at SS on the routed layout with its extracted
parasitics, under the scan shift constraints less that case analysis, and
writes ``scan_en_arrival.txt``. The pin drives a buffer tree to the SE pin
of every scan flop (26,082 on run r87) and of the 4 regional clock gates.
On run r87:

===============================  ========================  ===============================================
Figure                           Value                     Pin
===============================  ========================  ===============================================
Latest arrival                   1322.46 ps, rising        ``g_lane[0].u_lane.u_r_buffer.data_q[2][428]``
                                                           ``$_SDFFE_PP0P_``
Earliest arrival                 772.07 ps, falling        ``u_tap.data_stage[0][210]$_DFF_P_``
Change before the next edge      at least 1247.66 ps       ``u_always_on.u_shared_gate.u_cell``
                                                           (``clk_core``)
Change after the last edge       from 436.50 ps before it  ``g_lane[1].u_lane.u_write_out.w_data[418]``
                                                           ``$_SDFFE_PP0P_`` (``clk_core``)
===============================  ========================  ===============================================

The last two count from the clock edges at the block's pins and include the
clock insertion, the setup and hold of the flops and clock gates and the
constraints' uncertainty (30 ps and 8 ps). On run r87 the shared region's
clock gate sets the first. The tester must therefore change ``scan_en`` at
least 1,248 ps before the next edge of either clock at the block's pins,
which is about an eighth of the 10 ns shift period. A change at or after
the last edge is safe at SS by 436.5 ps. The arrivals assume the
constraints' ``BUFx4_ASAP7_75t_R`` at the pin, which on run r87 drives the
pin's 37.8 fF at SS (on run r51 it gave 37.2 ps into 25.6 fF), and the
chip's own driver changes them by its difference. The block has no
capture mode of its own.

Timing models
-------------

Each model is written in a session with its corner alone, because with
several corners loaded every model takes the slow corner's
clock-to-output. The models come from the written constraints without
``set_driving_cell``, which the model writer would count into every arc.
Their delay arcs are nominal, so the chip must apply its derates to the
``occlusion_pme`` cell as to any other cell (the block's are 5%). Their
setup and hold arcs already carry the block's derates on the paths inside
it, as flat timing does. They carry no clock uncertainty. The model writer
leaves out exceptions given with ``-to``, which here are only the bounds on
the crossings inside the block.

The abstract check times a top that holds the block as one instance, once
through each model and once flat from the netlist with its SPEF, under the
written constraints of the same mode and corner, and compares the worst
setup and hold slack through every port. The model stands for each input's
wire, and for the clock pin's, as a lumped capacitance, where the flat
timing sees the resistance between the driver and the loads. The assumed
driver's delay can therefore differ by up to its slope times that
capacitance, which is 2.1 ps/fF at SS (``BUFx4_ASAP7_75t_R``, 39.47 ps
against 33.51 ps at 5.76 and 2.88 fF and 5 ps of input slew, the steepest
part of its table). On top of that we allow 1 ps for the interpolation of
the model's tables and the rounding of its values. A port fails when its
slack differs by more than 1 ps plus 2.1 ps/fF times the sum of its own
capacitance (inputs) and that of its clock pin. On run r87 that is 6.8 ps
for a ``clk_core`` output and 46.0 ps for ``host_wr_addr[12]``.

A port's worst slack can hide a miss into its other clock, so an input
whose paths reach both clocks (``rst_core_n`` and ``presetn``) is also
compared into each clock on its own, with that clock pin's capacitance in
the tolerance.

On run r87 every port passes, and the check lists no open miss. The
largest differences are in the hold slack of ``host_wr_addr[12]``, which
the models read 6.30 ps high at SS, in the setup slack of
``host_wr_addr[14]``, 5.63 ps low at TT, and in the setup slack of
``presetn``, 7.58 ps low at FF (one of the reset arcs below).

The models of earlier builds read two reset paths looser than flat timing,
and the check listed them as open. The worst path from ``rst_core_n`` in
scan shift runs through the clear-to-output arc of the core reset
synchronizer (``u_always_on.u_core_reset_sync.stage_last``, RESETN to QN)
into the first stage of the ``pclk`` side's synchronizer
(``u_config.u_core_up_sync.stage_first``), under the 952 ps bound from
``clk_core`` to ``pclk``, which ignores clock latency. The model writer
subtracts the capturing register's clock latency from every setup arc, also
under such a bound, so the arc of ``rst_core_n`` against ``pclk`` lacked
that register's early clock arrival (88.5 ps at SS on run r87). The case
analysis on ``scan_en`` plays no part: both modes' models carry the same
arc, and in the functional mode the pin's setup into ``clk_core`` (-18.09
ps of slack at SS on run r87, flat) hid it. ``presetn``'s arc against
``clk_core``, under its own 4,952 ps bound, lacked the ``clk_core`` latency
in the same way. The model step now
writes a second model with ideal clocks and takes from it the setup arcs of
every input whose paths into a clock end on a max delay. With ideal clocks
the registers see no clock slew, which raises their setup time by a few ps,
so these arcs read a little tighter than flat timing. Setup slack on run
r87, in ps (the writer's own model, before the change, is timed at SS
only):

==============  ============  ======  ======  =================  ===============
Pin             Into          Corner  Flat    Model before       Model now
==============  ============  ======  ======  =================  ===============
``presetn``     ``clk_core``  SS      548.85  829.66 (+280.81)   542.74 (-6.11)
``presetn``     ``clk_core``  TT      675.71  not timed          674.92 (-0.79)
``presetn``     ``clk_core``  FF      746.88  not timed          739.30 (-7.58)
``rst_core_n``  ``pclk``      SS      195.69  268.38 (+72.69)    189.75 (-5.94)
``rst_core_n``  ``pclk``      TT      334.51  not timed          330.81 (-3.70)
``rst_core_n``  ``pclk``      FF      406.28  not timed          404.77 (-1.51)
==============  ============  ======  ======  =================  ===============

The figures are the same in both modes. ``make abstract-check-case`` runs
the check on the functional model at SS as the writer gives it, where it
must fail on these two pins alone, ``rst_core_n`` in its row for ``pclk``.

On a copy of the SS model with the clock-to-output arcs of ``cpl_data``
made 10 ps late, the check fails on those 32 ports alone, in setup and in
hold (64 failures on run r87).

Typical-only macro views
------------------------

The SRAM macros have typical timing and power views only. The models at SS
and FF therefore time every path through a macro from its typical view with
10% of derate, and every figure that touches a macro (its paths, its clock
pin's arrival, its power and the static drop near it) is an estimate.

Clock trunk
-----------

A root buffer at the ``clk_core`` pin drives one arm buffer for each
regional gate at the branch point, and each arm ends on a tap buffer beside
its gate. Below each gate a spine of four arms runs to four tree roots, one
over each quarter of the gate's registers, and each root has a tree of its
own. The repair stage pads the macro clocks on the routed wires, each
macro's clock buffer counted as a region of its own. The trunk tables list
the arrival at every trunk cell, gate and leaf (not at the spine cells),
found by walking the clock nets from the pin, so they follow any change to
the trunk. Positions are cell origins. Arrivals in this section
are late arrivals at SS unless stated, as the trunk report counts them.

==================================  ======================  =================  ==========
Trunk cell (run r87)                Cell                    Position (um)      Input (ps)
==================================  ======================  =================  ==========
``clk_core_root_buffer``            BUFx16f_ASAP7_75t_SL    143.15, 139.72     6.2
``clk_core_lane0_arm_buffer``       BUFx12f_ASAP7_75t_SL    146.83, 93.83      38.2
``clk_core_lane1_arm_buffer``       BUFx12f_ASAP7_75t_SL    146.99, 92.75      38.2
``clk_core_lane2_arm_buffer``       BUFx12f_ASAP7_75t_SL    145.85, 93.56      38.1
``clk_core_shared_arm_buffer``      BUFx6f_ASAP7_75t_SL     146.61, 93.56      38.2
``clk_core_always_on_arm_buffer``   BUFx12f_ASAP7_75t_SL    145.04, 93.28      38.0
``clk_core_lane0_tap_buffer``       BUFx6f_ASAP7_75t_SL     138.94, 93.56      58.0
``clk_core_lane1_tap_buffer``       BUFx6f_ASAP7_75t_SL     151.79, 94.64      57.8
``clk_core_lane2_tap_buffer``       BUFx6f_ASAP7_75t_SL     154.01, 94.09      57.7
``clk_core_shared_tap_buffer``      BUFx6f_ASAP7_75t_SL     148.39, 93.28      57.4
==================================  ======================  =================  ==========

The trunk nets to the gates and the spine arms carry the rule
``clock_trunk``, double width and double spacing on M4 to M7 (25 nets on
run r87, 9 of the trunk and 16 of the spines). The always-on arm and the
trees below the spine roots are routed on the default rule.

Gate inputs on run r87 (ps):

======  =====  =====  =====  ======  ======
Corner  lane0  lane1  lane2  shared  Spread
======  =====  =====  =====  ======  ======
SS      73.1   73.0   72.8   72.5    0.7
TT      57.2   57.1   56.9   56.4    0.8
FF      49.5   49.4   49.3   48.6    1.0
======  =====  =====  =====  ======  ======

Leaves of each region on run r87 (late arrivals, ps):

=========  =============  ======  ==============================  ==============================
Region     Flops          SRAMs   SS minimum, mean, maximum       FF minimum, mean, maximum
=========  =============  ======  ==============================  ==============================
always_on  420            0       317.9, 322.2, 327.7             203.4, 207.2, 211.5
lane0      4,062          21      297.1, 311.9, 330.1             194.5, 207.5, 223.3
lane1      4,062          21      298.6, 317.7, 337.3             192.7, 207.3, 231.7
lane2      4,062          21      296.3, 312.2, 327.2             193.1, 207.1, 214.3
shared     13,362         1       301.2, 310.8, 329.6             195.5, 206.5, 222.0
pclk       130            0       99.5, 100.6, 102.2              61.2, 62.3, 63.2
=========  =============  ======  ==============================  ==============================

Against the specification's limits on run r87 (trunk summary):

==========================  ============  ==========  ============  ==========  =========
Figure                      SS            SS margin   FF            FF margin   Limit
==========================  ============  ==========  ============  ==========  =========
clk_core insertion          337.3 ps      42.7 ps     231.7 ps      148.3 ps    380 ps
clk_core skew               41.0 ps       19.0 ps     39.0 ps       21.0 ps     60 ps
Gate input spread           0.7 ps        24.3 ps     1.0 ps        24.0 ps     25 ps
==========================  ============  ==========  ============  ==========  =========

Each gate's enable is launched by a register at the leaves and checked at
the gate's own input, earlier by the whole subtree, so it loses that delay
from its cycle. Since the gates are forced on from registers, the latest
start of every gate on run r87 is the CLOCK_FORCE register, with the
synchronizers counted or not. The figures are from the functional mode at
SS.

======  ===============================================  ===========  ==========
Gate    Latest start                                     Lost (ps)    Slack (ps)
======  ===============================================  ===========  ==========
lane0   ``u_config.cfg_clock_force``                     264.34       229.54
lane1   ``u_config.cfg_clock_force``                     264.48       237.87
lane2   ``u_config.cfg_clock_force``                     264.56       232.22
shared  ``u_config.cfg_clock_force``                     265.03       211.99
======  ===============================================  ===========  ==========

Figures and their sources
-------------------------

``make handoff-figures`` rebuilds the views where needed and prints one
``FIGURE`` line for each figure of these notes, named as below, with the
file that it was read from. ``make trunk-summary`` prints the trunk
figures (``TRUNK`` lines) and ``make clock-report`` the trunk report. To
refresh the notes from a release run, run these on its build and replace
each figure with the line's value.

=======================================  ============================================================
Figure in these notes                    Source
=======================================  ============================================================
Outline, area                            ``FIGURE outline_um``, ``FIGURE area_um2``
Core, aspect, slack, port skew, clock    the whole sign-off run's report (``figures``)
slew
Pins by edge, spans, pitch, shape        ``FIGURE pins_north`` and the other edges
Clock pin positions                      ``FIGURE pin_clk_core``, ``FIGURE pin_pclk``
Input capacitances                       the models' pin capacitances (``occlusion_pme_func_SS.lib``)
Differences between the modes' models    the models of the two modes, compared (not printed)
Supply straps                            ``FIGURE straps_VDD_M8`` and the three others, and the LEF
Bumps over the block, first pads         ``FIGURE bumps_VDD``, ``FIGURE bumps_VSS``
Static IR drop                           ``make ir-final`` (``build/layout/ir_final.log``)
Pin slew, insertion table                ``FIGURE port_slew_*``, ``FIGURE insertion_*``
Models' clock tree paths                 ``FIGURE model_tree_*``
Mean, early and late arrivals            ``FIGURE arrival_*``, and each written SDC's comment
Port delays at each corner               the written SDC files
Budget clock trial                       a scratch session on a copy of the written SDC (not kept)
Written budgets against sign-off's       ``FIGURE abstract_check ... sdc``
Abstract check differences               ``FIGURE abstract_check ... abstract``
Reset paths, flat and through the model  ``work/ports_flat_*`` and ``work/ports_abstract_*`` (rows
                                         ``PIN@CLOCK``), the raw model's case
                                         (``abstract_raw_case/check.log``), the ``OPEN`` lines of the
                                         check's log before the change, and the model step's
                                         ``VIEWS crossing`` lines (``logs/model_*.log``)
Scan enable                              ``scan_en_arrival.txt`` (``SCAN_EN`` lines of ``make
                                         handoff``)
Time of ``make handoff``                 the shell's time of the run, and its ``TIME`` lines
Scan chain lengths                       ``FIGURE scan_chains_*``, ``build/layout/scan_chains.tsv``
Trunk cells, positions, inputs           ``TRUNK ... cell`` lines
Rules on trunk and tree nets             the DEF's ``NONDEFAULTRULES`` and nets (not printed)
Gate inputs and spread                   ``TRUNK ... gate`` lines, ``CLOCK`` lines of the trunk report
Leaves of each region                    ``TRUNK ... region`` lines, ``CLOCK`` lines
Insertion, skew and margins              ``CLOCK clk_core insertion`` lines of the trunk report
Gate enables                             ``TRUNK ... enable`` lines
=======================================  ============================================================

Not checked
-----------

Sign-off's static IR check leaves 0.10 points of margin on VSS (1.90% on
run r89), and it assumes the bump map above. ``make
handoff`` took 1 minute 20 seconds on run r42's layout from an empty
``build/handoff`` (``make -j 3``, four threads a session), and its three
failing cases 6 seconds more. The scan chains of the handed-off netlist are
checked by the scan shift simulation of the final netlist (``make
scan-shift-final``), not by ``make handoff``. The tolerance of the abstract
check is a bound, not a measured error, so a model error of up to 6.8 ps on
a ``clk_core`` output (run r87), and more on a heavily loaded input, would
pass it.
The chip tree's own slew at the clock pins was not varied, and every figure
above assumes the constraints' driver.

Outputs are not compared into each clock on its own, because a search from a
whole clock takes about 0.15 s a port in flat timing. On run r87 no output
of any model has arcs from both clocks, so nothing can hide there now. The
reset pins' setup arcs into the other clock read 0.79 to 7.58 ps tighter
than flat timing on run r87, in part because the ideal-clock model sees no clock slew at the
registers. That is a reading, not a bound. Their hold arcs into the other
clock are left as the writer gives them, with the latency credited. This
does not matter, because hold between the two clocks is a false path in the
constraints. ``scan_en`` was timed at SS alone, so the 436.5 ps by which a
change at the last edge is safe (run r87) is not known at FF, where the insertion and
the buffer tree are both faster. The budget clock was tried on
``rst_core_n`` alone.
