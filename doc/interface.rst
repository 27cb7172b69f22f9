Occlusion-PME interface specification
=====================================

Occlusion-PME copies 4 KiB pages from a source DRAM tier to a destination
tier while the host keeps writing to them. A descriptor names a source page,
a destination page and a tag. The engine copies the page's 64 lines of 64
bytes over two AXI4 ports, watches the host write tap for writes to the
source page, and merges every write that lands on a line already being
copied, or already copied, into the destination. When the copy is complete
it reports the tag twice on the completion port: once to ask the host port
to fence the page, and once when every write that reached the tap before the
fence is in the destination.

This document is what a user or a testbench sees at the ports and registers.
Addresses are byte addresses of 46 bits. A page number is ``addr[45:12]``
(34 bits), a line index is ``addr[11:6]`` and a line address is
``{page, line, 6'b0}``. ``LANES`` is the design's sizing parameter (2 to 4).
The engine has ``8 * LANES`` page-move slots.

Clocks and resets
-----------------

======================  =========  ===========================================
Port                    Direction  Description
======================  =========  ===========================================
``clk_core``            in         Core clock, 1.05 GHz (0.952 ns), or
                                   1.15 GHz (869.6 ps) in the speed grade.
                                   In scan shift mode it carries the
                                   100 MHz scan clock.
``rst_core_n``          in         Core reset, active low. Asserted and
                                   released synchronously to ``clk_core``,
                                   and synchronized again inside the block.
``pclk``                in         APB clock, 100 MHz, asynchronous to
                                   ``clk_core``.
``presetn``             in         APB reset, active low. Asserted and
                                   released synchronously to ``pclk``.
``scan_en``             in         Scan shift enable. Held low in functional
                                   operation.
``scan_in[16:0]``       in         Scan chain inputs. Chains 0 to 15 shift on
                                   ``clk_core``, chain 16 on ``pclk``.
``scan_out[16:0]``      out        Scan chain outputs.
======================  =========  ===========================================

Every valid/ready port is sampled on the rising edge of its clock. A
transfer takes place in each cycle in which valid and ready are both high.
AXI and the other valid/ready ports follow the usual rule that a valid, once
raised, stays high with its payload stable until the transfer.

Descriptor port
---------------

====================  =========  ================================================
Port                  Direction  Description
====================  =========  ================================================
``desc_valid``        in         A descriptor is offered.
``desc_ready``        out        The queue can take it.
``desc_data[127:0]``  in         The descriptor (below).
====================  =========  ================================================

============  ==========  ==================================================
Bits          Field       Meaning
============  ==========  ==================================================
``[33:0]``    SRC_PAGE    Source page number.
``[67:34]``   DST_PAGE    Destination page number.
``[83:68]``   TAG         Returned in both completions. Must differ
                          from the TAG of every descriptor taken and
                          not yet released.
``[127:84]``  reserved    Ignored.
============  ==========  ==================================================

The queue holds 256 descriptors besides a two-entry skid buffer at the
port. ``desc_ready`` falls once 258 descriptors wait (256 in the queue and
two in the skid buffer), and STATUS counts all of them. It is also low while
``rst_core_n`` is asserted. Descriptors are started in the order in which they were taken.
The head of the queue waits while its source page or its destination page
equals the source page or the destination page of any slot that is not free
(overlap rule), and while CTRL.ENABLE is 0, so a later descriptor never
overtakes a waiting one. A descriptor whose source page equals its own
destination page is copied like any other.

Completion port
---------------

===================  =========  ================================================
Port                 Direction  Description
===================  =========  ================================================
``cpl_valid``        out        A completion is offered.
``cpl_ready``        in         The host port takes it.
``cpl_data[31:0]``   out        The completion record (below).
===================  =========  ================================================

===========  ==========  ==================================================
Bits         Field       Meaning
===========  ==========  ==================================================
``[15:0]``   TAG         The descriptor's tag.
``[16]``     RELEASE     0 for the fence request, 1 for the release.
``[17]``     RD_ERR      A source read of this page had RRESP other than
                         OKAY (release record only, 0 in the fence request).
``[18]``     WR_ERR      A destination write of this page had BRESP other
                         than OKAY (release record only).
``[23:19]``  SLOT        The slot that moved the page (lane in [23:22] and
                         slot within the lane in [21:19]).
``[31:24]``  reserved    Zero.
===========  ==========  ==================================================

Each descriptor produces exactly two completions, first with RELEASE = 0,
then with RELEASE = 1. Completions of different slots may interleave. The
port serves the slots in turn: the record offered next is that of the first
slot after the one offered last, in SLOT order and wrapping round from the
last slot to slot 0, that has a record waiting. A slot's record is waiting
from at most 16 cycles after its condition holds. While one slot's record
waits, every other slot therefore reports at most once.

The fence request (RELEASE = 0) is offered once every one of the 64 copy
writes of the page has its write response. Merged bytes that still wait in
the combining bank, and merge-backs in flight, do not hold it back, so a page
that the host keeps writing still completes. By taking it (``cpl_ready`` high), the host port
promises that it is now holding every new write to the source page, and
that every earlier write to the page has already been accepted by the tap.
The tap matches the slot's page up to the cycle in which the fence request
is taken. A write that the tap accepts in that cycle or earlier is merged
like any other. A write to the page that the tap accepts in any later cycle
breaks the promise. It still goes to its normal target in the source page,
since the tap never changes that, but it is not merged, so the destination
keeps the line as the copy and the earlier merges left it. Such a write
changes no other page, and no later load of the slot. Where a descriptor's
source and destination page are the same, the bytes of such a write may
hold either value, depending on the order in which the tier controller
takes it and the merges.

The release (RELEASE = 1) is offered once the fence request has been taken,
at least eight cycles have passed, and every write that hit the slot is in
the destination with its write response received. After the release is
taken the slot is free and may be loaded again for another page. The host
port may then redirect the page to its destination and let the held writes
go there.

Host write tap
--------------

=======================  =========  ==============================================
Port                     Direction  Description
=======================  =========  ==============================================
``host_wr_valid``        in         A host write is offered to the tap.
``host_wr_ready``        out        The tap takes it. Driven by a register
                                    and gated by ``rst_core_n``.
``host_wr_addr[45:0]``   in         Byte address. Bits [5:0] are ignored.
``host_wr_data[511:0]``  in         The line's data. Byte ``i`` is
                                    ``data[8*i+7:8*i]``.
``host_wr_be[63:0]``     in         Byte enables. Bit ``i`` enables byte ``i``.
=======================  =========  ==============================================

The tap sees every host write on its way to its normal target, which the
tap does not change. A write is merged into the destination of the slot
whose source page equals the write's page, if that slot's line is being
copied or has been copied. A write to a line that has not been read yet is
not merged, because the copy read returns it (ordering rule below).

``host_wr_ready`` is low while ``rst_core_n`` is asserted, and while any
lane has no free combining-bank entry to promise to the write. A lane's
combining bank holds 128 lines. It is also low for single cycles while host
writes keep a lane's copy traffic waiting (see Throughput). Ready is
otherwise high.

Ordering rule for the host port and the tier controllers. A host write must
be ordered, at the source tier controller, ahead of every source read that
reaches the tier controller after the write was accepted by the tap. In the
testbench this is met by updating the source memory in the cycle in which
the tap accepts the write. The engine relies on it in two places: a write
that finds its line not yet read is dropped, and a slot starts reading only
after it has started matching writes.

Source read port (AXI4 AR and R)
--------------------------------

================================  =========  ===================================
Port                              Direction  Value
================================  =========  ===================================
``src_arvalid``, ``src_arready``  out, in    Handshake.
``src_araddr[45:0]``              out        Line address of the source line.
``src_arid[5:0]``                 out        {lane, lock entry}. Up to 16 reads
                                             of one lane are outstanding.
``src_arlen[7:0]``                out        0 (one beat).
``src_arsize[2:0]``               out        6 (64 bytes).
``src_arburst[1:0]``              out        1 (INCR).
``src_rvalid``, ``src_rready``    in, out    Handshake. ``src_rready`` is
                                             driven by a register.
``src_rdata[511:0]``              in         The line.
``src_rid[5:0]``                  in         Must equal the ARID of an
                                             outstanding read.
``src_rresp[1:0]``                in         OKAY (0) or an error.
``src_rlast``                     in         1. Not checked.
================================  =========  ===================================

Read responses may return in any order, with any latency. The engine reads
each line of a page exactly once. The order of lines within a page, and
between slots, is the engine's choice.

Destination write port (AXI4 AW, W and B)
-----------------------------------------

================================  =========  ===================================
Port                              Direction  Value
================================  =========  ===================================
``dst_awvalid``, ``dst_awready``  out, in    Handshake.
``dst_awaddr[45:0]``              out        Line address of the destination
                                             line.
``dst_awid[5:0]``                 out        {lane, 4'b0000}.
``dst_awlen[7:0]``                out        0.
``dst_awsize[2:0]``               out        6.
``dst_awburst[1:0]``              out        1 (INCR).
``dst_wvalid``, ``dst_wready``    out, in    Handshake.
``dst_wdata[511:0]``              out        The line.
``dst_wstrb[63:0]``               out        All ones for a copy write, the
                                             merged bytes for a merge-back.
``dst_wlast``                     out        1.
``dst_bvalid``, ``dst_bready``    in, out    Handshake. ``dst_bready`` is high
                                             except in reset.
``dst_bid[5:0]``                  in         Must equal an outstanding AWID.
``dst_bresp[1:0]``                in         OKAY (0) or an error.
================================  =========  ===================================

Every copied line produces one copy write (one AW and one W beat with every
strobe set) that carries the source data with every merged host byte
replacing the source byte. A host write that reaches a line whose copy write
has already been decided goes to the destination in a later merge-back write
of that line, whose strobes are exactly the bytes that host writes set since
the last write of that line. AW and W of one write are independent
handshakes, and the engine may offer the AW before, with or after its W
beat. One handshake may run up to two writes ahead of the other, and the
engine offers no further write while either is two ahead. Writes of one lane share one AWID, so the tier controller must
complete them in order. A copy write always precedes the merge-backs of its
line.

Where requests meet
-------------------

The outcome is fixed wherever two requests can meet on one line or one
resource. The testbench checks the destination against a reference model
built from these rules.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Two host writes to one line                            Applied in the order the tap accepted them.
                                                       A byte written by both holds the later
                                                       value in the destination.
A host write and the copy read of its line             By the ordering rule, the read either
                                                       returns the write's bytes, or the write is
                                                       merged. The destination holds them either
                                                       way.
A host write and the merge of its line's read data     The write is merged into the copy write if
                                                       it was accepted early enough (visibility
                                                       bound below), otherwise it goes out in a
                                                       merge-back. Either way the destination
                                                       ends with the host's bytes.
A host write and a merge-back of its line              A write that arrives while the line's
                                                       merged bytes are being drained is held for
                                                       a further merge-back, issued after the one
                                                       in flight.
A host write to a slot whose fence request is offered  Merged like any other.
                                                       The tap does not stall it.
A host write accepted as the fence request is taken    Merged like any other.
A host write accepted after the fence request's take   Not merged. It reaches its normal target
                                                       only, and the destination line keeps the
                                                       copy with the earlier merges. No other page
                                                       and no later load of the slot changes.
                                                       The host port sends none.
A host write after the release was taken               Not merged by the released slot. A slot
                                                       loaded with that page since then merges
                                                       it like any other.
A host write to a destination page                     Not seen by the engine. The host port must
                                                       not write a destination page before the
                                                       release. A page that is also the
                                                       descriptor's source may be written as a
                                                       source until its fence request is taken.
Descriptors whose pages overlap an active slot         The later one waits at the queue head until
                                                       the earlier slot is released (overlap rule).
Two slots, one lane's bank full                        ``host_wr_ready`` stays low until an entry
                                                       is freed by a merge or a merge-back.
=====================================================  ==========================================

The final destination page therefore equals the source page as it stood
when the fence request was taken, which is the reference that the testbench
checks.

Latencies
---------

With CTRL.ENABLE set, a descriptor taken while no slot is busy and no other
descriptor is queued has its first source read offered on ``src_ar``
``40 + 8 * LANES`` cycles after its handshake (64 at three lanes in the
testbench's ``lanes`` run), unless a host write to its source page comes in
between.

The page match of a write against every slot is registered in the cycle
after the write's port register (H1), one cycle after the tap accepted it.

A host write accepted by the tap in cycle ``t`` is merged into the copy
write of its line, rather than a later merge-back, whenever that line's read
beat is accepted on ``src_r`` in cycle ``t + 1`` or later, while no other host
write to the same lane was accepted in the three cycles before the write. Inside the block the
write's data is in the combining bank, readable by any later merge, six
cycles after its port register, within the nine cycles that the architecture
allows.

Throughput
----------

Each lane reads on a schedule of one source read every five cycles, and
the lanes' schedules are fixed against each other. At ``src_ar`` the places
of lane n come 2n cycles after those of lane 0, modulo five (lanes 0 to 3
take phases 0, 2, 4 and 1), so reads that leave their lanes on time never
meet at the port. A read leaves its lane late when host writes to the lane
hold it back, when it waits for a free lock entry, or when the lane let a
place pass with nothing to read and sends its next read at once (the start
latency above counts on this). A late read can meet another lane's read
at the port, and the read front end then serves them in turn, round robin,
so one of them leaves a cycle later, and it can meet the next lane's read
in the same way. This ends at the next cycle that no lane's place takes,
so such a wait is at most one cycle at two lanes, two at three lanes and
four at four lanes. A lane's reads leave it at least three cycles apart, so a late read
can make the next one or two late as well. A lane misses a place, and
issues one read fewer, only when a read leaves it five or more cycles
after its place, or seven or more after a wait for its lock entry. Any
1,000 cycles of ``src_ar`` hold 200 reads of a lane whose reads in and
around them were all in their places. Each late read whose place and
handshake fall on opposite sides of an edge of the window moves the count
by one, and each missed place takes one off.

A lane keeps the full rate while ``src_arready``, ``dst_awready`` and
``dst_wready`` are high and the source memory has the beat of every read
ready within 72 cycles of its AR handshake and offers ready beats on
``src_r`` oldest first, one a cycle. The lock table covers 76 cycles from
the AR handshake of a read in its place to its R handshake, and as many
cycles less for a read that was late. A beat that waits longer for
``src_rready`` makes the lane's read 16 places later wait that much longer
for its lock entry, so an excess of up to six cycles costs no read. A lane holds up to
four beats that wait for their copy writes, three in its R buffer and one
beside the R port. Each is free again 8 cycles after the beat's R
handshake while its copy write goes ahead at once (9 cycles in lanes 2 and
3 at four lanes). ``src_rready`` is low with a beat on offer only while a
fifth beat of one lane, or a fourth beat of each of two lanes, comes
within that time, and for one cycle to bring back the beat beside the
port. Random latencies of 45 to 72 cycles, one lane's reads answered in
72, 68, 64 and 60 cycles in turn so that four of its beats come in four
cycles, six reads answered in 72, 67, 62, 57, 52 and 47 cycles so
that six beats of one lane are ready in one cycle, and such floods of six
to ten beats on every lane in turn with all other beats at exactly 72
cycles, all keep the rate at two to four lanes. At four lanes the full rate is 0.8 lines a cycle in
each direction (53.8 GB/s at 1.05 GHz, 58.9 GB/s at 1.15 GHz). Every
figure in this specification is in ``clk_core`` cycles and holds at both
clocks. The read latency of 72 cycles is 68.6 ns at 1.05 GHz and 62.6 ns
at 1.15 GHz.

Host writes that hit a lane take priority over its copy traffic, but they
cannot stop it. While the host writes in every cycle to lines of one lane,
every lane still copies at least 100 lines in any 2,000 cycles, one line
every 20 cycles on average, while the beat of every read is offered within
72 cycles of its AR handshake and the write port is ready. To keep this, a
lane whose read issue, copy merge or merge-back has waited 4 cycles behind
host writes makes ``host_wr_ready`` low for one cycle, once for each such
request. While the lane holds three read beats that wait for their copy
writes, a copy merge does so after one such cycle, and from then until it
is served it goes ahead of the lane's read issue, because the lane's next
beat waits at the R port meanwhile. Without host writes a copy merge never
delays a read issue. The cycle that a request leaves free reaches the lanes
6 cycles later, so a request that is first in line waits at most 4 + 5 = 9
cycles behind host writes. A read issue is not first in line while such
merges go ahead of it, and then waits one freed cycle longer for each of
them, up to three. Outside reset, while ``dst_awready`` and ``dst_wready`` are high and
every write response comes within 4 cycles of its W beat, ``src_rready``
is low for more than 20 cycles in a row only while a W beat is taken in
every one of those cycles. A lane asks for at most three free cycles in any six, one
for each kind of request that waits, so while every host write hits one
lane and no lane's bank is full, ``host_wr_ready`` is low in at most three
cycles of any six. A line that the host writes in every cycle keeps its
merge-back busy, and the merge-back asks again after each drain, so the
host can lose that many.

The lanes share a write path that carries one line a cycle to the
destination port. Writes that waited while the port was held off leave one
a cycle once ``dst_awready`` and ``dst_wready`` are high again, and so do
merge-backs while the lanes' combining banks hold merged lines. A lane that
copies alone can hold at least six copy writes in its write path while the
port is held off. That figure is what the design gives, not a requirement.

Errors
------

An RRESP or BRESP other than OKAY sets a sticky error bit of the slot. The
copy goes on, and the release carries RD_ERR or WR_ERR. The destination
page is then undefined. An RID or BID that matches no outstanding request is
a protocol error of the tier controller, and the engine's behaviour is then
undefined.

Configuration registers (APB)
-----------------------------

=======================  =========  ================================================
Port                     Direction  Description
=======================  =========  ================================================
``apb_psel``             in         APB3 select.
``apb_penable``          in         Access phase.
``apb_pwrite``           in         Write.
``apb_paddr[11:0]``      in         Byte address. Bits [1:0] are ignored.
``apb_pwdata[31:0]``     in         Write data.
``apb_prdata[31:0]``     out        Read data.
``apb_pready``           out        Ready. Low while ``presetn`` is asserted.
``apb_pslverr``          out        Error, for an unmapped address.
=======================  =========  ================================================

Every access completes in its first access cycle (no wait states), except
that ``apb_pready`` is low at the first two ``pclk`` edges that sample
``presetn`` high, and high from the third, while the APB side's reset
synchronizer releases. An access in those cycles is extended by wait states
until then.

=========  ============  ======  ==========  =================================================
Offset     Name          Access  Reset       Fields
=========  ============  ======  ==========  =================================================
``0x000``  ID            RO      0x504D01LL  [7:0] LANES, [31:8] 0x504D01.
``0x004``  CTRL          RW      0           [0] ENABLE: the scheduler starts
                                             descriptors. [1] CLOCK_FORCE: every
                                             regional clock gate is held on.
                                             Other bits read 0.
``0x008``  STATUS        RO      0           [0] BUSY: a slot is not free. [1]
                                             QUEUE_EMPTY. [15:8] slots not free.
                                             [24:16] descriptors queued.
``0x00C``  PAGES         RO      0           Releases taken, modulo 2^32.
``0x010``  ERRORS        RO      0           Releases with RD_ERR or WR_ERR set,
                                             modulo 2^32.
=========  ============  ======  ==========  =================================================

Other offsets read 0 with PSLVERR high, and writes to them are ignored with
PSLVERR high. Writes to the read-only registers are ignored with PSLVERR
low. STATUS reads 0x2 (QUEUE_EMPTY) when the engine is idle. CTRL takes
effect in ``clk_core`` within 8 ``pclk`` cycles of the write. STATUS, PAGES
and ERRORS are sampled in ``clk_core`` and copied to ``pclk``, so a read
returns a value from at most 8 ``pclk`` cycles earlier, and each count
follows its port handshake within 2 ``clk_core`` cycles. A descriptor that
is being loaded into a slot may be counted in neither field of STATUS.
After both resets STATUS, PAGES and ERRORS read 0 until the first status
copy, within 8 ``pclk`` cycles of the later release. While ``rst_core_n``
alone is asserted, and until the first status copy after its release,
within 8 ``pclk`` cycles, STATUS, PAGES and ERRORS read the copy from
before the reset. Clearing ENABLE stops new descriptors from starting.
Slots that were started finish their copies.

Resets
------

Each reset is asserted and released synchronously to its own clock, with
the input budget of that clock's interfaces: ``rst_core_n`` changes no later
than 200 ps after a ``clk_core`` edge and ``presetn`` no later than 4 ns after
a ``pclk`` edge. Inside the block each reset is released through a two-flop
synchronizer.

``rst_core_n`` alone. In the cycle in which it is asserted, ``host_wr_ready``,
``desc_ready``, ``src_arvalid``, ``src_rready``, ``dst_awvalid``,
``dst_wvalid``, ``dst_bready`` and ``cpl_valid`` fall, and they stay low
until the reset has been released and the logic behind each port is ready.
Every slot is freed, the queue and all outstanding reads and writes are
dropped, and the counters PAGES and ERRORS return to 0. A slot whose fence
request was taken before the reset gets no release, and the destination
page of every slot that had started is undefined, so the host port must end
the holds that it keeps for those pages. The same reset
clears the tier controllers' ends of both AXI links, so no response of an
earlier transaction arrives afterwards. CTRL keeps its value (it lives in
``pclk``) and is copied into the core again within 8 ``pclk`` cycles of the
release. The minimum
assertion is 4 ``pclk`` cycles (40 ns), which covers the core's reset
synchronizer, every pipeline and the crossing handshakes in both directions.
``desc_ready`` and ``host_wr_ready`` are high from the fourth rising edge of
``clk_core`` that samples ``rst_core_n`` high (given a free queue).

``presetn`` alone. ``apb_pready`` falls in the cycle in which it is asserted,
is low at the first two ``pclk`` edges that sample ``presetn`` high, and is
high from the third. CTRL returns to 0. From 8 ``pclk`` cycles after
``presetn`` is asserted, the scheduler starts no new descriptor until
ENABLE is written 1, and slots that were started finish. The core's
own state is kept, and so is the status copy in ``pclk``, so STATUS,
PAGES and ERRORS keep following the core. The minimum assertion is 4 ``pclk`` cycles. An access that
starts in the first two cycles after the release waits for ``apb_pready``.

Both together. The block returns to its state after power-up reset. The
minimum assertion is the longer of the two.

The engine's behaviour is defined only if no transfer is made on a port
while its domain's reset is asserted. A reset shorter than its minimum
leaves the crossing handshakes undefined until a full-length reset.

Scan
----

``scan_en`` high in scan shift mode turns every scan flop into a shift
register stage. Chains 0 to 15 hold the ``clk_core`` flops, chain 16 the
``pclk`` flops, and none holds a synchronizer. The flops have only an
inverting output, so each chain passes an odd or even number of inversions,
given for each chain in the scan report of the build. In functional mode
``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out`` is undefined. In
the RTL ``scan_out`` is tied low, since the chains are stitched after
placement.
