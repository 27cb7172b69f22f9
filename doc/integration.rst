Occlusion-PME integration notes
===============================

Occlusion-PME reaches the chip as one hardened block in ASAP7. It has two
clocks (``clk_core`` at 1.05 GHz and the APB clock ``pclk``), two
asynchronous resets, 17 scan chains and one supply pair, VDD and VSS, fed
from bumps above the block. The chip places it from its LEF, times it by its
Liberty models or flat from its netlist and SPEF, and merges its GDS.
Figures below are read from the views that ``make handoff`` wrote from the
build of commit b873268 (run r25).

Views
-----

``make handoff`` writes the views of the routed layout into
``build/handoff/`` (``BUILD`` moves the folder) and checks them. It needs
the layout of ``make final`` and takes about two minutes on four threads.

==================================  =========================================================
File                                Contents
==================================  =========================================================
``occlusion_pme.gds``               The routed layout with the standard cells merged
``occlusion_pme.lef``               Outline, signal pins on M4 and M5, VDD and VSS on the M9
                                    straps, and M1 to M9 blocked over the whole outline
``occlusion_pme.v``                 Netlist of the routed layout, with the scan chains and the
                                    clock tree, without fill and tap cells
``occlusion_pme_SS.lib``            Timing model of the functional mode at SS (0.63 V, 100 C)
``occlusion_pme_TT.lib``            The same at TT (0.70 V, 25 C)
``occlusion_pme_FF.lib``            The same at FF (0.77 V, 0 C)
``occlusion_pme_SS.spef``           Parasitics of every signal net, for SS
``occlusion_pme_TT.spef``           The same for TT
``occlusion_pme_FF.spef``           The same for FF
``occlusion_pme_func.sdc``          Constraints of the functional mode, with propagated clocks
``occlusion_pme_scan_shift.sdc``    Constraints of scan shift, with propagated clocks
==================================  =========================================================

The check fails when a view is missing or empty, when the LEF or a Liberty
model has other pins or directions than the netlist's ports, when the LEF
has no VDD or VSS pin on M9, or when a model has no timing arc on
``clk_core``. ``make handoff-check-case`` runs it on a broken set of views
that must fail each of these rules.

Each model is written in a session with its corner alone, because with
several corners loaded every model takes the slow corner's clock-to-output.
The models come from the functional constraints without
``set_driving_cell``, which the model writer would count into every arc.
They carry the block's derates (5%, and 10% on the SRAM macros, whose timing
views are typical only) but no clock uncertainty. A chip that derates the
``occlusion_pme`` cell again counts the derate twice on its clock-to-output
and reset arcs, which is pessimistic. The model writer leaves out exceptions
given with ``-to``. Here these are only the bounds on the crossings between
``pclk`` and ``clk_core`` inside the block, and the reset inputs keep bounds
of their own.

Note that the three SRAM macros (``fakeregfile_128x64``,
``fakeram7_128x64`` and ``fakeram_256x128``, 34 instances) are empty cells
in the GDS, because the kit ships no layout for them. The chip must merge
the memories' own layouts under those names.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
values, up to rounding in the fifth digit. With these parasitics the
functional mode's worst setup slack at SS reads 31.1 ps, against 28.3 ps
with sign-off's own extraction of the same layout. If the router ever
leaves an open fault that touches a net's metal, extraction refuses the
layout, and ``make handoff`` then extracts it with the faults kept and
names the nets in ``build/handoff/logs/corner_SS.log``. Run r25 had none.

The SDC files hold the constraints that sign-off reads, written out with
their port delays resolved and without ``set_driving_cell``. The budgets
assume a ``BUFx4_ASAP7_75t_R`` driver at every input and 5 fF on every
output. Without the driver, the worst hold slack at FF is +1.1 ps
(``build/handoff/logs/corner_FF.log``), so a chip driver faster than the
assumed one leaves little margin at the inputs. Each port delay counts from a
``-reference_pin``, the register whose clock arrival stays nearest the mean
over the block's registers at all three corners. Timed flat, these pins
need the block's instance name in front.

Outline and pins
----------------

The block is 285.12 um wide and 142.56 um high (40,646.7 um2), with its
origin at the lower left corner. The outline was fixed at RTL freeze and
stays when the netlist changes. Every signal pin is 24 nm wide and 84 nm
deep, on a pitch of 0.096 um along its edge. The ports are described in the
interface specification.

=======  =====  ======  ==================  =======================================================
Edge     Layer  Pins    Span (um)           Ports, from west to east or from south to north
=======  =====  ======  ==================  =======================================================
North    M5     755     x 81.66 to 155.96   ``host_wr_valid``, ``host_wr_ready``, ``host_wr_addr``,
                                            ``host_wr_be``, ``host_wr_data``, ``clk_core``
                                            (x 142.57, the middle of the edge), ``desc_valid``,
                                            ``desc_ready``, ``desc_data``
South    M5     153     x 134.22 to 150.83  ``cpl_valid``, ``cpl_ready``, ``cpl_data``, ``apb_psel``,
                                            ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                                            ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
                                            ``apb_pslverr``, ``pclk``, ``presetn``, ``rst_core_n``,
                                            ``scan_en``, ``scan_in``, ``scan_out``
West     M4     590     y 42.97 to 99.52    ``src_araddr`` to ``src_arvalid``, ``src_rdata``, then
                                            ``src_rid`` to ``src_rvalid``
East     M4     656     y 39.80 to 102.68   ``dst_awaddr`` to ``dst_awvalid``, ``dst_wdata``,
                                            ``dst_wlast``, ``dst_wready``, ``dst_wstrb``,
                                            ``dst_wvalid``, then ``dst_bid`` to ``dst_bvalid``
=======  =====  ======  ==================  =======================================================

An input's capacitance in the models includes its wire inside the block.
At SS the median is 1.8 fF. 95 inputs, most of them host tap, descriptor
and read data bits, load their drivers with 10 fF or more, and ``scan_en``
with 27.9 fF.

Clocks
------

``clk_core`` runs at 0.952 ns in operation and at 10 ns in scan shift.
``pclk`` runs at 10 ns and is asynchronous to ``clk_core``, so no path
between the two needs balancing. The chip tree must deliver each clock to
its pin early by the block's own insertion. The table gives the insertion
from the Liberty models (their minimum and maximum clock tree paths, rising
edge, 20 ps of slew at the pin, without derates).

========  =================  =================  =================
Clock     SS (ps)            TT (ps)            FF (ps)
========  =================  =================  =================
clk_core  295.0 to 352.4     224.0 to 277.8     184.4 to 239.9
pclk      53.5 to 59.4       43.5 to 48.4       38.0 to 42.5
========  =================  =================  =================

At SS the earliest ``clk_core`` pin is an SRAM clock pin, which is clocked
ahead of its region's registers on purpose (design plan, section Clock
tree), and the latest is a register. The port budgets count from the mean arrival at the
block's registers, so the chip balances that mean against the registers
that face the block.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through synchronizers inside the block, so the chip needs no release timing
for them. The ready and valid outputs fall combinationally with the reset
(``host_wr_ready``, ``desc_ready``, ``src_arvalid``, ``src_rready``,
``dst_awvalid``, ``dst_wvalid``, ``dst_bready`` and ``cpl_valid`` with
``rst_core_n``, ``apb_pready`` with ``presetn``). The models carry these
arcs, up to 435 ps at SS (``cpl_valid``). The SDC files bound each reset's
assertion to one functional period of its clock (0.952 ns and 10 ns) and
leave its removal untimed. The minimum assertion and the behaviour at
release are in the interface specification, section Resets.

Scan
----

=======================================  ========  ==================================================
Port                                     Clock     Use
=======================================  ========  ==================================================
``scan_en``                              none      Shift enable, held low in functional operation
``scan_in[15:0]``, ``scan_out[15:0]``    clk_core  Chains 0 to 15, with 1,607 flops in chains 0 to 9
                                                   and 1,606 in chains 10 to 15
``scan_in[16]``, ``scan_out[16]``        pclk      Chain 16, with 122 flops
=======================================  ========  ==================================================

Shift runs at 100 MHz on both clocks. Every stage inverts, because the
kit's scan flop has only an inverting output. The chains' first and last
flops and the regions that they pass are listed in
``build/layout/scan_chains.tsv``. The scan shift SDC gives the scan ports
3.0 ns of budget, and the functional ports keep their functional budgets.

Power
-----

The block has no ring. VDD and VSS are the block's M9 straps, 54 for VDD
and 54 for VSS, each 1.6 um wide and running north to south over the core,
with the two nets alternating at 2.6 um. They are the top of an M8 and M9
mesh, which reaches the cells through via ladders. The supply is 0.70 V at
TT.

Sign-off judges static IR drop with the chip's bumps assumed as 16 um pads
on a 40 um pitch for each rail, the VSS array offset from the VDD array by
half a pitch in both directions and the whole centred on the die. That puts
21 pads of each rail over the block, the first VDD pad centred at
(12.560, 21.280) um and the first VSS pad at (32.560, 41.280) um. The feed
points under these pads are in ``signoff/power_sources.toml``, which
``make power-sources`` holds equal to the floorplan. A chip bump map that
differs must be judged again.

Not signed off
--------------

The block is not signed off. Every check of the sign-off run on run r25
passes except static IR drop, which reads 2.48% on VDD and 2.36% on VSS
against 2% at the macros' supply pins, with the macro powers that the
sign-off configuration assumes (about 8 mW for each 128x64 macro). The
README gives the figures and the reason, and ``signoff/pending`` lists the
item. A chip that budgets IR drop must count the block's own drop on top of
its bumps' and grid's.
