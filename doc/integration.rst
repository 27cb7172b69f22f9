Occlusion-PME integration notes
===============================

Occlusion-PME reaches the chip as one hardened block in ASAP7. It has two
clocks (``clk_core`` at 1.05 GHz and the APB clock ``pclk`` at 100 MHz, the
two asynchronous), one reset for each clock, 17 scan chains and one supply
pair, VDD and VSS, fed from bumps above the block. The chip places it from
its LEF, times it by its Liberty models or flat from its netlist and SPEF,
and merges its GDS.

Every figure below names the run that made it. Figures of run r25 come from
``make handoff`` on the routed layout of commit b873268. The outline, the
pins and the clock figures all change with the next layout (a die of about
285.1 x 142.55 um), and every one of them is printed again by ``make
handoff-figures`` from the views of that layout (section Figures and their
sources).

Views
-----

``make handoff`` writes the views into ``build/handoff/`` (``BUILD`` moves
the folder) from the database that the layout's ``final.def`` was written
from, and checks them. It needs the layout of ``make final``. On run r25's
layout it took 2 minutes 56 seconds and 3 minutes 58 seconds in two runs
from scratch on four threads.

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
``occlusion_pme_SS.spef``                 Parasitics of every signal net, for SS; ``_TT`` and
                                          ``_FF`` for the other corners
``occlusion_pme_func_SS.sdc``             Constraints of the functional mode at SS, read without
                                          any script of ours; one file for each mode and corner
``occlusion_pme_func_SS.lib``             Timing model of the functional mode at SS (0.63 V,
                                          100 C); likewise ``scan_shift`` and TT (0.70 V, 25 C)
                                          and FF (0.77 V, 0 C)
``trunk/trunk_func_SS.csv``               Clock arrival at every trunk cell, gate and leaf, for
                                          each mode and corner (section Clock trunk)
``trunk/gates_func_SS.csv``               Enable timing of each regional gate, likewise
========================================  =====================================================

ASAP7 has one set of extraction rules, so the three SPEF files are the same
file (one checksum). Extraction runs without the option that keeps
connection faults, and a layout with a short or an open stops it. Run r25
extracted clean at every corner. The models of the two modes differ by
1 ps at most on run r25 (at SS, in the clock pin's pulse width, minimum
period and fall insertion, and in one hold arc of ``src_rvalid``), because
the scan paths are in both. Both are written, so that a chip timing scan
shift reads that mode's own model.

``make handoff`` runs three checks and fails if any fails.

=====================  ==============================================================================
Check                  What must hold
=====================  ==============================================================================
View check             Every view is present and not empty. LEF and models have exactly the
                       netlist's ports with their directions, every signal pin touches the outline,
                       VDD and VSS have pins on M8 and M9, M8 and M9 are free of obstructions and
                       M1 to M7 are obstructed. Every model has arcs on ``clk_core``.
Identity check         The GDS equals the one named by the sign-off configuration, byte for byte.
                       The database has the checksum recorded when ``final.def`` was written, and
                       a DEF written again from it equals ``final.def``, but for the writer's
                       stamp. Where the build holds the report of a whole sign-off run, both files
                       match the checksums that it records (they did on run r25).
Abstract check         The port paths agree, through each model and flat (below), and the written
                       constraints are nowhere looser than sign-off's own.
=====================  ==============================================================================

``make handoff-check-case``, ``make handoff-identity-case`` and ``make
abstract-check-case`` run each check on bad inputs, on which it must fail.
The DEF comparison alone would not do, because on run r25 the database
before the final stage writes the same DEF as the final one, yet extracts
slightly differently.

Note that the three SRAM macros (``fakeregfile_128x64``,
``fakeram7_128x64`` and ``fakeram_256x128``, 34 instances) are empty cells
in the GDS, because the kit ships no layout for them. The chip must merge
the memories' own layouts under those names.

Outline and pins
----------------

On run r25 the block is 282.938 um wide and 143.629 um high (40,638 um2),
with its origin at the lower left corner. Every signal pin is 24 nm wide and
84 nm deep, on a pitch of 0.096 um along its edge. The ports are described
in the interface specification.

=======  =====  =====  =====================  ===========================================
An input's capacitance in the models includes its wire inside the block. On
run r25 at SS the median input loads its driver with 1.8 fF. 95 inputs, most
of them host tap, descriptor and read data bits, load it with 10 fF or more
(19.2 fF on ``host_wr_addr[22]``), and ``scan_en`` with 27.9 fF.

Power
-----

The block has no ring. Its supply pins are the straps of its M8 and M9
mesh: on run r25, 27 M8 and 54 M9 straps of VDD and 27 M8 and 53 M9 straps
of VSS. The M9 straps are 1.6 um wide and run north to south over the core,
the two nets alternating at 2.6 um. The mesh reaches the cells through via
ladders. The LEF leaves M8 and M9 free apart from these pins, so the chip
grid can cross the block on either layer and drop vias onto its straps. The
supply is 0.70 V at TT.

Static IR drop is judged with the chip's bumps assumed as 16 um pads on a
40 um pitch for each rail, the VSS array offset from the VDD array by half a
pitch in both directions and the whole centred on the die. On run r25 that
puts 21 pads of each rail over the block, the first VDD pad centred at
(11.469, 21.814) um and the first VSS pad at (31.469, 41.814) um. The feed
points under the pads are in ``signoff/power_sources.toml``, which ``flow/
bumps.tcl`` writes from the floorplan and ``make power-sources`` holds equal
to it. A chip bump map that differs must be judged again.

Drops in a hierarchy add. The specification allows the block 2% of static
drop on each rail (14 mV at 0.70 V), counted from its own supply pins, where
it assumes the full supply, to its cells. The chip's grid and bumps must
therefore bring the supply to the block's pins within what the chip's total
budget leaves after the block's 2%. Note that run r25 misses the block's own
limit at macro supply pins (2.48% on VDD, 2.36% on VSS), with the macro
powers that the sign-off configuration assumes, and the item is open.

Clocks
------

``clk_core`` runs at 0.952 ns in operation and at 10 ns in scan shift.
``pclk`` runs at 10 ns and is asynchronous to ``clk_core``, so no path
between the two needs balancing. The chip tree must deliver each clock to
its pin early by the block's insertion. The port budgets count from the
mean arrival at the block's registers, so that mean is what the chip
balances against the registers that face the block.

The constraints assume a ``BUFx4_ASAP7_75t_R`` at every input, the clock
pins included, which gives the slew at the pin in the table. The trunk
report reads the same functional constraints, so its figures assume the
same driver. The figures
are the arrivals at the registers and SRAM clock pins of run r25, with the
constraints' derates of 5% (earliest early arrival, mean of the midpoints
between early and late, and latest late arrival).

========  ======  ==========  ===============  ===============  ===============
Clock     Corner  Pin slew    Minimum (ps)     Mean (ps)        Maximum (ps)
========  ======  ==========  ===============  ===============  ===============
clk_core  SS      20.4 ps     283.9            328.1            375.9
clk_core  TT      13.8 ps     214.1            253.4            294.2
clk_core  FF      10.4 ps     175.8            213.3            253.2
pclk      SS      29.3 ps     60.7             67.4             74.9
pclk      TT      19.5 ps     46.2             51.4             57.2
pclk      FF      14.4 ps     39.0             43.4             48.4
========  ======  ==========  ===============  ===============  ===============

The earliest ``clk_core`` leaf is an SRAM clock pin, which is clocked ahead
of its region's registers on purpose (design plan, section Clock tree), and
the latest is a register. The models give the same insertion without
derates as their minimum and maximum clock tree paths (on run r25 at the
pin slews above, 295.1 to 352.5 ps at SS, 222.8 to 276.6 ps at TT and 182.9
to 238.4 ps at FF for ``clk_core``). Liberty has no place for the mean, so
each model states it in a comment in the clock pin.

Constraints and port budgets
----------------------------

Each port budget counts from the mean arrival of its clock at the block's
registers. The table gives the budgets of the functional mode, in ps: an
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
Scan                             ``scan_in[15:0]``, ``scan_out[15:0]``     clk_core  300    300
Scan                             ``scan_in[16]``, ``scan_out[16]``         pclk      300    300
===============================  ========================================  ========  =====  ======

In scan shift the scan ports get 3000 ps and every other port keeps its
functional budget. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loads 5 fF.

The written SDC files (one for each mode and corner) hold what the
constraints of ``constraints/`` hold, in the same order and with the same
comments, so every exception keeps its reason: the clocks, their
uncertainty (30 ps setup, 8 ps hold), the derates (5%, and 10% on the SRAM
macros, whose timing views are typical only), case analysis on ``scan_en``,
drivers and loads, and the bounds on the resets and on the crossings between
the two clocks. The timer must time through the preset and clear arcs of
the reset synchronizers, which the files ask for with OpenSTA's
``sta_preset_clear_arcs_enabled``.

In the written files each budget has the mean arrival of its corner added,
since a port delay counts from the clock's edge at the port. For example the
host tap inputs at SS read ``-max 782.15`` (430 ps and the late mean
arrival, 352.15 ps) and ``-min 304.1`` (the early one). The late arrival is
added where the outside's side of the path is late (an input's maximum, an
output's minimum) and the early one elsewhere, so the budgets keep the
derates of the clock path that sign-off gave them. The comment where the
budgets start states the three arrivals of each clock at that corner.

Sign-off itself measures the budgets against one register near the mean,
and credits the clock path that the port's own register shares with it. The
written files give no such credit. On run r25 they time the inputs within
0.4 ps of sign-off and the outputs up to 35.7 ps tighter at SS (31.4 ps at
TT, 18.6 ps at FF, the scan outputs at the far end).

Resets
------

Each reset is asserted synchronously to its own clock at the block's pin:
``rst_core_n`` within 300 ps of the mean arrival of ``clk_core`` and
``presetn`` within 4 ns of that of ``pclk``. Inside, each is released through
a reset synchronizer (``pme_reset_sync``), so the release needs no timing
from the chip. The constraints of run r25 still bound the assertion by one
period of each clock with clock latency ignored. Those bounds go with the
new budgets, and the views written after the change carry the budgets.

When ``rst_core_n`` is asserted, ``host_wr_ready``, ``desc_ready``,
``src_arvalid``, ``src_rready``, ``dst_awvalid``, ``dst_wvalid``,
``dst_bready`` and ``cpl_valid`` fall in the same cycle, and when
``presetn`` is asserted ``apb_pready`` does. The minimum assertion is 4
``pclk`` cycles (40 ns) for each reset, and the longer of the two when both
are asserted. After the release the ports accept transfers from the fourth
``clk_core`` cycle, and ``apb_pready`` stays low until the second ``pclk``
edge. The interface specification, section Resets, gives the whole
behaviour.

Scan
----

=======================================  ========  ==================================================
Ports                                    Clock     Chains
=======================================  ========  ==================================================
``scan_en``                              none      Shift enable, held low in functional operation
``scan_in[15:0]``, ``scan_out[15:0]``    clk_core  Chains 0 to 15, with 1,607 flops in chains 0 to 9
                                                   and 1,606 in chains 10 to 15 (run r25)
``scan_in[16]``, ``scan_out[16]``        pclk      Chain 16, with 122 flops (run r25)
=======================================  ========  ==================================================

Shift runs at 100 MHz on both clocks. Every stage inverts, because the
kit's scan flop has only an inverting output, so a chain of odd length
returns its pattern inverted. The chains' first and last flops and the
regions that they pass are listed in ``build/layout/scan_chains.tsv``.
``scan_en`` is held by case analysis in both modes, low in the functional
mode and high in scan shift, so no path from it is timed. The tester must
therefore change ``scan_en`` only while both clocks are stopped, or allow
it a whole shift period (10 ns) before the next edge. The block has no
capture mode of its own.

Timing models
-------------

Each model is written in a session with its corner alone, because with
several corners loaded every model takes the slow corner's
clock-to-output. The models come from the written constraints without
``set_driving_cell``, which the model writer would count into every arc.
Their arcs are nominal, so the chip must apply its derates to the
``occlusion_pme`` cell as to any other cell (the block's are 5%). They
carry no clock uncertainty. The model writer leaves out exceptions given
with ``-to``, which here are only the bounds on the crossings inside the
block.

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
capacitance (inputs) and that of its clock pin, which is 6.7 ps for a
``clk_core`` output and 47.2 ps for ``host_wr_addr[22]``.

On run r25 every port passes but the listed ones. The largest differences
are on heavily loaded inputs, where the models read the setup slack 8.6 ps
low at SS (``host_wr_addr[22]``), 6.7 ps at TT and 5.5 ps at FF, and the
hold slack up to 7.1 ps high at SS (5.2 ps at FF). The outputs agree within
1.2 ps at every corner. The
listed misses (``tests/abstract_open``) all come from the latency-free
bounds on the resets: the models turn the bound on ``rst_core_n`` into a
setup check against ``clk_core``, 185 ps looser than flat at SS, and the
written budgets bound reset assertion to the gated readies and valids by
the early clock arrival looser than sign-off does. With the reset budgets
above these rows no longer miss, and they must then go from the list. On a
copy of the SS model with the clock-to-output arcs of ``cpl_data`` made
10 ps late, the check fails on those 32 ports alone, in setup and in hold.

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
Trunk cell (run r25)                Cell                    Position (um)      Input (ps)
==================================  ======================  =================  ==========
``clk_core_root_buffer``            BUFx16f_ASAP7_75t_SL    141.80, 140.81     6.2
``clk_core_lane0_arm_buffer``       BUFx12f_ASAP7_75t_L     142.13, 93.83      37.1
``clk_core_lane1_arm_buffer``       BUFx4_ASAP7_75t_L       142.26, 93.28      36.9
``clk_core_lane2_arm_buffer``       BUFx16f_ASAP7_75t_SL    142.29, 94.09      37.1
``clk_core_shared_arm_buffer``      BUFx4_ASAP7_75t_L       141.24, 93.56      37.0
``clk_core_always_on_arm_buffer``   BUFx12f_ASAP7_75t_L     140.24, 93.02      37.1
``clk_core_lane0_tap_buffer``       BUFx6f_ASAP7_75t_SL     77.71, 93.83       71.2
``clk_core_lane1_tap_buffer``       BUFx6f_ASAP7_75t_SL     140.89, 94.09      71.5
``clk_core_lane2_tap_buffer``       BUFx6f_ASAP7_75t_SL     195.80, 93.83      69.4
``clk_core_shared_tap_buffer``      BUFx6f_ASAP7_75t_SL     144.13, 93.28      71.3
==================================  ======================  =================  ==========

The nets from the root to the gates carry the rule ``clock_trunk``, double
width and double spacing on M4 to M7 (9 nets on run r25). The ungated arm's
output and the nets of the trees below the gates carry the tree builder's
rule ``CTS_NDR_0``, double spacing at the default width (25 nets).

Gate inputs on run r25 (ps):

======  =====  =====  =====  ======  ======
Corner  lane0  lane1  lane2  shared  Spread
======  =====  =====  =====  ======  ======
SS      90.0   87.7   88.2   87.4    2.7
TT      69.7   67.4   69.8   67.2    2.6
FF      59.0   56.5   60.6   56.4    4.2
======  =====  =====  =====  ======  ======

Leaves of each region on run r25 (late arrivals, ps):

=========  =============  ======  ==============================  ==============================
Region     Flops          SRAMs   SS minimum, mean, maximum       FF minimum, mean, maximum
=========  =============  ======  ==============================  ==============================
always_on  418            0       339.9, 354.5, 364.8             203.3, 208.7, 216.6
lane0      3,978          21      328.0, 353.4, 371.1             201.4, 226.0, 239.2
lane1      3,978          21      324.8, 351.2, 375.9             200.6, 218.8, 245.4
lane2      3,978          21      326.2, 350.1, 362.8             207.8, 225.2, 235.4
shared     13,362         1       326.8, 352.5, 373.7             213.8, 233.1, 253.3
pclk       130            0       71.9, 73.2, 74.9                45.4, 46.7, 48.4
=========  =============  ======  ==============================  ==============================

Against the specification's limits on run r25 (trunk report):

==========================  ============  ==========  ============  ==========  =========
Figure                      SS            SS margin   FF            FF margin   Limit
==========================  ============  ==========  ============  ==========  =========
clk_core insertion          375.9 ps      4.1 ps      253.3 ps      126.7 ps    380 ps
clk_core skew               51.0 ps       9.0 ps      52.6 ps       7.4 ps      60 ps
Gate input spread           2.7 ps        22.3 ps     4.2 ps        20.8 ps     25 ps
==========================  ============  ==========  ============  ==========  =========

Each gate's enable is launched by a register at the leaves and checked at
the gate's own input, earlier by the whole subtree, so it loses that delay
from its cycle. The latest start of every gate is the core reset
synchronizer's last stage, because reset forces every gate on. The table
also gives the latest start outside the synchronizers. Both are from the
functional mode at SS on run r25.

======  ===============================================  ===========  ==========
Gate    Latest start                                     Lost (ps)    Slack (ps)
======  ===============================================  ===========  ==========
lane0   ``u_always_on.u_core_reset_sync.stage_last``     281.8        64.8
lane0   ``u_config.cfg_clock_force``                     283.1        227.4
lane1   ``u_always_on.u_core_reset_sync.stage_last``     284.4        159.1
lane1   ``u_config.cfg_clock_force``                     285.7        324.9
lane2   ``u_always_on.u_core_reset_sync.stage_last``     283.3        158.9
lane2   ``u_config.cfg_clock_force``                     284.6        325.3
shared  ``u_always_on.u_core_reset_sync.stage_last``     284.7        170.5
shared  ``u_queue.skid_count[1]``                        289.3        245.0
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
Time of ``make handoff``                 the target's own run time, and the ``TIME`` lines it prints
Outline, area                            ``FIGURE outline_um``, ``FIGURE area_um2``
Pins by edge, spans, pitch, shape        ``FIGURE pins_north`` and the other edges
Clock pin positions                      ``FIGURE pin_clk_core``, ``FIGURE pin_pclk``
Input capacitances                       the models' pin capacitances (``occlusion_pme_func_SS.lib``)
Supply straps                            ``FIGURE straps_VDD_M8`` and the three others
Bumps over the block, first pads         ``FIGURE bumps_VDD``, ``FIGURE bumps_VSS``
Static IR drop                           ``runs/signoff.csv`` of the whole sign-off run
Pin slew, insertion table                ``FIGURE port_slew_*``, ``FIGURE insertion_*``
Models' clock tree paths                 ``FIGURE model_tree_*``
Mean, early and late arrivals            ``FIGURE arrival_*``, and each written SDC's comment
Written budgets against sign-off's       ``FIGURE abstract_check ... sdc``
Abstract check differences               ``FIGURE abstract_check ... abstract``
Scan chain lengths                       ``FIGURE scan_chains_*``
Trunk cells, positions, inputs           ``TRUNK ... cell`` lines
Rules on trunk and tree nets             the DEF's ``NONDEFAULTRULES`` and nets (not printed)
Gate inputs and spread                   ``TRUNK ... gate`` lines, ``CLOCK`` lines of the trunk report
Leaves of each region                    ``TRUNK ... region`` lines, ``CLOCK`` lines
Insertion, skew and margins              ``CLOCK clk_core insertion`` lines of the trunk report
Gate enables                             ``TRUNK ... enable`` lines
=======================================  ============================================================

Not checked
-----------

The block is not signed off: static IR drop is open on run r25. The scan
chains of the handed-off netlist are checked by the scan shift simulation
of the final netlist (``make scan-shift-final``), not by ``make handoff``.
The tolerance of the abstract check is a bound, not a measured error, so a
model error of up to 6.7 ps on a ``clk_core`` output, and more on a heavily
loaded input, would pass it. The chip tree's own slew at the clock pins was
not varied: every figure above assumes the constraints' driver.
