Occlusion-PME integration notes
===============================

Occlusion-PME reaches the chip as one hardened block in ASAP7. It has two
clocks (``clk_core`` at 1.05 GHz and the APB clock ``pclk`` at 100 MHz, the
two asynchronous), one reset for each clock, 17 scan chains and one supply
pair, VDD and VSS, fed from bumps above the block. The chip places it from
its LEF, times it by its Liberty models or flat from its netlist and SPEF,
and merges its GDS.

Every figure below names the run that made it. The views that ``make
handoff`` builds and checks come from the build of run r51, ``make
signoff`` from an empty build folder at commit 044a13e, whose routed layout
is that of run r42 with the same database and DEF checksums. The figures
were printed from that build by ``make handoff-figures``, ``make
trunk-summary`` and the trunk report (section Figures and their sources).
The block is signed off: run r51 ended ``SIGNOFF PASS`` with 28 checks
passing and every project check passing, and sign-off's release run on the
same build (run r52) passed too. Sign-off found +22.4 ps of setup slack on
the routed layout in the functional mode at SS and +5.4 ps of hold slack at
FF.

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
``occlusion_pme_func_SS.sdc``             Constraints of the functional mode at SS, read without
                                          any script of ours, and one such file for each mode
                                          and corner (section Constraints at each corner)
``occlusion_pme_func_SS.lib``             Timing model of the functional mode at SS (0.63 V,
                                          100 C), and likewise ``scan_shift`` and TT (0.70 V,
                                          25 C) and FF (0.77 V, 0 C)
``trunk/trunk_func_SS.csv``               Clock arrival at every trunk cell, gate and leaf, for
                                          each mode and corner (section Clock trunk)
``trunk/gates_func_SS.csv``               Enable timing of each regional gate, likewise
``scan_en_arrival.txt``                   Arrival of ``scan_en`` at every scan-enable pin at SS,
                                          and when it may change (section Scan)
========================================  =====================================================

One SPEF serves every corner. ASAP7 has one set of extraction rules, with
no corner of its own, so an extraction for SS, TT or FF gives the same
file, and on run r51 the three files that the hand-off then wrote, one for
each corner, were the same bytes. The chip reads this one file at every
corner with that corner's Liberty, as the abstract check does. Extraction
runs without the option that keeps connection faults, and a layout with a
short or an open stops it. Run r51 extracted clean. The models of the two
modes differ
little, because the scan paths are in both. On run r51 the largest
difference is in the hold arcs of ``src_arready``, which the scan shift
model has up to 3.24 ps higher at SS (1.53 ps at TT, 0.45 ps at FF). The
other differences are below 1 ps, in the clock pin's values and in arcs of
``desc_valid`` and ``src_rvalid``. Both are written, so that a chip timing
scan shift reads that mode's own model.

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

On run r51 the three checks passed, the abstract check with no listed miss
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

On run r51 the die is 285.12 um wide and 142.56 um high (40,646.7 um2,
aspect 2.000), with its origin at the lower left corner, and the core is
280.8 x 138.24 um. Every signal pin is 24 nm wide and 84 nm deep, on a pitch
of 0.096 um along its edge. The ports are described in the interface
specification. The pins of run r51 by edge:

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
run r51 at SS the median input loads its driver with 1.7 fF. 34 inputs, most
of them host tap address and data bits and source read data bits, load it
with 10 fF or more (22.3 fF on ``host_wr_addr[19]``), and ``scan_en`` with
25.6 fF. The clock pins load it with 2.8 fF (``clk_core``) and 8.1 fF
(``pclk``).

Power
-----

The block has no ring. Its supply pins are the straps of its M8 and M9
mesh, 1.6 um wide, the two nets alternating at 2.6 um. On run r51 these are
27 M8 and 54 M9 straps of VDD and 26 M8 and 54 M9 straps of VSS, the M9
straps running north to south over the core. The mesh reaches the cells
through via ladders. The LEF leaves M8 and M9 free apart from these pins, so
the chip grid can cross the block on either layer and drop vias onto its
straps. The supply is 0.70 V at TT.

Static IR drop is judged with the chip's bumps assumed as 16 um pads on a
40 um pitch for each rail, the VSS array offset from the VDD array by half a
pitch in both directions and the whole centred on the die. On run r51 that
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
report of run r52, per macro:

=====================  ======  ==========  =========  =========
Macro                  Count   View        Added      Each
=====================  ======  ==========  =========  =========
Regfile 128x64         30      5.30 mW     0.01 mW    5.31 mW
Tag RAM 128x64         3       2.71 mW     3 mW       5.71 mW
Descriptor RAM         1       2.78 mW     5 mW       7.78 mW
=====================  ======  ==========  =========  =========

The regfile's view already carries more than 3 mW, so it gets only the least
figure that sign-off takes. The block draws 246.6 mW in all at the
workload (typical corner, activity of the throughput run), 184.2 mW of it
in the macros. Sign-off's static IR check read 1.50% on VDD and 1.89% on
VSS against 2% (run r52). The worst VSS point is the supply pin of lane 0's
tag RAM at (79.81, 18.82) um and the worst VDD point that of lane 2's
byte-valid RAM at (271.90, 47.47) um, both at the foot of a macro column and
far from a bump of their rail. The project's own estimate on the same layout
(``make ir-final``, the platform's grid resistances) reads higher, 1.79% on VDD and
1.97% on VSS (run r51), and is not judged.

Clocks
------

``clk_core`` runs at 0.952 ns in operation and at 10 ns in scan shift.
``pclk`` runs at 10 ns and is asynchronous to ``clk_core``, so no path
between the two needs balancing. The chip tree must deliver each clock to
its pin early by the block's insertion. The port budgets count from the
mean arrival at the block's registers, so that mean is what the chip
balances against the registers that face the block. On run r51 sign-off
found every ``clk_core`` port register within 19.9 ps of that mean at SS
(limit 47.6 ps), and the clock slew at the registers 25.8 ps at most (at
TT, limit 60 ps).

The constraints assume a ``BUFx4_ASAP7_75t_R`` at every input, the clock
pins included, which gives the slew at the pin in the table. The trunk
report reads the same functional constraints, so its figures assume the
same driver. The figures are the arrivals at the registers and SRAM clock
pins of run r51, with the constraints' derates of 5% (earliest early
arrival, mean of the midpoints between early and late, and latest late
arrival).

========  ======  ==========  ===============  ===============  ===============
Clock     Corner  Pin slew    Minimum (ps)     Mean (ps)        Maximum (ps)
========  ======  ==========  ===============  ===============  ===============
clk_core  SS      20.5 ps     276.3            324.2            373.2
clk_core  TT      13.8 ps     214.3            248.5            289.2
clk_core  FF      10.5 ps     178.8            208.1            245.0
pclk      SS      40.4 ps     68.2             74.6             81.1
pclk      TT      26.7 ps     50.6             55.3             60.2
pclk      FF      19.5 ps     41.8             45.7             49.9
========  ======  ==========  ===============  ===============  ===============

On run r51 the latest ``clk_core`` leaf is a register at every corner. The
earliest is a register at FF, but at SS and TT it is the write clock pin
of lane 2's data RAM 5 (``g_lane[2].u_lane.u_bank.g_data[5].u_data.u_macro``,
pin ``wclk``), so at those corners the table's minimum is that pin's. The
SRAM clock pins are clocked ahead of their region's registers on purpose
(design plan, section Clocks), and at SS their mean arrival is 17.1 to 30.3
ps ahead of their lane's mean. The models give the same insertion without
derates as their minimum and maximum clock tree paths (on run r51 at the pin
slews above, 287.4 to 349.8 ps at SS, 223.4 to 271.7 ps at TT and 186.0 to
230.5 ps at FF for ``clk_core``). Liberty has no place for the mean, so each
model states it in a comment in the clock pin.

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
host tap inputs at SS on run r51 read ``-max 777.48`` (430 ps and the late
mean arrival, 347.48 ps) and ``-min 300.9`` (the early one). The late
arrival is added where the outside's side of the path is late (an input's
maximum, an output's minimum) and the early one elsewhere, so the budgets
keep the derates of the clock path that sign-off gave them. The comment
where the budgets start states the three arrivals of each clock at that
corner.

Sign-off itself measures the budgets against one register near the mean,
and credits the clock path that the port's own register shares with it. The
written files give no such credit, so they are mostly tighter. On run r51
the tightest port check in the functional mode was 34.69 ps tighter than
sign-off's at SS (``scan_out[15]`` setup), 34.78 ps at TT
(``dst_wdata[248]`` hold) and 24.92 ps at FF (``scan_out[12]`` setup).
Sign-off's register does not sit exactly at the mean arrival (0.77 ps from
it at SS on run r36, not measured again on run r51), and a path from an
input to an output meets that distance at both ends. The paths from
``rst_core_n`` to the readies and valids that it gates are such paths, and
on run r51 the written files were at most 0.19 ps looser than sign-off on
them (at TT, ``src_arvalid`` and ``dst_bready``). The abstract check allows
2 ps for this. On run r36 they were up to 1.54 ps looser at SS, and the
check, which then allowed 1.5 ps, failed on 25 of these port checks.

Constraints at each corner
--------------------------

The budgets are the same at every corner, but the mean arrival that they
count from is not, because the block's own tree is slower at SS than at FF.
The same budget is therefore a larger port delay at SS, and each mode has
one file for each corner. The three files of a mode are the same but for the
port delays, and each of those differs between corners by exactly its
clock's change in arrival (the view check holds both). On run r51, in ps:

======  ==============  =============  ==========  =========  ======================
Corner  clk_core early  clk_core late  pclk early  pclk late  Host tap input maximum
======  ==============  =============  ==========  =========  ======================
SS      300.90          347.48         68.54       80.60      777.48
TT      231.08          265.90         51.00       59.65      695.90
FF      193.85          222.36         42.25       49.23      652.36
======  ==============  =============  ==========  =========  ======================

Chip timing must read, at each corner, that corner's file of the mode that
it times, one file to each corner or scene. One file read at every corner
would be wrong in both directions. The SS file read at FF, for example,
puts each ``clk_core`` input 125.12 ps later than its budget allows for
setup, and relaxes its hold by 107.05 ps (300.90 against 193.85 ps).

We do not hand over one file a mode with the budgets counted from a budget
clock whose latency the chip would set at each corner, because the reset
pins' crossing bounds ignore clock latency and would then drop the budget
clock's latency too. On a scratch copy of the functional file at SS (run
r42, the same layout), with ``rst_core_n``'s budget on a virtual clock that had the SS
arrivals as its source latency, the pin's checks against ``clk_core`` came
out as before, but its bound into ``pclk`` read 484.90 ps of slack against
137.42 ps, looser by the whole late arrival (347.48 ps). ``presetn``'s bound
into ``clk_core`` is written the same way and was not tried.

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
path from each reset pin to these outputs, which the models carry. On run
r51 the tightest is ``rst_core_n`` to ``host_wr_ready``, with 56.6 ps of
setup slack at SS in sign-off. The synchronizers' clear-to-output arcs are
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
``clk_core`` to ``pclk``, is carried the same way. On run r51 both read a
few ps tighter through the models than flat (section Timing models).

The regional clock gates are forced on from registers, one edge after the
core reset asserts and for two edges after its release, and while
CTRL.CLOCK_FORCE is set. No gate enable is therefore timed from the reset
pin or the synchronizer (section Clock trunk).

The minimum assertion is 4 ``pclk`` cycles (40 ns) for each reset, and the
longer of the two when both are asserted. After the release the ports
accept transfers from the fourth ``clk_core`` cycle, and ``apb_pready``
stays low until the second ``pclk`` edge.

Scan
----

=======================================  ========  ==================================================
Ports                                    Clock     Chains
=======================================  ========  ==================================================
``scan_en``                              none      Shift enable, held low in functional operation
``scan_in[15:0]``, ``scan_out[15:0]``    clk_core  Chains 0 to 15, with 1,623 flops in chains 0 to 7
                                                   and 1,622 in chains 8 to 15 (run r51)
``scan_in[16]``, ``scan_out[16]``        pclk      Chain 16, with 122 flops (run r51)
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
of every scan flop (26,082 on run r51) and of the 4 regional clock gates.
On run r51:

===============================  ========================  ===============================================
Figure                           Value                     Pin
===============================  ========================  ===============================================
Latest arrival                   1127.30 ps, rising        ``g_lane[2].u_read_stage.out_data[242]$_DFF_P_``
Earliest arrival                 596.49 ps, falling        ``g_lane[0].u_read_stage.out_data[360]$_DFF_P_``
Change before the next edge      at least 984.49 ps        ``u_config.u_status_receive.data[13]$_DFFE_PP_``
                                                           (``pclk``)
Change after the last edge       from 219.95 ps before it  ``g_lane[0].u_lane.u_r_buffer.data_q[0][31]``
                                                           ``$_SDFFE_PP0P_`` (``clk_core``)
===============================  ========================  ===============================================

The last two count from the clock edges at the block's pins and include the
clock insertion, the flops' setup and hold and the constraints' uncertainty
(30 ps and 8 ps). The tester must therefore change ``scan_en`` at least
985 ps before the next edge of either clock at the block's pins, which is
about a tenth of the 10 ns shift period. A change at or after the last
edge is safe at SS by 220 ps. The arrivals assume the constraints'
``BUFx4_ASAP7_75t_R`` at the pin (37.2 ps into the pin's 25.6 fF at SS),
and the chip's own driver changes them by its difference. The block has no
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
capacitance (inputs) and that of its clock pin. On run r51 that is 6.9 ps
for a ``clk_core`` output and 53.7 ps for ``host_wr_addr[19]``.

A port's worst slack can hide a miss into its other clock, so an input
whose paths reach both clocks (``rst_core_n`` and ``presetn``) is also
compared into each clock on its own, with that clock pin's capacitance in
the tolerance.

On run r51 every port passes, and the check lists no open miss. The
largest differences are on heavily loaded inputs, where the models read the
setup slack of ``host_wr_addr[19]`` 10.95 ps low at SS, 8.64 ps at TT and
6.38 ps at FF.

The models of earlier builds read two reset paths looser than flat timing,
and the check listed them as open. The worst path from ``rst_core_n`` in
scan shift runs through the clear-to-output arc of the core reset
synchronizer (``u_always_on.u_core_reset_sync.stage_last``, RESETN to QN)
into the first stage of the ``pclk`` side's synchronizer
(``u_config.u_core_up_sync.stage_first``), under the 952 ps bound from
``clk_core`` to ``pclk``, which ignores clock latency. The model writer
subtracts the capturing register's clock latency from every setup arc, also
under such a bound, so the arc of ``rst_core_n`` against ``pclk`` lacked
that register's early clock arrival (48.1 ps at SS). The case analysis on
``scan_en`` plays no part: both modes' models carry the same arc, and in
the functional mode the pin's setup into ``clk_core`` (9.5 ps of slack at
SS) hid it. ``presetn``'s arc against ``clk_core``, under its own 4,952 ps
bound, lacked the ``clk_core`` latency in the same way. The model step now
writes a second model with ideal clocks and takes from it the setup arcs of
every input whose paths into a clock end on a max delay. With ideal clocks
the registers see no clock slew, which raises their setup time by a few ps,
so these arcs read a little tighter than flat timing. Setup slack on run
r51, in ps:

==============  ============  ======  ======  =================  ===============
Pin             Into          Corner  Flat    Model before       Model now
==============  ============  ======  ======  =================  ===============
``presetn``     ``clk_core``  SS      536.67  831.36 (+294.69)   528.17 (-8.50)
``presetn``     ``clk_core``  TT      668.19  891.19 (+223.00)   663.83 (-4.36)
``presetn``     ``clk_core``  FF      742.16  925.55 (+183.39)   737.60 (-4.56)
``rst_core_n``  ``pclk``      SS      137.42  192.19 (+54.77)    134.26 (-3.16)
``rst_core_n``  ``pclk``      TT      305.78  348.27 (+42.49)    303.07 (-2.71)
``rst_core_n``  ``pclk``      FF      395.89  432.10 (+36.21)    394.14 (-1.75)
==============  ============  ======  ======  =================  ===============

The figures are the same in both modes. ``make abstract-check-case`` runs
the check on the functional model at SS as the writer gives it, where it
must fail on these two pins alone, ``rst_core_n`` in its row for ``pclk``.

On a copy of the SS model with the clock-to-output arcs of ``cpl_data``
made 10 ps late, the check fails on those 32 ports alone, in setup and in
hold (64 failures on run r51).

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
its gate. The trunk tables list the arrival at every trunk cell, gate and
leaf, found by walking the clock nets from the pin, so they follow any
change to the trunk. Positions are cell origins. Arrivals in this section
are late arrivals at SS unless stated, as the trunk report counts them.

==================================  ======================  =================  ==========
Trunk cell (run r51)                Cell                    Position (um)      Input (ps)
==================================  ======================  =================  ==========
``clk_core_root_buffer``            BUFx16f_ASAP7_75t_SL    143.37, 139.72     6.3
``clk_core_lane0_arm_buffer``       BUFx12f_ASAP7_75t_SL    148.18, 93.56      37.9
``clk_core_lane1_arm_buffer``       BUFx6f_ASAP7_75t_SL     148.93, 93.56      37.9
``clk_core_lane2_arm_buffer``       BUFx12f_ASAP7_75t_SL    148.93, 94.09      38.0
``clk_core_shared_arm_buffer``      BUFx6f_ASAP7_75t_SL     148.28, 93.02      37.9
``clk_core_always_on_arm_buffer``   BUFx12f_ASAP7_75t_SL    146.50, 93.02      37.8
``clk_core_lane0_tap_buffer``       BUFx6f_ASAP7_75t_SL     142.78, 94.09      57.1
``clk_core_lane1_tap_buffer``       BUFx6f_ASAP7_75t_SL     151.58, 94.09      57.3
``clk_core_lane2_tap_buffer``       BUFx6f_ASAP7_75t_SL     153.68, 94.09      56.9
``clk_core_shared_tap_buffer``      BUFx6f_ASAP7_75t_SL     150.77, 93.28      57.0
==================================  ======================  =================  ==========

The trunk nets to the gates carry the rule ``clock_trunk``, double width
and double spacing on M4 to M7 (9 nets on run r51). The always-on arm and
the trees below the gates are routed on the default rule.

Gate inputs on run r51 (ps):

======  =====  =====  =====  ======  ======
Corner  lane0  lane1  lane2  shared  Spread
======  =====  =====  =====  ======  ======
SS      72.1   72.5   71.8   72.0    0.7
TT      56.3   56.3   56.1   56.0    0.4
FF      48.6   48.4   48.5   48.0    0.6
======  =====  =====  =====  ======  ======

Leaves of each region on run r51 (late arrivals, ps):

=========  =============  ======  ==============================  ==============================
Region     Flops          SRAMs   SS minimum, mean, maximum       FF minimum, mean, maximum
=========  =============  ======  ==============================  ==============================
always_on  420            0       337.0, 341.0, 345.3             206.9, 211.1, 215.1
lane0      4,062          21      329.7, 356.4, 372.4             208.5, 224.8, 238.2
lane1      4,062          21      331.9, 355.8, 373.2             206.1, 225.8, 245.0
lane2      4,062          21      315.9, 354.5, 372.1             207.2, 229.9, 244.8
shared     13,362         1       324.9, 340.2, 362.3             204.7, 218.6, 237.4
pclk       130            0       80.1, 80.6, 81.1                48.7, 49.2, 49.9
=========  =============  ======  ==============================  ==============================

Against the specification's limits on run r51 (trunk report):

==========================  ============  ==========  ============  ==========  =========
Figure                      SS            SS margin   FF            FF margin   Limit
==========================  ============  ==========  ============  ==========  =========
clk_core insertion          373.2 ps      6.8 ps      245.0 ps      135.0 ps    380 ps
clk_core skew               57.3 ps       2.7 ps      40.3 ps       19.7 ps     60 ps
Gate input spread           0.7 ps        24.3 ps     0.6 ps        24.4 ps     25 ps
==========================  ============  ==========  ============  ==========  =========

Each gate's enable is launched by a register at the leaves and checked at
the gate's own input, earlier by the whole subtree, so it loses that delay
from its cycle. Since the gates are forced on from registers, the latest
start of every gate on run r51 is the CLOCK_FORCE register, with the
synchronizers counted or not. The figures are from the functional mode at
SS.

======  ===============================================  ===========  ==========
Gate    Latest start                                     Lost (ps)    Slack (ps)
======  ===============================================  ===========  ==========
lane0   ``u_config.cfg_clock_force``                     281.11       164.37
lane1   ``u_config.cfg_clock_force``                     280.88       172.10
lane2   ``u_config.cfg_clock_force``                     281.39       160.76
shared  ``u_config.cfg_clock_force``                     281.30       150.83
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

Sign-off's static IR check leaves 0.11 points of margin on VSS (1.89% on
run r51), and it assumes the bump map above. ``make
handoff`` took 1 minute 20 seconds on run r42's layout from an empty
``build/handoff`` (``make -j 3``, four threads a session), and its three
failing cases 6 seconds more. The scan chains of the handed-off netlist are
checked by the scan shift simulation of the final netlist (``make
scan-shift-final``), not by ``make handoff``. The tolerance of the abstract
check is a bound, not a measured error, so a model error of up to 6.9 ps on
a ``clk_core`` output, and more on a heavily loaded input, would pass it.
The chip tree's own slew at the clock pins was not varied, and every figure
above assumes the constraints' driver.

Outputs are not compared into each clock on its own, because a search from a
whole clock takes about 0.15 s a port in flat timing. On run r51 no output
of any model has arcs from both clocks, so nothing can hide there now. The
reset pins' setup arcs into the other clock read 1.8 to 8.5 ps tighter than
flat timing, in part because the ideal-clock model sees no clock slew at the
registers. That is a reading, not a bound. Their hold arcs into the other
clock are left as the writer gives them, with the latency credited. This
does not matter, because hold between the two clocks is a false path in the
constraints. ``scan_en`` was timed at SS alone, so the 220 ps by which a
change at the last edge is safe is not known at FF, where the insertion and
the buffer tree are both faster. The budget clock was tried on
``rst_core_n`` alone.
