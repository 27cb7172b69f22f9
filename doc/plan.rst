Occlusion-PME design plan
=========================

Occlusion-PME is the page-migration copy engine of the CXL memory-expansion
controller. It sits between the host port and the two tier controllers and
moves 4 KiB pages between DRAM tiers while the host keeps writing to them.
Its external behaviour is specified in the interface specification. This
plan covers how it is built: units, pipelines, clocks, floorplan, power and
the budgets behind them.

Units and internal interfaces
-----------------------------

The block is one flat level. ``LANES`` lanes of eight slots each do the
copying. Everything else is shared.

=========================  ==================  =================================================
Module                     Clock               Contents
=========================  ==================  =================================================
``occlusion_pme``          all                 Top. Port gating in reset, unit wiring.
``pme_always_on``          ``clk_core``        Core reset synchronizer, gate enable OR terms,
                                               the regional clock gates (one for each lane
                                               and the shared one, four at three lanes).
``pme_host_tap``           shared gate         Tap port register (H0), per-lane bank credits,
                                               32 slot source pages and page comparators (H1),
                                               the shared host data pipe to the lanes.
``pme_desc_queue``         shared gate         Skid buffer, ``fakeram_256x128`` queue, head
                                               register.
``pme_scheduler``          shared gate         Overlap check, lane and slot choice, slot table,
                                               gate enables, completion queue and port.
``pme_apb_config``         ``pclk``            APB registers, request/acknowledge crossings
                                               into and out of ``clk_core``.
``pme_axi_read``           shared gate         AR arbiter over the lanes, two-entry AR buffer,
                                               R port registers, per-lane R credits, head of
                                               the read bus.
``pme_read_bus_stage``     shared gate         The read bus in one lane's band: a register in
                                               lane 0 (and lane 2 at four lanes), or wires.
``pme_write_chain_stage``  shared gate         One two-entry stage of the write chain per lane.
``pme_axi_write``          shared gate         Tail of the write chain, two-entry AW and W
                                               buffers, B port register, B return to the lanes.
``pme_lane``               lane gate           Eight slots, line walker, lock table, line-update
                                               stage, state table, combining bank, merge,
                                               merge-back.
=========================  ==================  =================================================

Wrappers: ``pme_regfile_128x64`` (``fakeregfile_128x64``),
``pme_ram_128x64`` (``fakeram7_128x64``), ``pme_ram_256x128``
(``fakeram_256x128``), ``pme_clock_gate`` (ASAP7 ``ICGx*``, test enable on
``scan_en``), ``pme_sync`` (two-flop synchronizer) and ``pme_reset_sync``.
The behavioural models of the three macros are in ``rtl/models/``, under the
macros' own names, and are used only in simulation.

Clock domains. ``clk_core`` feeds the always-on group directly. The shared
gate clocks every unit that is not a lane (``clk_shared``), and each lane has
its own gate (``clk_lane[i]``). ``pclk`` clocks the APB side of the
configuration unit.

Reset. ``rst_core_n`` is asserted synchronously to ``clk_core`` at the pin,
and ``pme_reset_sync`` turns it into ``core_rst_n`` (release after two
``clk_core`` edges). Every other
``clk_core`` flop has a synchronous reset from ``core_reset`` (active high,
the inverse of ``core_rst_n``), because ASAP7 has no scan flop with an
asynchronous reset. The gates are forced on from one edge after
``core_reset`` rises until two edges after it falls, so every gated flop sees
the reset. The force term comes from registers, because the gate enables are
captured at tap latency and the reset pin's own path would reach them within
the cycle of assertion. The top ANDs every outgoing ready and valid
with the reset pin, so they fall in the cycle in which reset is asserted,
and the registers behind them stay at 0 until ``core_rst_n`` is released.
The pclk side does the same with ``presetn``, its own synchronizer and
``apb_pready``. The core's copy of CTRL is the data register of the
crossing's receiver, which is held in reset while the core sees the APB
reset (its level through a two-flop synchronizer) as well as in the core
reset, so no copy of ENABLE or CLOCK_FORCE from before ``presetn`` acts
after it.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals below are registered at their source unless the table says
otherwise. Slot numbers inside a lane are 3 bits. A global slot number is
``{lane, slot}`` (5 bits at four lanes).

Tap to lanes (host write path):

=========================  ======  ==============================================
Signal                     Dir     Meaning
=========================  ======  ==============================================
``hit_valid[LANES]``       tap     H1: the write in H1 hits a slot of this lane.
``hit_slot[2:0]``          tap     H1: slot within the lane.
``hit_line[5:0]``          tap     H1: line within the page.
``host_data[511:0]``       tap     The write's data, ``HOST_DATA_DELAY`` cycles
                                   after its H1, common to every lane.
``host_be[63:0]``          tap     Its byte enables, with the same delay.
``credit_return[LANES]``   lane    Number of bank entries (0 to 2) handed back to
                                   the tap in this cycle: an entry freed, and a
                                   hit that needed no fresh entry.
=========================  ======  ==============================================

The tap keeps a credit count for each lane, 128 after reset. It accepts a
write only when every lane has a credit left, takes one from every lane,
and at H1 gives it back to every lane that the write did not hit. The hit
lane gives its credit back through ``credit_return``. The host path has no
stall after the tap's port register, so the data pipe is a fixed delay.

Scheduler to tap (page match table):

=========================  ======  ==============================================
``match_set``              sched   Enable matching for ``match_index`` with
                                   ``match_page``.
``match_clear``            sched   Disable matching for ``match_index``.
``match_index[4:0]``       sched   Global slot number.
``match_page[33:0]``       sched   The slot's source page.
=========================  ======  ==============================================

Scheduler and lane (slot control). Every pulse is one cycle long.

=========================  ======  ==============================================
``load_valid``             sched   Load ``load_slot`` (free in this lane). The
                                   lane registers the load and its fields on
                                   arrival.
``load_slot[2:0]``         sched
``load_src_page[33:0]``    sched
``load_dst_page[33:0]``    sched
``slot_ready[7:0]``        lane    Pulse: the slot's line states are cleared.
``go_valid``, ``go_slot``  sched   Start reading. Sent only once matching is
                                   enabled for the slot.
``free_valid``,            sched   The release was taken. The lane forgets the
``free_slot``                      slot.
``slot_copied[7:0]``       lane    Level: every line DONE and every copy write
                                   of the slot answered. Bank entries and
                                   merge-backs do not count.
``slot_idle[7:0]``         lane    Level: no bank entry, no merge-back pending or
                                   in flight, no write without its response, and
                                   no host write between H2 and the bank write.
``slot_rd_err[7:0]``       lane    Level: sticky read error.
``slot_wr_err[7:0]``       lane    Level: sticky write error.
``lane_busy``              lane    Level: any slot loaded or anything in flight.
``issue_tick``             sched   Pulse every five cycles, the lane's phase of
                                   the issue ring. Registered on arrival.
=========================  ======  ==============================================

The scheduler turns a lane's gate on at least two cycles before it sends
``load_valid`` to it, and turns it off only while ``lane_busy`` is low and
no slot of the lane is loaded. A lane's outputs are registers, so they hold
their values while its clock is stopped. The one exception is ``r_credit``,
which is high only while the lane's write-out stage passes a copy write
on, and so low while ``lane_busy`` is low (asserted in the RTL).

Lane and read front end:

=========================  ======  ==============================================
``ar_valid``               lane    A source read request.
``ar_ready``               front   Registered. The lane holds its request until
                                   ready.
``ar_addr[45:0]``          lane    Line address.
``ar_lock[3:0]``           lane    Lock entry. ARID is ``{lane, ar_lock}``.
``release_valid``          front   Registered. This lane's beat leaves the R
                                   port head in this cycle.
``release_lock[3:0]``      front   Its lock entry (the head's register).
``r_valid``                bus     An R beat for this lane.
``r_lock[3:0]``            bus     Checked against the release only.
``r_data[511:0]``          bus
``r_resp[1:0]``            bus
``r_credit``               lane    Not registered: the copy write takes one
                                   entry of the lane's R buffer (``R_BUFFER``
                                   entries) in this cycle.
=========================  ======  ==============================================

The read front end never delivers a beat to a lane that has no credit, so the
read bus is a pipeline without stalls. It has one register, which the
placer puts in lane 0's band, and that register feeds the R buffers of all
three lanes, so a beat reaches every lane one cycle after it leaves the R
port head. At four lanes a second register in lane 2's band feeds lanes 2
and 3, which a beat reaches a cycle later. The lock entry goes ahead of its
beat. The front end sets a lane's ``release_valid`` register from the same
next state as the head, so it is high in exactly the cycle in which that
lane's beat leaves, and the lane frees and looks up the entry then. The
slot and line wait in one register (two in lanes 2 and 3 at four lanes)
until the beat arrives, and the RTL asserts that every beat arrives that
many cycles after its release with the same entry. Each lane's copy
write drives ``r_credit`` in the cycle in which it takes its R buffer
entry, and a wire takes it straight to the credit counters at the R port,
so the front end counts the entry free one cycle later. The lane's next
beat then reaches the buffer two cycles after the count at the earliest.
A register in every lane's band, one in the lane for the credit and one
more at the west end made lane 2's credit loop four cycles longer, and a
lane whose beats came close together then ran out of R buffer entries more
often (runs r111 and r113). The bus register drives up to 265 um of wire,
from lane 0's west edge to lane 2's east edge, and the credit wire about
270 um from lane 2 into the logic of ``src_rready``. At 1.15 GHz the bus
register's paths keep at least 129 ps of setup slack and the credit paths
at least 112 ps (run r114). The release registers reach the lanes' AR
registers with at least 135 ps and the head's lock entry reaches their
slot and line registers with at least 116 ps (run r117).

Lane and write chain:

=========================  ======  ==============================================
``w_valid``                lane    A write: copy or merge-back.
``w_ready``                chain   Registered. The lane holds its write until
                                   ready.
``w_addr[45:0]``           lane    Line address.
``w_data[511:0]``          lane
``w_strb[63:0]``           lane
``b_valid``                back    A write response for this lane, in order.
``b_resp[1:0]``            back    The lane always accepts it.
=========================  ======  ==============================================

Configuration to scheduler (in ``clk_core``, after the crossing):
``cfg_enable``, ``cfg_clock_force``. Scheduler to configuration:
``stat_busy``, ``stat_queue_empty``, ``stat_slots[7:0]``,
``stat_queued[8:0]``, ``stat_pages[31:0]``, ``stat_errors[31:0]``.

Slot life
~~~~~~~~~

A slot goes through FREE, INIT (the lane clears the slot's 16 state words),
ACTIVE (matching, then reading and writing), FENCE (fence request queued or
offered), DRAIN (fence request taken, waiting at least eight cycles and for
``slot_idle``) and RELEASE (release offered). Matching is enabled from
ACTIVE until the fence request is taken, and the lane starts reading only
after ``go``, which the scheduler sends once the slot's match entry is set.

Matching stops with the fence request, not with the release, because the
idle sample in DRAIN must be the last word on the slot. The take in cycle T
registers ``match_clear`` for T+1, and the tap's entry reads as cleared from
T+2. A write accepted in T is compared in T+1 from its port register (H0)
and still hits; it shows in ``slot_idle`` from T+3 (H2). A write accepted
in T+1 is compared in T+2 and misses. ``match_clear`` wins over a
``match_set`` wanted in the same cycle, which waits one cycle, and ``go``
waits for the set. DRAIN leaves after two ticks of a free-running
eight-cycle timer, so the idle sample comes 10 to 17 cycles after the take
and the release is offered at the earliest in T+12. Release 1.1 kept matching until the release was taken, so a host
write that broke the fence promise could hit the slot after its idle
sample and still be in the lane when the slot was freed and loaded again.

Pipelines
---------

Host write path, in ``clk_core`` cycles from the tap's port register (H0).
The host path never stalls after H0, so each step has a fixed cycle.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
H0     Port register at the north edge. The write was admitted with a bank
       credit from every lane.
H1     Page compared against every slot's source page, hit registered as
       {lane, slot, line} (the first fixed latency). Lanes not hit get their
       credit back.
H2     Hit registered in the owning lane, state-table read issued. The host
       has priority on the read port, bounded by the tap's holes (below).
H3     State word back, forwarded from the two decisions still in flight.
H4     Line-update decision, with the previous decision forwarded. READY:
       dropped, credit returned. COPYING or DONE: the line's bank entry is
       reused, or a fresh one (picked in advance from the free list) is
       taken. A fresh entry on a DONE line is queued for merge-back.
H5     State field, bank data (byte enables as the mask), byte-valid bits
       and, for a fresh entry, the tag RAM are written. The tap's data pipe
       (``HOST_DATA_DELAY`` = 4 after H1) feeds the bank pins directly.
H6     The bank is readable by any later merge, three cycles inside the
       nine-cycle bound.
=====  ===================================================================

Copy path of a lane. The walker takes the next READY line of a started slot
once every five cycles, round robin over slots, sets it to COPYING with its
lock bit through the line-update stage and then issues the read. The five
cycles are a schedule rather than a spacing. The scheduler keeps a
one-hot ring of five registers and sends each lane one of its bits (lane n
takes bit 2n modulo five), which the lane registers on arrival. Each tick
leaves one grant due until the next tick. The walker asks for M0 while a
grant is due, no decision is in flight and its AR register is empty or
taken by the read front end in that cycle, so grants are at least three
cycles apart (grant, state read, decision). A tick that finds the last
grant still due drops it, and the lane issues one read fewer. The
request stays up across the tick, so its count of cycles lost to host hits
carries on. A decided read that finds every lock entry in use waits in the
walker beside the AR register, with its line already COPYING, and M0 goes
on serving host hits, merges and merge-backs meanwhile, so the beats that
free the entries keep moving.

An on-time read reaches the AR arbiter six cycles after its ring bit
(tick register, grant, two cycles to the decision, AR register, holding
register), in its own phase, so reads on time never meet there. A late
read (held back by host hits or the lock table, or the first read of a
lane that had nothing to read) can meet another lane's on-time read. The
round robin then takes one, and the other waits a cycle and may meet the
next phase's read, until a phase that no lane owns (one, two or three of
the five at four, three and two lanes). We tried serving the phase's owner
first, which keeps every other lane in place, but at four lanes the late
read then waited for the one free phase or its own next place, and the
lane's following reads queued behind it (up to 11 cycles late after a
hold of four cycles, run r119). The holding register's ready also rises
when the arbiter takes the held request in the next cycle, so a lane's
read right behind its own late one is caught as that one leaves.

From the
cycle ``a`` in which the R beat reaches the lane:

=====  ===================================================================
Cycle  Work
=====  ===================================================================
a      Beat written to the R buffer, with the slot and line looked up
       when its lock entry was freed, one cycle earlier (two in lanes 2
       and 3 at four lanes).
a+1    State-table read (waits while a host write has the port).
a+2    State word back with forwarding.
a+3    Merge decision. The line becomes DONE, and a bank entry that the line
       holds is claimed in the same decision.
a+4    Bank read, after every earlier decision's bank write. The entry
       returns to the free list and its credit to the tap.
a+5    Valid bank bytes replace the read data in the W register, and
       ``r_credit`` goes to the read front end.
a+6    ``w_valid`` to the write chain.
=====  ===================================================================

M0 serves host hits first, then the walker, copy merges and merge-backs.
A merge goes ahead of the walker only while the lane's R buffer is full
and a host hit has already taken a cycle from it, because the lane's next
beats then wait at the R port until a merge frees an entry. Without host
hits a merge waits at most one cycle behind the walker, and the walker
keeps its schedule.

Starvation holes. A walker, merge or merge-back request counts the cycles
that it loses to host hits, and keeps the count while another request of
the lane goes first. One that loses its fourth cycle (``HOLE_WAIT`` = 4)
to a host hit, or a merge that loses any cycle while the R buffer is full,
sets the lane's hole request in that cycle, one cycle for each such request
beyond those whose hole is still on its way.
The request is registered in the lane and again beside the tap's ready
register, which drops for one cycle. No write enters H0 in the next cycle,
so M0 is free in every lane ``HOLE_DELAY`` = 6 cycles after the request. A
request first in line therefore waits at most 4 + 5 = 9 cycles, and a
merge while the R buffer is full at most 6. A hole that arrives after its
request has been served costs the host one write cycle and nothing else.

The R port has a head register, which drives the read bus, and a park
register. A head beat whose lane has no free R buffer entry moves into the
empty park register, and the next beat of any lane takes the head, so the
other lanes' beats pass it. Once its lane has a credit again, the parked
beat comes back to the head in a cycle with ``src_rready`` low, and a
blocked head beat and the parked one trade places in such a cycle. Where
the head will hold a beat of the parked beat's lane, the lane needs two
credits for the return, since the head's beat takes the first. A parked
beat can so wait while newer beats of its lane pass it, at most until the
lane's lock entries run out and its reads stop. ``src_rready`` falls only
while both registers hold beats that wait for R buffer entries, and for
one cycle to bring a parked beat back. Those beats wait until the lane's
oldest beat is merged. Counted from the cycle in which the blocked head
stops the port, the lane's third beat is already in its R buffer, at most
6 cycles pass to that beat's M0, five more until its copy write takes the
entry (``a+1`` to ``a+5`` above), one for the credit to reach the front
end and one to leave, 13 cycles in all while the write path takes the copy
write at once (14 in lanes 2 and 3 at four lanes). The specification's
bound of 20 cycles on ``src_rready`` low leaves the rest for a copy write
that waits for the write chain, which carries one line a cycle for every
lane. A copy write can wait longer only while the chain is full, so the
bound is stated as a stretch of more than 20 cycles only while a W beat
leaves in every cycle of it. That happens after the port was held off,
while the writes left from the hold drain, and at four lanes when the
copy writes of every lane and the merge-backs of host writes to every
lane fill the chain. A lane with 32 writes without a response stops its
copy writes, which is why the bound needs responses within 4 cycles.

A decision in cycle k writes the bank in k+1, and a merge or merge-back
decided in k reads it no earlier than k+1 and never at the edge of a write
of the same entry. An entry returns to the free list only once its read has
been issued. The RTL asserts the visibility bound, the bank read order and
that no entry is allocated twice. The read front end adds two cycles from
the R port to every lane (three to lanes 2 and 3 at four lanes).

Sizing
------

``LANES`` was set by trial synthesis of the full RTL (synthesis script in
``tools/``, slow corner, registers kept):

=======  =======  ==========  ===========================
LANES    Cells    Registers   Cell area incl. macros (um2)
=======  =======  ==========  ===========================
2        60,241   19,192      17,099
3        83,541   25,733      23,793
4        106,342  32,274      30,462
=======  =======  ==========  ===========================

Three lanes come nearest the planned 82,000 cells, so ``LANES = 3``. The
block then has 34 macros: 30 ``fakeregfile_128x64``, 3 ``fakeram7_128x64``
and the descriptor RAM. Throughput is set per lane (one line every five
cycles each way), so three lanes move 0.6 lines a cycle, 40.3 GB/s at
1.05 GHz. Every flop of ASAP7 has only an inverted output, and synthesis
keeps each register's polarity for equivalence checking, so a register
costs about two cells. That is why the cell count is high for the area.

Lock-table reach
----------------

A lane issues one read every five cycles and holds a lock entry from the
read's decision until its beat leaves the R port head. Sixteen entries
therefore cover a round trip of 80 cycles. The block's own stages on that
path (AR register, holding register and AR buffer, and the R port head)
take 4 cycles, because a decided read that finds every entry in use takes
the next one in the cycle of its release, in every lane. Full rate then
holds up to 76 cycles from a read's AR handshake to its R handshake, and
the 72 cycles of the specification (68.6 ns at 1.05 GHz, 62.6 ns at
1.15 GHz) leave four cycles for a beat to wait at the R port. The lanes
read on separate phases of the ring, so a read that keeps its place keeps
all four unless another lane's late read meets it at the AR arbiter. A
late read, or one that waited at the arbiter, has as many cycles less. The first read
of a lane that let a place pass with nothing to read goes at once and
takes the grant of that place, so it counts as 1 to 4 cycles late.

A beat that takes longer holds back the read 16 places later. With the
grant at ``g`` and its tick a cycle earlier, that read is decided in
``g+2`` and waits ``x`` cycles for the entry. The lane's next read can be
granted from ``g+3+x``, and its grant is due from ``g+5`` to ``g+9``, so
it keeps its place for ``x`` up to two and is late by ``x-2`` beyond, and
the one after it by ``x-4``. The lane loses a read only when ``x`` reaches
seven, and then drops a read for every five cycles, or part of five,
beyond six. A read that was already ``L`` cycles late has ``L`` cycles
less of all these. The read that waited has its AR handshake ``x`` cycles
late, and its own entry covers as many cycles less on its next round trip,
so an excess is worked off by four cycles a round trip while later beats
come within 72 cycles. In the shared-phase case of release 2.3, two lanes
started in one phase stayed in it, because a walker spaced its reads from
its last grant. The second lane's reads then waited a cycle at the AR
arbiter every time, so its beats had three cycles and not four, and any
hold moved a lane's phase for good (design review row N1).

A lane's R buffer frees an entry 8 cycles after its beat's R handshake (9
in lanes 2 and 3 at four lanes). A fourth beat of one lane within that time
waits in the park register while the other lanes' beats pass, and its own
entry can afford the wait: it was issued at least 15 cycles after the
first of the four, less the cycles by which the first one was late, and
the first one's cover is shorter by as many, so the fourth came back that
much sooner. A fifth beat, or a
fourth beat of a second lane at the same time, makes ``src_rready`` low
until the lane's oldest copy write takes its entry, and a beat of another
lane offered at 72 cycles behind it then takes its entry past 80 cycles
once the port has been low for more than four cycles. On the read
schedule (run r119) six beats of one lane ready in one cycle
(``read_rate_flood``) kept the port low for at most three cycles in a row,
floods of six to ten beats on every lane in turn (``read_rate_flood_all``)
for three, and beats offered 45 to 72 cycles after their AR handshakes
(``read_rate_wide``, seeds 1 to 40 at both clocks) for five at four lanes.
No read's R handshake came later than its cover in any read shape (the
largest excess was 0 cycles), and no lane missed a place. A beat offered
at 72 cycles at the end of a stretch longer than four cycles makes one
read leave late, and the lane loses a read only past ten (past ``10 - L``
for a read that left ``L`` cycles late). So at every lane count the
margin rests on those runs and not on a bound on the port's stalls. Beyond 76 cycles the rate
falls in proportion (the ``latency`` run shows it at 120 cycles). The throughput goal is stated in cycles, so the speed
grade keeps it while the memory answers within 62.6 ns.

Floorplan
---------

The die is twice as wide as high, and its outline was fixed at RTL freeze,
so that chip integration keeps one LEF while the netlist changes. We sized
it from the frozen netlist, whose synthesized cells and macros take
24,064.7 um2 (``flow/outline.tcl``):

=====================  ====================================================
Step                   Result
=====================  ====================================================
Core                   24,064.7 um2 / 0.62 = 38,814 um2
Die height h           (2h - 4.32)(h - 4.32) = 38,814 for a die 2h wide with
                       a 2.16 um margin, so h = 142.553 um
Core on the grid       280.80 x 138.24 um, rounded up to 5,200 sites of
                       0.054 um and 512 rows of 0.27 um (38,817.8 um2)
Die                    the core and its margin, 285.12 x 142.56 um
                       (40,646.7 um2)
=====================  ====================================================

The margin is eight rows and forty sites, so the die lies on both grids too,
and its aspect is exactly 2. With the frozen netlist the starting
utilization is 61.99% (runs r30 to r32, from the floorplan check). A later
netlist leaves the outline as it is and only moves that figure, which the
check prints and holds within a point of 62%. Before run r30 the flow sized
a core of half its width, and the die came out 282.94 x 143.63 um, an
aspect of 1.970.

``flow/floorplan.tcl`` divides the core into regions from each unit's
synthesized area at about 57% local density, so that scan, the tree, hold
buffers and repair still fit. The unit of an unnamed gate is that of the
first named cell that it feeds (``flow/unit_regions.tcl``). The regions of
runs r30 to r32:

========  ================  ================  ==========  =========  ==================================
Region    x (um)            y (um)            Cells um2   Density    Contents
========  ================  ================  ==========  =========  ==================================
north     2.16 to 282.96    128.25 to 140.40  2030        0.60       host tap, descriptor port registers
south     2.16 to 282.96    2.16 to 8.37      129         0.07       APB, completion port registers
west      2.16 to 11.39     8.37 to 128.25    643         0.58       AXI read front end
lane0     11.39 to 88.67    8.37 to 128.25    3459        0.57       lane 0 and its through-path stages
lane1     88.67 to 166.86   8.37 to 128.25    3521        0.57       lane 1
spine     166.86 to 198.77  8.37 to 128.25    1373        0.57       scheduler, match, queue and its RAM
lane2     198.77 to 276.59  8.37 to 128.25    3496        0.57       lane 2
east      276.59 to 282.96  8.37 to 128.25    433         0.57       AXI write back end
========  ================  ================  ==========  =========  ==================================

Densities are of synthesized cells over the region's free area (the core
less its macros). The regions only size the floorplan and are checked at
placement; they are not placement fences (run r04 says why).

Without fences each lane's registers spread over most of the die: the read
bus, the write chain and the scheduler's slot loads pull them out of their
columns (run r46), and each lane subtree then spans the die. A second
floorplan, selected with ``FLOORPLAN=lane_columns``, fences each lane's own
registers and the gates that feed them in its column for global placement,
then holds the registers and places everything else again without fences.
The lane taps and gates stand at the centre of their registers, and the
shared gate is aimed 15 ps ahead of the lane gates. It brings the lane
subtrees well inside their budget, but the shared registers move out to the
strips, so the shared subtree and the insertion grow, and global routing
overflows twice as much (runs r47 to r50). It is not the release floorplan.

Three variants followed. With ``lane_sized`` each lane's fence is trimmed
at both column edges until the lane's cells fill it at 0.60, so that the
bus stages and the tap's data pipe keep room beside the short stacks. The
shared subtree came out 17 ps shorter and the insertion estimate at the
tree step 347.5 ps, but timed on the global routes the arms to lanes 0 and
1 were slow, because they had been routed low round lane 1's middle stacks,
and the estimate there was 440.3 ps with 116.6 ps of skew (run r53).
``lane_trunk`` keeps the clock nets above the leaves on M6 and M7, puts the
branch point in the free band above the stacks, gives the arms strong
buffers and the shared gate the largest ICG. On the placement of r50 it
reached 345.6 ps and 68.0 ps on the global routes, the skew set by lane pads
that overshoot (run r55). Both together, ``lane_sized_trunk``, were routed:
340.2 ps of insertion and 47.8 ps of skew at SS with no pad after any gate,
gate inputs 22.2 ps apart, setup +20.6 ps and hold +7.4 ps with the flow's
constraints, and no router violation (run r57). Every variant still
overflows global routing about twice as much as the released floorplan
(11,847 to 12,752 tracks against 5,269), because the read bus to lane 2,
the write chain from lane 0 and the tap's data pipe all cross lane 1's
middle stacks, where M6 is the only horizontal layer. The lane gate inputs
stay at 90 to 98 ps, since each arm still runs up to 134 um to the centre
of its column, and so the shared gate, 15 ps ahead, uses most of the 25 ps
window. Sign-off's whole run on the routed layout of run r57 passed every
check but the comparison with release 1.0's recorded figures, with +47.1 ps
of setup at SS and +9.1 ps of hold at FF in its own timing (run r59), and
``make signoff`` with this floorplan from an empty build folder, in a clone
outside the project checkout, built the same layout and passed (run r60),
without the lock comparison.

Rebuilt with a netlist that differs only in some register names, the same
floorplan missed (runs r61 and r62). The tree builder gave the shared
subtree a level more, and the insertion rose to 367.7 ps. The repair stage
after routing left router faults that became shorts in sign-off's LVS. A
shift of the M7 straps by half their pitch sent lane 0's arm round the M6
band at the branch point, and the gate inputs came 31.0 ps apart. The
third attempt (runs r63 to r71) bounded the trunk nets' length in the
router, gave the shared gate a spine of four arms to four tree roots, aimed
every gate level and let the repair stage's router run to closure. Its
best tree met the clock aims on shifted straps (318.1 ps of insertion,
40.7 ps of skew and gate inputs 23.3 ps apart, run r64c), and across its
runs the insertion was 318.1 to 360.1 ps and the skew 40.7 to 52.2 ps, with
the flow's setup slack at +2.5 to +44.1 ps. Global routing still overflowed 12,457 to 13,273 tracks, and the repair
stage's route closed on some builds and not on others. So the lane column
floorplan is not the release floorplan. Release 1.1 keeps release 1.0's
floorplan and gives every gate a spine of its own instead (see *Clock
tree*). The variants remain selectable, with their trunk changes, so that
these runs can be repeated.

In each lane column the ten regfiles stand in four stacks of two, three,
three and two. The first two stacks (MY, then R0) face each other across a
channel of 21.6 um, as do the last two; the middle pair stands back to
back, 0.54 um apart, and so do the last stack of one lane and the first of
the next. The tag RAM takes the bottom of the last stack, whose two
regfiles stand right on top of it, and its pins face the third stack's
lowest regfile across 13.2 um.

The short stacks stand at the lane boundaries because every wire between
neighbouring lanes (the read bus, the write chain and the lanes' wiring to
the spine, about 2,500 nets at x 88 um) must cross two stacks back to
back, where M6 is the only horizontal layer, or go round above them. Above
the short stacks 30 um of the column is free on every layer, against 19 um
beside a full stack. With full stacks at the boundaries the crossing wires
came down among the next lane's first regfile pins, and a shift of a few
tens of nanometres took detailed routing there from 39 faults to 167 (runs
r23, r30 and r31). An earlier layout had the fourth stack level with the
third, which left a pocket of 12 um above the tag RAM that placement filled
with cells of both lanes.

The descriptor RAM sits in the south part of the spine, its pins facing
west. Each macro is placed by ``place_macro``, which puts its M4 pins on
tracks, and is then moved by at most an M5 track and a half so that its
pins lie halfway between two M5 tracks (run r08) and hold an M3 track with
the most room before the next one inward. Otherwise the router can end a
wire on the macro's supply rail 24 nm behind the pin (run r30).

Pins are grouped at the middle of their edges: host tap and descriptors on
the north edge, source read on the west, destination write on the east,
APB and completions on the south (2,154 ports). ``clk_core`` enters at the
north edge's centre. ``scripts/check_floorplan.tcl`` holds the placed
design to these rules, to the utilization, the macro keep-outs and the scan
structure, and fails on ``tests/cases/floorplan_bad``.

Scan
----

Every flop but the synchronizers is swapped for the kit's scan flop after
the floorplan (``flow/scan_swap.tcl``), and after global placement the
flops are stitched by location (``flow/scan_stitch.tcl``) into 16 chains
of 1,622 or 1,623 flops on ``clk_core`` and one of 122 on ``pclk`` (runs
r42 and r87). No chain crosses between the two clocks, and no synchronizer
is on a chain. Four ``clk_core`` chains pass from one regional gate's
subtree to another's, and with the spines every chain also passes between
quarter trees. No lock-up latch is used: the trees are balanced to each
other, and sign-off times hold in scan shift at every corner, where the
worst hold slack on run r87 is +4.3 ps at FF, the same path as in the
functional mode. The kit's scan flop has only an
inverted output, so every stage of a chain inverts. ``scan_en`` has its own
buffer tree of at most 16 loads a buffer.

Clocks
------

``clk_core`` enters at the north edge's centre. A trunk of our own runs down
the spine to the branch point above the descriptor RAM and splits to the
regional clock gates (ASAP7 ICG, test enable on ``scan_en``), one for each
lane and one shared. Each gate drives a spine of four arms to tree roots,
one over each quarter of its registers, and the tree builder builds a tree
below each root.
Insertion at the slow corner, pin to every flop and SRAM clock pin, against
its budget. The built figures are those of the latest register of run r87
(routed layout, trunk report and the extracted timing), with the 5% late
derate inside each part:

=================  =======  ========
Part               Budget   Built
=================  =======  ========
Trunk to the gate  100 ps   72.8 ps
Regional gate      30 ps    27.7 ps
Subtree            200 ps   236.8 ps
Margin             50 ps    42.7 ps
Limit              380 ps   380 ps
=================  =======  ========

The gate inputs are reached at 72.5 to 73.1 ps and the latest register, in
lane 1, at 337.3 ps. Its subtree is 87.6 ps of spine (the arm buffer, the
arm and the root buffer) and 149.2 ps of quarter tree, 37 ps over the
budget, and the trunk and gate leave 29.5 ps in hand. With one tree below
each gate, release 1.0 built 284.0 ps of subtree and kept 6.8 ps of margin
(run r51). Skew is held to 60 ps in each domain over flops and SRAM clock
pins together, and the gate inputs are to be reached within 25 ps of each
other. Each gate enable is a register in the scheduler, clocked at leaf
latency and captured at gate latency, so it loses about 240 ps of the
period and must cross up to half the die. ``pclk`` has a small tree of its
own.

The block is one flat level with no hardened partition, so its own timing
run is already flat and no separate flat-timing script is needed.

Clock tree
~~~~~~~~~~

A root buffer at the ``clk_core`` pin drives one arm buffer for each
regional gate at the branch point, in the spine just above the descriptor
RAM (``flow/clock_trunk.tcl``). Each arm ends on a tap buffer that drives
the gate beside it: no arm reaches a register's clock pin, so the global
router keeps the arms on the clock layers and prices them as they are
routed (run r13). The gates stand level with the branch point. A lane's
read buffer and write stage are placed far from its column, so its
registers span most of the die (lane 2's run from x 33 to 280 um), and the
tree builder roots each tree near the middle of its registers' span. Each
lane's gate therefore stands at the middle of that span, and the shared
gate at the branch point. When the lane gates were held in their own
columns, lane 2's stood 88 um of wire from the root of its tree, its
subtree came out 24 ps behind the others, and they were all padded to it
(run r25). The branch point stands at the middle of the lane gates, and the
longest arm is about 26 um. The arm buffers are sized, and padded at the
tap where sizing is not enough, until the gate inputs are within 3 ps of
each other. The registers on the ungated clock (tap port registers, skid
buffer, status crossing and the always-on group) hang on a leaf net of
their own from the branch point. The trunk nets carry a non-default rule of
double width and spacing on M4 to M7.

Below each gate a spine of four arms runs on M6 and M7 to four root
buffers in the band above the stacks, each above the middle of one quarter
of the gate's registers taken from west to east, and the tree builder grows
a tree below each root. From a gate at the centre of the die the tree
builder needed seven to nine levels to reach a region's registers, and how
many it took changed with the netlist: with some registers renamed the
insertion went from 373.2 ps to 431.0 ps at SS (run r77), and leaf clusters
capped at 16 registers gave 402 to 404 ps (runs r78 and r79). A quarter
tree spans about 70 um of the die's width, with registers up to about
120 um from its root, and on two netlists the routed insertion came out at
356.4 and 337.3 ps (runs r84 and r85). The spine arms, like the trunk, are
held to M6 and M7, where they cross the M7 straps of the grid, and bounded
in the router to 5% plus 4 um over the half perimeter of their pins, so
that a detour cannot move one quarter alone. The repair stage pads single
quarters and single macros after routing. ``CLOCK_SPINES=`` builds the
tree of release 1.0, with one tree below each gate.

The tree builder grows each quarter root's net, the ungated leaf net and
``pclk`` alone, from SLVT buffers only, with leaf clusters of at most
20 um and no wire longer than 60 um between two cells of a tree. Left to itself it took
most leaf buffers in LVT under the SLVT trunk, and it left nets of 160 to
260 um between levels. The routed delay of such a net depends on the
layers and detours that the router gives it, so subtrees balanced within
9 ps on estimated wires came out 35 ps apart once routed (run r26). The
tree's nets keep the default wire rule: with the doubled spacing that the
tree builder gives its upper levels, detailed routing left 78 violations in
the macro channels, against 60 without (runs r27 and r28). After the tree
(``flow/post_cts.tcl``) every macro clock pin gets a buffer of its own,
hung so that it is clocked about 20 ps before its region's registers, to
ease the macro inputs' hold (15.0 to 18.5 ps ahead of the region's mean at
SS on run r28). Each subtree is then padded at its root to
the latest, at the midpoint of its registers' arrivals, the constraints are
read again with propagated clocks, and setup and hold are repaired. Where
legalizing has made a padded subtree the latest, its first pad is taken out
again if the pad's delay is under twice that lateness, since the subtree
would otherwise end further early than it was late (run r26).

The reset pins need care in that repair. Each synchronizer's clear pins
need about 100 ps of hold delay for their removal check at SS, and hold
repair puts its delay cells on the first net of a path that it may change.
Left alone, that was the reset pin's own net, ahead of its input buffer,
and every ready and valid that the pin gates carried the delay as well
(``rst_core_n`` to ``host_wr_ready`` at -18.1 ps in flat timing, run r87).
So before repair the tree step finds every input that reaches a clear pin
through buffers and inverters, and hangs its clear pins on a buffer of
their own beside the input buffer, on the pin's own net
(``flow/reset_pins.tcl``). That net is never changed again, and the nets
from the pin to the port gates are held during every hold repair, here
and in the repair stage after routing. The padding can then only go on
the clear pins' branch, or behind a port gate where that gate's own output
needs it, and the repair stage's threshold-voltage swaps for hold leave
the cells on held nets alone.

At 869.6 ps the paths from the reset pins through the port gates to the
ports have 164 ps between the pins' budgets, and placement had left the
gates near the pin or halfway, with a small port buffer driving the rest of
the way (``rst_core_n`` to ``host_wr_ready`` at -36.6 ps at SS in flat
timing). The tree step therefore moves each port gate to its output pin and
drives the gates from the pin's input cell, now an inverter, through
chains of SLVT inverters of their own, a cell about every 60 um, gates
closer than 70 um sharing a chain. A gate that sees the pin inverted (as
synthesis gates ``src_arvalid`` with a NOR2) gets a chain with an even
count of inverters. The chains are sized, held from repair, kept to M6 and
M7 and bounded in length in global routing. An AND2 port gate with its
port buffer becomes a NAND2 and an inverter.

The tree step balances on estimated wires. The trunk, the gates and
every cell of the subtrees are SLVT, so that they track across corners,
and the repair stage after detailed routing (``flow/eco.tcl``) leaves
every clock cell as it is. It fails if a clock cell has changed. That
stage moves data cells between the threshold-voltage flavours of one
footprint, for hold and setup ends that miss and for pins over the slew
limit, and uses new or larger cells, with a router pass in each of up to
five rounds, only for what the swaps leave. A net that stays over the slew
limit gets the strongest driver of its kind and is routed again. Run r25
had instead balanced its routed tree by swapping clock
cells between flavours, and its skew at FF (52.6 ps) came out above its
skew at SS (51.0 ps). What the repair stage may still do to the tree is add
structure: it measures every region's leaves on the extracted wires and puts
an SLVT buffer after the gate of the region with the earliest leaf, one at a
time, as long as that narrows the skew and leaves the latest leaf where it
was. On the 2:1 outline lane 0's leaves came out 22 ps before those of lanes
1 and 2 once routed, for 67.1 ps of skew at SS, and one pad after lane 0's
gate brought it to 51.8 ps (runs r35 and r36). On run r42, with the macro
clock buffers under the straps, lane 2 held the earliest leaf (71.6 ps of
skew), and pads after lane 2's and then lane 0's gate brought it to
57.3 ps.

With the spines the macro clocks are the earliest leaves. Each macro's
buffer is aimed 20 ps ahead of its region's registers before the quarter
roots are padded to one another, and once routed the regfiles of lanes 1
and 2 came out up to 37 ps ahead of their quarters' earliest registers,
for 78.7 ps of skew at SS (runs r73 and r80). The repair stage therefore
also counts each macro's clock as a region of its own and pads it in the
same way, with a copy of the macro's own buffer placed at that buffer,
under its strap pair, since the pad takes over the buffer's wire. Each
quarter tree is a region too, padded after its root buffer: on run r110
lane 2's westmost quarter, whose leaves include the R buffer's middle
bytes far west of the lane's column, came out 55 ps after the lane's
earliest leaf, so no pad after the whole gate could narrow the skew, which
stayed at 60.1 ps against 60. That quarter was late because the tree step
had padded its root on estimated wires with a BUFx2 that drove 49 um once
routed. So before any pad goes in, the root pads of the quarter that holds
the latest leaf take the strongest buffer, one at a time, each kept only
if the latest leaf comes earlier. On run r110 three such swaps brought the
latest leaf from 385.5 to 357.5 ps in the stage's timing, and the trunk
report then read 360.5 ps of insertion and 40.4 ps of skew at SS. Each pad
is timed as it goes in and taken back unless the skew narrows and the
latest leaf stays where it was (a BUFx2 there made one macro 110 ps later
and was taken back, run r82). The pads go in at the start of the first
repair round, before slew, hold and setup repair, and every round is
extracted and timed again. On runs r85 and r87, 48 pads brought the skew
from 79.4 ps to 41.0 ps without moving the latest leaf. The macros' hold
at their inputs, which the early clocks were to ease, then rests on the
repair stage's hold repair, and sign-off's hold slack at FF was +4.3 ps on
that layout, at a regfile's write data.

The repair stage times the layout with its own extraction, and sign-off
with another, and the two disagree by a few picoseconds on some ends. The
macro inputs read up to 4.7 ps better in the stage. On run r101 the 97 um
arm from lane 2's gate to its first quarter root read 34.9 ps in the stage
and 40.5 ps in sign-off, with equal totals of resistance and capacitance
cut into different segments, so an R buffer end fed from the shared tree
kept +4.7 ps in the stage and missed by 2.3 ps at sign-off. Hold is
therefore aimed 8 ps past the constraints at every end that comes nearer,
and a round runs while any end keeps less than 4 ps. On run r103 that cost
no visible setup (+19.97 ps at SS) and sign-off's hold at FF read
+3.08 ps, at the B port's valid register, whose input comes from the
``dst_bvalid`` pin.

``make clock-report`` reports, at each corner, the arrival at each gate
input and the earliest, mean and latest arrival in each region, and fails
on the limits of the specification. It reads the routed layout with the
extraction written for the hand-off views. After the repair stage, on the
2:1 outline:

===========================  =========  =========  =========  =========  =========  =========
Measured on the routed tree  r36, SS    r36, FF    r42, SS    r42, FF    r87, SS    r87, FF
===========================  =========  =========  =========  =========  =========  =========
Gate inputs spread           0.6 ps     0.9 ps     0.7 ps     0.6 ps     0.6 ps     0.9 ps
Insertion, clk_core          368.1 ps   239.9 ps   373.2 ps   245.0 ps   337.3 ps   231.7 ps
Skew, clk_core               51.8 ps    38.2 ps    57.3 ps    40.3 ps    41.0 ps    39.0 ps
Insertion, pclk              82.0 ps    50.3 ps    81.1 ps    49.9 ps    102.2 ps   63.2 ps
===========================  =========  =========  =========  =========  =========  =========

Runs r36 and r42 have one tree below each gate, and run r87 the spines.
With the M7 straps shifted by half their pitch, the spine tree gave 349.4
ps of insertion and 39.4 ps of skew at SS, and 243.8 and 46.0 ps at FF
(run r88). ``pclk``'s tree came out a level deeper on run r87 than on run
r42 with the same 130 registers.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 straps every
2.7 um and over the macros to reach their M4 supply pins, via ladders down
from M8 with M6 and M7 straps every 5.4 um, and an M8 and M9 mesh. The chip's bump array is assumed to feed each rail through 16 um
pads on a 40 um pitch, given to sign-off as power sources. At the typical
corner's 0.70 V, the 2% limit allows 14 mV of static drop on each rail.

The specification assumes 3 mW for each 128x64 macro and 5 mW for the
descriptor RAM. Sign-off counts each macro at the power of its own timing
view at the workload plus the figure that the limits give it. A regfile's
view carries 1.345 pJ on each edge of both clock pins, 5.3 mW at the
workload, which is already more than 3 mW, so the limits add only 0.01 mW to
it (sign-off takes no figure of zero). The tag and descriptor RAMs' views
carry about 2.7 and 2.8 mW, so they get their whole 3 and 5 mW on top:

=====================  ======  ==========  =========  =========
Macro                  Count   View        Added      Each
=====================  ======  ==========  =========  =========
Regfile 128x64         30      5.30 mW     0.01 mW    5.31 mW
Tag RAM 128x64         3       2.71 mW     3 mW       5.71 mW
Descriptor RAM         1       2.78 mW     5 mW       7.78 mW
=====================  ======  ==========  =========  =========

The views' figures are those of sign-off's power report on run r87, and
the macros draw 184.2 mW of the block's 251.2 mW there. Sign-off's ir
check judges the drop. On run r87 it read 1.59% on VDD and 1.90% on VSS.
The worst VSS point is the supply pin of lane 0's tag RAM (79.81, 18.82 um),
at the bottom of a macro column, far from a bump of its rail, and the worst
VDD point a leaf buffer of the shared tree at the east edge (280.58,
67.77 um). On release 1.0's layout (run r51) the figures were 1.50% and
1.89%, the worst VDD point lane 2's byte-valid RAM.

``scripts/ir_static.tcl`` estimates the drop for early work. At the
floorplan (``make ir-floorplan``) it runs every clock at its period and
shares the cells' power evenly, so it reads about a quarter of a point high.
On the routed layout (``make ir-final``) it takes every instance's power
from sign-off's power report, but the grid's resistances are the
platform's, and it reads higher than sign-off (1.80% and 1.97% on run r87). Neither
figure is judged.

The M1 and M2 rails carry current sideways to the nearest M5 strap pair.
The halo keeps those straps 1 um clear of a macro, so at the first pitch of
5.4 um a channel could end in up to 6.4 um of bare rail beside a regfile
stack. A macro's clock buffer (up to BUFx16f) stood there, beside the RAM's
clock pin, and the rail under it dropped 16 mV against 4 mV on the rows
around it (run r39). The tree step therefore puts each macro clock buffer
under the nearest strap pair once its net and place are chosen, a move of
at most 2.7 um (run r42). The estimate on the routed layout fell from 2.24%
to 1.97% on VSS. Other tree buffers still landed at rail ends: a BUFx16f
of the shared tree 4.9 um past the last ladder beside lane 0's regfile
``g_data[2]`` took VSS to 2.14% at 1.15 GHz (run r120), and run r117's
1.92% had the same cause a row lower. The core's M5 straps now come every
2.7 um, so a rail ends at most 3.7 um past a ladder, and the same RTL read
1.86% on VSS with the worst point at a tag RAM's pins (runs r120 and
r121).

When sign-off still added 3 mW to every regfile, it read 2.48% and 2.36% on
run r25, and denser grids were tried. Each cost routing at the gap beside
lane 0's tag RAM, where the signal layers are fullest: finer M8 and M9 with
M7 straps every 5.4 um read 1.67% and 2.02% (run r22), and with wider macro
straps as well 1.88% and 1.80% with 179 router faults (run r20). The grid
above stays.

Speed grade 1.15 GHz
--------------------

The speed grade is one layout closed with ``clk_core`` at 869.6 ps and
signed off at both clocks, on the outline, pin plan and lane floorplan of
release 1.2. Port budgets keep their absolute delays, so a port path loses
the whole 82.4 ps of the shorter period. The functional behaviour is
release 1.2's, with the fixes of three port cases: the CTRL receiver held
in reset during the APB reset, copy merges ahead of the walker while a
lane's R buffer is full and host hits hold them back, with a park register
at the R port, and a read bus with one register and credits wired to the R
port (the copy path and section Lock-table reach).

Timing plan
~~~~~~~~~~~

Release 1.2's routed database timed at 869.6 ps (run r95) fails at 616
endpoints, worst -75.6 ps. Every failing endpoint falls in one of the
classes below. The fix of each class goes to its cause.

=====================================  =======  ======  ===================================================
Class (worst endpoint)                 Failing  Worst   Cause and fix
=====================================  =======  ======  ===================================================
``dst_wready`` into the W port         557      -75.6   The port's ready enabled the 577 W port
registers and the chain's last stage                    registers, spread over 246 um, and through
                                                        ``chain_ready`` the chain's last stage and
                                                        ``dst_awvalid`` in the same cycle. RTL: two-entry
                                                        AW and W buffers whose enables and
                                                        ``chain_ready`` come from registers.
Lane 0's ``r_valid`` into its R        36       -74.2   Each 512-bit entry's enable decoded the late
buffer data                                             valid and merged it with the data reset. RTL: the
                                                        free entry captures the bus under a registered
                                                        enable.
Slot state into the completion         12       -55.1   Find-first over 24 slots and the record mux in
record                                                  one cycle. Met by repair in the new layout
                                                        (+77.2 ps in run r96), so left as it is.
``rst_core_n`` into lane 2's read      1        -12.6   The reset's path through the synchronizer's
stage                                                   clear arc and its tree. Repair in the tree step,
                                                        with the reset pins' branches below.
``src_arready`` into the AR port       10       -3.3    The AR port registers stood 150 um from their
registers                                               pins. RTL: a two-entry AR buffer, as on the
                                                        write side.
Macro outputs, macro inputs, outputs   0        +12.7   No change. Vt by repair where short.
=====================================  =======  ======  ===================================================

Write back end
~~~~~~~~~~~~~~

A write leaves the chain into a two-entry AW buffer (line, lane) and a
two-entry W buffer (data, strobes) at once, into the entry that a shared
write pointer names. Each buffer drives its port from the head entry
through a 2:1 multiplexer whose select flips on that port's handshake, and
the W select is kept in nine copies, one for each 64 data bits and one for
the strobes, so that no copy drives more than 64 inputs along the row of W
pins. ``dst_awvalid``, ``dst_wvalid`` and ``chain_ready`` are registers set
from the next occupancy, so ``dst_wready`` and ``dst_awready`` reach only
those, the selects and two full flags, and the chain never sees a port
input within the cycle. A write still reaches the port in the cycle after
it leaves the last chain stage. The chain learns of freed room one cycle
after the handshake that freed it, and the second entry covers that cycle,
so with both readies high the port takes a write every cycle (a push and a
handshake in one cycle keep each buffer at one entry). After the port has
been held off both entries are full; the first handshake frees one, and the
writes then leave in consecutive cycles. AW and W complete their handshakes
independently and may drift apart by up to two writes. The chain stops
while either buffer is full.

Read front end
~~~~~~~~~~~~~~

Each lane's read request is caught in a holding register, and the
round-robin arbiter moves one held request a cycle into a two-entry AR
buffer (line address, ARID) at the west edge while the buffer's room
register is high. Room is set from the next occupancy, so the arbiter never
sees ``src_arready`` within the cycle. The port is driven from the head
entry through a 2:1 multiplexer whose select flips on the handshake, and
``src_arvalid`` is a register, so ``src_arready`` reaches four registers
(select, full flag, valid and room). A read taken from a lane in cycle t is
offered from cycle t+2, as with the single port register before, so the
start latency and the lock-table reach are unchanged. With ``src_arready``
high the port takes a read every cycle, against 0.6 needed at three lanes.
While ``src_arready`` is low the buffer holds two reads and each lane one
more.

The R port's head register loads in every cycle, from the port while
``src_rready`` is high and from the park register otherwise, so it has no
hold path, and the park register loads from the head under a registered
enable. ``src_rready`` and that enable are set from next cycle's state:
which registers will hold beats, of which lanes, and each lane's credit
count after this cycle's departure and returns. ``src_rvalid`` and
``src_rid`` reach only those two registers and the valid bits. The two data
registers cost two multiplexers a bit, as the two-entry FIFO before them
did.

R buffer
~~~~~~~~

The data entry at the write pointer captures the read bus in every cycle
while the buffer is not full, and a beat is kept by moving the pointer past
it, so a beat is still committed in the cycle in which it arrives. Each
entry's enable is a register loaded with the decode of the next pointer and
count. A full buffer has its write pointer on the head and captures
nothing. The data keeps its reset, since without it synthesis gave about one
cell more for every data bit.

Host data pipe
~~~~~~~~~~~~~~

The tap's data pipe is five plain register stages (576 bits each) behind
the H0 port register. Every ASAP7 flop has only an inverted output, and
synthesis keeps each register's polarity, so a stage that stored its input
as is needed an inverter for every bit. Each stage therefore stores the
complement of the stage before it, and the inverted output of one flop
drives the next flop directly. With five stages the last one holds the
complement, so the lanes read it through the flop's inverted output, again
without an inverter. The pipe's timing and the data at the lanes are
unchanged.

Power grid at 1.15 GHz
~~~~~~~~~~~~~~~~~~~~~~

The power rises with the clock by about 9%. On release 1.2's grid the
floorplan estimate at 1.15 GHz read 2.36% on VSS and 2.18% on VDD, and
sign-off's ir check on run r96's routed layout 2.17% and 2.04%, both over
the limit. The worst points lie at macro supply pins (lane 0's regfiles and
lane 2's byte-valid RAM). Solving the estimate's grid again and reading each
layer at the worst regfile showed where the drop lies: 16.5 mV at its M4
pins, 15.9 on the macro's M5 straps, 11.3 on the M6 straps over it, and only
4.6 and 3.7 mV on the M7 and M8 straps beside it. The pin rows at either
end of a macro reach the first M6 strap only along the macro's M5 straps,
up to 5.3 um in from its edge, and the current then runs along the narrow
M6 straps to an M7 strap of its net, which at a pitch of 10.8 um was up to
5 um away. The macro straps are therefore 0.312 um wide (0.12 before), and
the M7 straps 0.288 um wide every 5.4 um (0.544 um every 10.8 um), which
takes about as much of M7 as before. The estimate at 1.15 GHz then reads
1.73% on VSS at the foot of lane 0's first stack (15.50, 24.96 um) and
1.40% on VDD, and 1.58% and 1.28% at 1.05 GHz (run r98). Of the 12.1 mV at
the worst VSS point, 7.7 mV is background, because the south band has no
VSS bump row below y = 41 um and the M8 and M9 mesh is as dense as its
rules allow. Global routing after placement overflows about as much as
with the old grid (4,215 to 4,577 tracks over six routes against 4,105 to
4,795 over nine), nearly all of it on M6. Run r20's wider macro straps had
cost router faults beside lane 0's tag RAM, so the first routed layout of
this grid is the test.

The routed layouts then showed one more hot spot, which the floorplan
estimate cannot see because it has no clock tree. The trunk's branch point
held the four regional gates, their tap buffers and sixteen BUFx12f spine
buffers, two of the gates and eight of the buffers within about 6 x 3 um,
and together they draw some 0.3 mW from a few rail segments between two M5
straps. Sign-off read 2.016% on VDD there at 1.15 GHz (run r101). Each
spine buffer now stands one M5 strap pitch further toward its quarter's
root than the last, which shortens its arm by as much, and each region's
buffers one row higher, so that the sixteen spread over about 30 um. The
drop there fell to below the rest of the spine, and the worst VDD point
reads 1.73% (run r103).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT first, and the repairs after placement, after the
tree and after routing take LVT and then SLVT only on paths that miss.
Clock cells (trunk, gates and subtrees) are SLVT so that they track across
corners, and the repair stage after routing swaps data cells within one
footprint and never a clock cell. With the fixes above no path class needs
a Vt plan of its own: the last short class, ``src_arready`` at -3.3 ps, is
fixed in the RTL because its repair was already SLVT on every cell (run
r96, +1.3 ps). Run r96 had 8.6% SLVT cells, against the limit of 32%.

Clock budget at 869.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion, skew and gate-arrival limits do not depend on the period,
so the clock budget of the Clocks section stands. What the shorter period
changes is the gate enables' path: launched at leaf latency and captured
at gate latency, each loses the gated subtree and the gate, 264.5 ps on
run r87's tree and 307.2 ps if the latest register stood at the 380 ps
limit with the trunk unchanged. That leaves 532 ps of the 869.6 ps period,
before the gate's setup, to cross up to half the die. On the speed grade's
own tree (run r97) the four gate enables have 132.5 to 218.1 ps of slack at
SS, so the subtree budget is kept.

Release 1.2 ECO
---------------

Release 1.2 changed the scheduler's match port as an ECO on release 1.1's
routed database, so that the layout that was signed off was changed only
where the patch needed it. At commit 251ed2a make builds release 1.1's
layout from the checkout, and the ECO stage checks its DEF against run
r87's checksum before it starts.

Since the fold (commit a75a9ec) the change is in the RTL, and the next
layout is built from it by the base flow. The ECO stage was removed from
the trunk, because it starts only from release 1.1's routed database. The
rest of this section describes the stage as release 1.2 ran it.

The stage compares release 1.1's synthesised netlist with that of the
patched RTL point by point: every register's next state, every macro input
and every output, matched by name. Random states sort out the points that
differ, and a proof settles the rest, so an undecided point stops the
stage. The patch changes eight registers. In release 1.1 their cones all
read one net, the release taken, and in the patched netlist the fence
request taken. The stage therefore mends each old cone at that net: the
patched netlist's gate for the fence taken (an AND3) is added, 18 gates
that only the changed registers read are rewired where they stand, and 8
gates that other logic shares are copied with their sizes. Before the
layout is touched, the mended netlist is proved equal to the patched one at
every point. Copying the whole cones from the patched netlist instead
(the stage's whole-cone option) lost over 500 ps of setup on these
registers (run r90), because its cells are unsized.

The new cells start at the middle of their pins and are legalized with
every other cell locked, and the stage fails if any start cell moved. The
wires of the nets whose pins changed are destroyed and routed again
incrementally, the new cells are sized on the stage's own extraction until
the changed registers keep 50 ps of setup and their loads 240 ps of slew,
and the fillers come back where they were, new ones filling the gaps. The
same stage moves each reset pin's input buffer to the pin and its hold
delay cells behind it (``flow/eco_reset_ports.tcl``), so that only the
synchronizers' clear pins see that delay.
