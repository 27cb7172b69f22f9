Design review record
====================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each row gives the failing case as found, its severity, the fix
that the design now carries (or the reason for none) and the test or run that
covers it. Test names are the testbench's runs (``+test=NAME``) unless the
row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One slot active in lane 0 and the other lanes gated off. The merged
       beat enters the write chain, whose stages in the idle lanes have no
       clock, so the slot never completes.
     - serious
     - The read bus, write chain and B path stages are clocked by the shared
       gate. A lane's gate is off only while the lane holds nothing in flight.
     - ``lanes`` (lane 0 alone, then the last lane alone)
   * - R2
     - A slot completes and is reloaded while a host write that hit it is
       still between H1 and H4, which then lands in the new page.
     - serious
     - Two-phase completion. The release is offered only after the fence
       request was taken, eight cycles have passed and the lane reports the
       slot idle (no host write between H2 and its bank write, no bank entry,
       no write without its response). The slot is reloaded only after the
       release.
     - ``completion``, line protocol model
   * - R3
     - Every bank entry is held by DONE lines behind a stalled write port. A
       write waits at H4 and later acts on a stale line state.
     - serious
     - The tap accepts a write only with a bank credit in every lane, so H4
       never waits for an entry.
     - ``contention`` (bank filled with ``dst_wready`` low), lane pipeline
       model
   * - R4
     - A core reset just after an edge with a descriptor handshake takes the
       descriptor while the queue is cleared. Reads outstanding across the
       reset return into a new page.
     - serious
     - Every ready and outgoing valid is ANDed with the synchronized reset,
       so it falls in the cycle of assertion. The core reset also resets the
       tier controllers' ends of both AXI links.
     - ``reset_core``
   * - R5
     - RRESP = SLVERR on one line completes the page as a success.
     - serious
     - Sticky read and write error bits per slot, reported in the release
       record and counted in ERRORS.
     - ``errors``
   * - R6
     - A host write reuses a bank entry that a merge-back is draining, and
       its bytes are lost or a stale line state is restored.
     - serious
     - One in-order line-update stage per lane with forwarding. A merge or
       merge-back claims its entry in the same decision that schedules the
       bank read, so a later write takes a fresh entry.
     - ``contention``, lane pipeline model
   * - R7
     - Descriptors A (P to T), B (Q to P) and C (T to Q) all load, because
       only sources were compared, and B writes P while A reads it.
     - serious
     - The head descriptor waits while its source or destination equals the
       source or destination of any slot that is not free.
     - ``overlap`` (swap and chain patterns)
   * - R8
     - At full copy rate the merge takes the state table's read port one
       cycle in five, so host writes lose cycles of the nine-cycle bound.
     - serious
     - The host path has fixed priority on the read port and the
       line-update stage. The merge waits and holds R beats in the lane's
       buffer, whose credits stop the R port.
     - ``contention``, the visibility assertion in the lane RTL
   * - R9
     - The band between macro rows could not hold the lane logic (88% before
       scan) while the strips held little.
     - serious
     - Regions sized from synthesized area at about 60%, regfiles in
       stacks of three in facing pairs across a channel with its own taps.
     - floorplan area table and placed density per region
   * - R10
     - The descriptor RAM blocked the spine crossing and the die centre.
     - serious
     - The RAM stands in the spine's south part, with buses, scheduler and
       trunk branch above it.
     - global-route congestion map of the first placed run
   * - R11
     - The grid could not reach 2% drop with no feed points named.
     - serious
     - Bump sources at a 40 um pitch per rail with 16 um pads, a dense M8
       and M9 mesh, and a static drop check at the floorplan stage.
     - floorplan IR run, then sign-off's ir
   * - R12
     - The lock table's reach was given as 80 cycles of memory latency.
     - minor
     - Sixteen entries at one issue every five cycles cover 80 cycles of
       round trip. An entry is freed when its beat reaches the lane, one
       cycle after it leaves the R port, and reused in the same cycle, so
       the round trip is the latency and 5 cycles, and full rate holds to
       75 cycles.
     - ``workload`` (inside the reach) and ``latency`` (beyond it), with
       ``read_rate`` at the end of ``latency`` (exactly 72 cycles)
   * - R13
     - Port registers spread along the edges put shared sinks over 210 um
       from the centre.
     - minor
     - Each interface's pins are grouped at the middle of its edge and the
       clock pin is at the north edge's centre.
     - pin placement in the floorplan check
   * - R14
     - Choosing the lane count nearest 82,000 cells can drop a lane that
       fits.
     - minor
     - None. The requirements ask the count to follow trial synthesis, and
       two to four lanes are accepted.
     - trial synthesis record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A write held at the tap while a completion was offered went to the
       source only after the slot was freed. The host port then redirected
       the page and the write was lost, as were writes issued before the
       redirection that reached the tap after the slot was freed.
     - serious
     - Two completions per page. Taking the fence request means that the
       host port holds new writes to the page and that every older write has
       passed the tap. Writes are merged until the release, which alone
       allows redirection. The tap never stalls for a completion.
     - ``completion``, line protocol model
   * - S2
     - A write to a READY line is dropped at H4, and the copy read issued in
       the next cycle can overtake it at the source tier controller.
     - serious
     - Ordering rule in the interface specification: a write accepted by
       the tap is ordered at the tier controller ahead of every later source
       read. A slot starts reading only once its match entry is in force.
     - line protocol model; the testbench's memory applies writes at the tap
       handshake, as the rule states
   * - S3
     - A completion could be offered while a matching write was in H1, not
       yet counted, and the late merge-back then overwrote newer data at the
       destination.
     - serious
     - The release waits eight cycles after the fence request is taken,
       which covers every write accepted before it, and then for the lane's
       idle report.
     - ``completion``, line protocol model
   * - S4
     - A merge decided one cycle after a host write's decision read the
       bank in the cycle of that write, and got the entry's old data.
     - serious
     - A decision writes the bank one cycle later, and a merge or merge-back
       reads it two cycles after its own decision, after every earlier
       write. An entry is freed only after its read is issued.
     - ``contention`` (write one cycle before the merge), lane pipeline
       model and its variant that reads early, lane RTL assertion
   * - S5
     - Steady host writes to one DONE line of a lane, each reusing its bank
       entry, take every state-table read and line-update cycle of that
       lane while ``host_wr_ready`` stays high. Its walker, merge and
       merge-back wait without limit, the waiting merge holds its R beat on
       the shared read bus, and every lane stops copying.
     - serious
     - A walker, merge or merge-back request that has waited 4 cycles behind
       host hits asks the tap for a hole, one for each waiting request and
       none while its hole is on the way. The request is registered in the
       lane and again beside the ready register, which then drops for one
       cycle, so the M0 cycle six cycles later is free in every lane. While
       the lane's R buffer is full its copy merge asks after one lost cycle
       and then goes ahead of the walker, and a beat of a lane without an R
       buffer entry waits in the R port's park register while other lanes'
       beats pass, so ``src_rready`` is low for more than 20 cycles only
       while a W beat leaves in every one of them. The interface
       specification gives the rate and the bound that this holds.
     - ``contention``: the host writes one copied line in every cycle for
       2,000 cycles, every lane must copy at least 100 lines in that
       window, and ``host_wr_ready`` may be low in at most three of any six
       cycles; ``storm`` at its end, with 9,000 cycles of writes to lane 1
       and every window of 2,000 cycles judged
   * - S6
     - Both resets were asserted asynchronously, and the readies and valids
       were gated by the synchronizers' cleared outputs, so they fell at an
       arbitrary time at a neighbour that is not in reset.
     - serious
     - Each reset is asserted synchronously to its own clock, with an input
       budget of 200 ps (``rst_core_n``) and 4 ns (``presetn``), and is still
       released through its synchronizer. The reset pins gate the ports
       directly, and every path from them is timed against their own clock.
       The clock gates are forced on from registers, so the reset's path
       through the synchronizer's clear no longer reaches their enables.
     - ``reset_core`` and ``reset_apb``, with both resets asserted and
       released inside their budgets, and every ready and valid low at the
       first edge that samples the reset; the four-state reset simulation;
       sign-off's ``slack`` check on the paths from both reset pins

Reading of the first full pass
------------------------------

The files and run records of the first full pass were read against the
requirements, without a new run. These rows are the findings that needed a
change.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Setup slack at SS (+28.3 ps on run r25) was the size of the
       build-to-build swing of the scheduler's slot loads into lane 0,
       about 100 um from the spine, which moved by about 25 ps.
     - serious
     - The lane registers every slot load on arrival. The start latency
       grows by one cycle to 40 + 8 * LANES, which the interface
       specification states.
     - ``lanes`` and ``slots`` (start latency of exactly 64 cycles); the top
       setup paths at SS in the record of run r36
   * - L2
     - Clock insertion (375.9 ps against 380 ps) was met only by swapping
       trunk and leaf cells between threshold voltages after routing, so the
       trunk and the subtrees no longer tracked across corners, and skew at
       FF was worse than at SS.
     - serious
     - The lane gates stand at the middle of their registers' span, every
       clock cell is SLVT, subtree wires are at most 60 um between two tree
       cells, and the repair stage swaps data cells only. The plan states the
       insertion budget as built. The margin left is 11.9 ps on run r36 and
       6.8 ps on run r42, short of the plan's 50 ps budget, and is listed as
       a weakness.
     - trunk report (``make clock-report``) of runs r28, r36 and r42; the
       repair stage fails if a clock cell's master changes
   * - L3
     - The equivalence job treated every X of the RTL as a free value,
       because the RTL read past the end of some arrays at three lanes.
     - serious
     - Every variable index reads a copy padded to its full range, and the
       job keeps X strict.
     - ``make equivalence-final``; lint at two, three and four lanes
   * - L4
     - The floorplan IR estimate gave each macro only the specification's
       figure, where sign-off adds it to the power of the macro's own view.
     - minor
     - The estimate counts the view's power plus the figure. Sign-off's own
       ir check judges the routed layout, and the estimate is printed beside
       it.
     - run r33 (estimate against sign-off on one layout); sign-off's ``ir``
       on run r51
   * - L5
     - Denser grids were tried over the whole die, where the drop was at
       regfile supply pins, and they cost routing in the congested gap.
     - minor
     - With the corrected macro powers sign-off's own analysis meets the
       limit on the grid of run r19 (1.77% and 1.80% on run r25), so the grid
       is unchanged. The project's estimate still missed on VSS (2.24% on run
       r36) at bare rail ends beside the regfile stacks, where the halo takes
       out the nearest strap pair and the macro clock buffers stood. The tree
       step now places each of those buffers under a core strap pair. Denser
       M7 straps were tried and changed the placement and the tree (run r40).
     - runs r29, r39 and r40; sign-off's ``ir`` on run r51 (1.50% and
       1.89%)
   * - L6
     - The gap beside lane 0's tag RAM routed clean only by luck: one more
       legalization of the trunk gave 467 router violations (run r23).
     - serious
     - Each macro takes the pin position that leaves its M3 access free, and
       the short stacks stand at the lane boundaries, which leaves 30 um of
       free routing above them. Global-route overflow fell from 14,391 to
       5,152 tracks.
     - runs r31, r32 and r34 (the trunk moved by 1.08 um and legalized,
       routed with no violation)
   * - L7
     - Two rules of the interface specification were written from what the
       design does to kill mutants (six writes in a row, CLOCK_FORCE), and
       the CLOCK_FORCE mutant was explained away.
     - minor
     - The write-rate tests follow the stated rate of one line a cycle (the
       six-line backlog is marked as the design's figure), and run
       ``registers`` shows that CLOCK_FORCE keeps the shared clock running
       through idle time.
     - ``lanes``, ``slots``, ``registers``; mutants 28 and 106 caught
   * - L8
     - The README credited run r25 with figures that only older runs gave,
       the plan counted five regional gates at three lanes, a floorplan
       script cited a file that does not exist, and the routed picture was
       unreadable.
     - minor
     - Each figure names the run that made it, the plan counts four gates,
       the citation is gone and the picture draws macros, regions, trunk and
       straps apart.
     - README results table; ``doc/routed.png``
   * - L9
     - The flow's repair constraints leave ``scan_en`` free, so the repair
       stage times scan-in paths at the functional period and adds buffers
       there.
     - minor
     - Kept, because the free enable is what gives shift paths their hold
       repair. Run r28's final netlist has 804 repair buffers that drive
       only scan inputs (775 for hold, 29 for slew).
     - run r28; sign-off's slack check in scan shift mode

Reading before release 1.0
--------------------------

The files and run records of commit ebe7753 were read again before the
release, without a new run. The fixes were then run in the release's own
build (run r51) and release run (run r52).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The timing model read ``presetn``'s setup 294.7 ps looser than flat
       timing at SS and ``rst_core_n``'s in scan shift 54.8 ps looser, and
       rows of the abstract check's open list waived both. Chip timing
       through the model would pass a reset path that flat timing fails.
       Both pins end on latency-free crossing bounds, into ``clk_core``
       (``presetn``) and into ``pclk`` through the reset synchronizer's
       clear arc (``rst_core_n``), and the model writer took the capturing
       clock's latency off those setup arcs as well.
     - serious
     - The model step takes the setup arcs of such inputs from a second
       model written with ideal clocks, which reads 1.8 to 8.5 ps tighter
       than flat timing. An input whose paths reach both clocks is compared
       with flat timing once for each clock. The open list is empty.
     - ``make abstract-check`` (no open row) and
       ``make abstract-check-case``, which must fail on the model as the
       writer gives it, on exactly those three port rows
   * - M2
     - The ``[[retimed]]`` entry of the sign-off configuration names
       registers that synthesis does not move (``u_axi_write.aw_line*`` and
       ``g_lane*.u_write_stage.entry_addr*``). It stands because sign-off's
       RTL check pairs the bits of registers declared from bit 6 with the
       wrong partners, and it costs their fan-out that check's proof.
     - serious
     - Declaring the registers from bit 0 changes the netlist, so it waits
       for the next layout. The README lists the entry with its reason.
     - equivalence of the final netlist with the RTL
       (``make equivalence-final`` and sign-off's ``equiv``) on run r51,
       which covers those registers
   * - M3
     - Figures stood without a record of the run that made them: 16 of 16
       clock checks, an aim of 20 ps of insertion margin against the plan's
       50 ps, the plan's built budget from run r28 on the old outline, the
       scan chain lengths of an older netlist, and 24 figures in run r43's
       record where ``runs/signoff.csv`` holds 22.
     - minor
     - Every figure of the README and the plan names its run, and the
       release's figures come from runs r51 and r52.
     - README results table; runs r51 and r52
   * - M4
     - The three SPEF files of the hand-off were the same bytes, and the six
       constraint files gave each corner's port budgets as absolute numbers
       without saying why.
     - minor
     - One SPEF goes out, because one set of extraction rules serves every
       corner. The constraints stay one file per mode and corner, because
       the latency-free crossing bounds cannot take a clock latency; the
       integration notes explain the shift, and the view check requires the
       files of a mode to differ only by it.
     - ``make handoff-check`` and ``make handoff-check-case``
   * - M5
     - ``scan_en`` is held by case analysis and never timed, and the tester
       was told to allow a whole shift period.
     - minor
     - The hand-off measures its arrival at every scan flop and clock gate
       at SS on the routed layout, and the integration notes give the
       tester's wait from it.
     - ``scan_en_arrival.txt`` of ``make handoff`` on run r51
   * - M6
     - From a random two-state start, design checks of the free list, the
       walker and the lock table fired at the first clock edge, before the
       lane's registered reset had loaded.
     - minor
     - Every design check waits for its module's first reset, through a flag
       that only the checks read, so the synthesized netlist stays byte for
       byte the same (run r45).
     - ``make bench-random-start`` and its failing case, in CI

Review of the spine tree
------------------------

A spine of four arms below every regional gate, each to a tree root over
one quarter of the gate's registers, and macro clocks padded by the repair
stage on the routed wires, changed the plan's clocking. The changed plan
was reviewed against the requirements by a reviewer who saw only those two
documents. Release 1.1 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The repair stage pads after a gate, which moves all four of its
       quarters. If routing made one arm slow, that gate would hold the
       latest leaf while its other quarters were early, no pad could be
       taken, and one arm detour of the size seen on the lane column
       floorplan (about 28 ps) would take skew from 41.0 ps to about
       69 ps.
     - serious
     - The spine arms are held to M6 and M7 and bounded to 5% plus 4 um
       over the half perimeter of their pins in the router, so that a
       detour cannot move a quarter, and the plan states the bound and the
       M7 straps that the arms cross. A pad at each quarter root was not
       added, because the perturbing run stays within the aims without it.
     - run r88 (M7 straps shifted by half their pitch: 349.4 ps, skew
       39.4 ps, gates 0.7 ps apart)
   * - C2
     - A macro pad made one macro 110 ps later (run r82), so pads must be
       judged on the routed result and their order against hold repair
       must be stated.
     - serious
     - The pad of run r82 was taken back by the stage's own rule, which
       times each pad and keeps it only if the latest leaf stays where it
       was and skew narrows. Pads go in at the start of the first repair
       round, before slew, hold and setup repair, and every round is
       extracted and timed again. The plan says so.
     - runs r85 and r87 (trunk report and sign-off's slack on the
       extracted layout)
   * - C3
     - The plan read as if a post-tree pad that legalizing made late were
       taken out only when it helps.
     - none
     - The rule is as intended: a pad is taken out when its delay is under
       twice the lateness that removing it closes, since otherwise the
       subtree would end further early than it was late (run r26). The
       plan's sentence is reworded.
     - run r26
   * - C4
     - The repair stage's macro pads have no placement rule, and a clock
       buffer on bare rail beside a regfile dropped 16 mV (run r39).
     - serious
     - Each pad is inserted at its macro buffer's place, which the tree
       step put under a strap pair. Sign-off's ir check judges the padded
       layout.
     - run r87 (sign-off's ir)
   * - C5
     - With spines, the tree step still aims each macro clock 20 ps ahead
       of its region's registers, and the repair stage then pads 48 of them
       back.
     - minor
     - Not changed for this release: the aim is kept for the macros' hold,
       and the pads restore skew. Aiming at each quarter's earliest
       register is listed as a further step.
     - run r87
   * - C6
     - The insertion budget was release 1.0's, the spine had no line of its
       own, a quarter's reach was given as 70 um although its registers lie
       up to 121 um from its root, and the gate enables' loss was given as
       250 ps.
     - minor
     - The plan's budget table is redone from the release run with the
       spine as a line of its own, and the reach and the enable loss are
       corrected.
     - run r87
   * - C7
     - Scan chains stitched by location cross quarter trees many times, and
       hold in scan shift does not depend on the shift frequency.
     - minor
     - Sign-off times hold in both modes at FF, scan shift included, and
       the repair stage repairs hold with ``scan_en`` free.
     - run r87 (sign-off's slack, 48 items, both modes and corners)
   * - C8
     - The spine was made the default on insertion and skew alone, without
       setup, hold, routing faults, IR, power and SLVT share of its layout.
     - minor
     - ``make signoff`` on the spine layout judges them all before the
       release.
     - run r87

Finding after release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Slot 0 copied and idle, the destination port holding off, then host
       writes that hit slot 0's lines after the scheduler's idle sample.
       The release is taken and slot 0 loaded again for another page: the
       old writes' merge-backs go to the new destination page, a line of
       the new load is left DONE before its copy (an INIT clear is not
       forwarded to the merge-back's decision), and the slot's entry count
       wraps to 250, so the new load never reports idle. The host port
       promises to send no such write, but the interface specification
       gives it the outcome "merged", not harm to another page.
     - serious
     - Release 1.2: the tap stops matching the slot's page when its fence
       request is taken, so the idle sample in DRAIN sees every write that
       can hit the slot, and the slot is idle whenever the release frees
       it (assertion ``free_when_idle`` in the scheduler). The interface
       specification gives a write after the take its outcome: not merged,
       no other page or later load changed. Release 1.1's lane test stays
       as it was and still fails.
     - ``+test=completion`` (late writes in every cycle from the take to
       the same slot's next load), ``make eco-release-race`` (lane behind
       the real tap and scheduler), ``make eco-bench-case`` and
       ``make eco-release-race-case`` (both fail on release 1.1's RTL),
       the message model's variants ``late_write_merged`` and
       ``match_until_release_every``; run r93

Review of the release 1.2 change
--------------------------------

The tap's match entry is now cleared when the fence request is taken rather
than when the release is. The changed interface specification and plan were
reviewed against the requirements by a reviewer who saw only those three
documents and worked cycle by cycle through a late write in each cycle from
the take to the next load's first reads, each reset alone in the middle of
it, a full combining bank at the take, and fence and release records of
different slots interleaving. No case harmed another page or hung a slot.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The outcome of a write accepted one cycle after the take (not
       merged) needs ``match_clear`` in that cycle, which the plan did not
       give. A fence take in the cycle in which another slot's match entry
       is to be set needs both on one match port.
     - moderate
     - The plan gives the clear's cycle and its priority over the set,
       which waits one cycle (``go`` waits for the set).
     - ``make eco-release-race`` (take in the cycle of another slot's set)
   * - E2
     - ``rst_core_n`` between a fence take and its release: no release
       comes for that tag, and the specification did not say what the host
       port must do with the writes that it holds for the page.
     - moderate
     - The specification says that such a slot gets no release, that the
       destination pages of started slots are undefined, and that the
       host port ends its holds.
     - ``+test=completion`` (core reset between a take and the next load)
   * - E3
     - After a reset of one domain alone, no bound is given for the CTRL
       copy across the crossing, so the first descriptor's latency after
       ``rst_core_n`` and the stop after ``presetn`` have no defined cycle.
     - moderate
     - The specification bounds both at 8 ``pclk`` cycles. The CTRL
       receiver is held in reset while the core sees the APB reset, so no
       copy from before ``presetn`` acts after it.
     - ``+test=reset_core``, ``+test=reset_apb``;
       ``+test=reset_apb_enable`` (no descriptor starts after ``presetn``
       alone until ENABLE is written again)
   * - E4
     - A status read in the first access after ``presetn`` alone can only
       return a reset value or an old copy, and the specification gives
       neither the window nor the value.
     - moderate
     - The specification says that ``presetn`` alone keeps the status
       copy, so reads follow the core as in operation, and gives the
       window of zero or old status after the other resets.
     - ``+test=reset_apb`` (behaviour as built)
   * - E5
     - The specification counts the hit register (H1) one cycle after the
       write is accepted and the plan two.
     - minor
     - The plan counts each step from the port register H0.
     - documents only
   * - E6
     - The window of the idle sample and the earliest release were not
       derived.
     - minor
     - The plan derives them: the sample 10 to 17 cycles after the take,
       the release offered at the earliest in the twelfth cycle.
     - The bench checks eight cycles or more, the specification's figure.
   * - E7
     - The row for a write after the release said "not merged", which is
       wrong when a later descriptor loads the same page.
     - minor
     - Not merged by the released slot; a slot loaded with the page since
       then merges it.
     - documents only
   * - E8
     - With the same source and destination page, a late write goes
       straight to the page that merges also write, so the two outcomes
       of the specification cannot both hold.
     - minor
     - The specification leaves such a write's bytes either value.
     - ``+test=completion`` (a self copy among the late-write rounds)
   * - E9
     - ``host_wr_ready`` was called "driven by a register", but the reset
       pin gates it, so the chip sees a path from ``rst_core_n``.
     - minor
     - The specification says so. The hand-off's flat timing of that path
       is checked by ``make reset-paths``.
     - ``make reset-paths``, run r93
   * - E10
     - "Ports accept transfers from the fourth cycle after the release"
       does not follow from the plan's two-flop synchronizer without
       saying which edge counts as the first.
     - minor
     - The specification counts from the first rising edge that samples
       the reset high, for ``rst_core_n`` and ``presetn``.
     - ``+test=reset_core`` (behaviour as built)

Since the fold of release 1.2 into the trunk (commit a75a9ec), the scheduler
fix is in the RTL and the tests named in rows P1 and E1 run on it directly.
``make eco-release-race`` became ``make release-race-scheduler``, and
``make eco-release-race-case`` and ``make eco-bench-case`` became ``make
release-race-scheduler-case`` and ``make bench-completion-case``, which run
on a copy of the RTL with release 1.1's scheduler put back.

Review of the speed grade
-------------------------

The plan's section on the 1.15 GHz speed grade (the AW, W and AR buffers,
the R buffer's capture enable, the Vt plan and the gate enables' budget)
was reviewed against the requirements by a reviewer who saw only the
requirements, the interface specification and the plan. The reviewer
worked cycle by cycle through the W port with ``dst_wready`` toggling every
cycle and held low for 300 cycles, each reset alone in the middle of a W
burst and of an AR burst, the two fixed latencies, the lock-table reach, and
a full combining bank with the write port held and then released. The new
buffers held in every case: no write or read was lost, repeated or
reordered, payloads stayed still while waiting, both ports dropped their
valids in the reset cycle, nothing on H0 to H6 or on the read bus moved,
and the full bank drained without a dependency cycle. The findings lay
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Work per cycle is unchanged, so the power rises by 952.4/869.6 and
       the VSS drop of 1.90% becomes about 2.07% at 1.15 GHz, while the
       plan kept the grid and gave no drop at the new clock.
     - serious
     - The grid was reworked where the drop lay: wider macro M5 straps and
       M7 straps every 5.4 um (plan, Power grid at 1.15 GHz).
     - sign-off's ir check at 1.15 GHz: 2.04% and 2.17% on the old grid
       (run r96), 1.87% and 1.88% on the new one (run r99)
   * - G2
     - Every ``dst_aw*``, ``dst_w*`` and ``src_ar*`` output now passes a
       2:1 multiplexer and its select's fan-out, with no budget given. At
       1.15 GHz 122 to 163 ps are left after the launch clock for both.
     - serious
     - The W select is kept in nine copies of at most 64 loads. The
       outputs were measured on the routed layouts.
     - sign-off's slack check at 869.6 ps: outputs at +48.1 ps or more
       (run r97), every endpoint met (run r99)
   * - G3
     - The gate enables' loss was given as about 240 ps, where the plan's
       own figures give 264.5 ps, and 307.2 ps with the latest register at
       the insertion limit.
     - minor
     - The plan gives the loss at the limits (532 ps left) and the slack
       on the grade's own tree.
     - run r97: 132.5 to 218.1 ps of slack at the four gate enables
   * - G4
     - The lock table's reach is 72 cycles, which is 62.6 ns at 1.15 GHz
       against 68.6 ns at 1.05 GHz. A memory that answers in 65 ns keeps
       full rate at one clock and not at the other (193 lines per
       thousand cycles before the lock notice, 198 since).
     - minor
     - The specification and plan give the reach in ns at both clocks. The
       throughput goal is in cycles and holds at both, so the entries stay
       sixteen.
     - documents only; the bench's memory answers in 40 to 60 cycles
   * - G5
     - The interface specification named only 1.05 GHz, and the AW and W
       drift of up to two writes stood only in the plan.
     - minor
     - The specification gives both clocks and the drift bound.
     - ``make axi-write`` (drift and order with random readies)
   * - G6
     - 1/1.15 GHz is 869.57 ps, so a grade at 869.6 ps is 0.035 ps loose.
     - minor
     - None: the speed grade's limits define the period as 869.6 ps, and
       0.035 ps lies below every reported figure.
     - none

A unit test of the write chain stage, written from the plan for a surviving
mutant, also found that the stage's share rule ("the lane wins once after
every LANE_INDEX writes from the west", roughly equal shares of a saturated
chain) holds only while both sources wait with the stage full. With the
east always ready, a waiting lane wins at once after any west write, so a
saturated chain of three stages gave lanes 0, 1 and 2 25%, 25% and 50% of
3,000 cycles. The workload does not saturate the chain (0.6 writes a cycle
at three lanes against one), and the design is unchanged. The strict check
stays in as ``make write-chain-share``, which fails and is run by hand.

Review of the port fixes
------------------------

The changes for three port cases (``presetn`` alone, the R channel under a
host storm, the lock table at 72 cycles) and the settled readings of the
interface specification were reviewed by a reviewer who saw only the
requirements, the interface specification and the plan. The reviewer
worked through a ``presetn`` pulse of minimum length in each cycle of the
CTRL handshake, a core reset during the APB reset, one lane's beats
arriving in a burst, all four lanes deciding reads in one cycle at exactly
72 cycles of latency, and a lane whose merges wait behind host hits. The
``presetn`` stop, the lock notice's release ahead of the beat, the hole
limit of three in six and the arithmetic of the rates were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Lane 2's reads answered in 72, 68, 64 and 60 cycles offer four
       beats in four cycles. Its R buffer frees an entry only about 11
       cycles after its beat left the port, so the fourth beat holds the R
       port, and a lane 0 beat offered behind it is taken about 9 cycles
       late. Lane 0's entry then takes more than 80 cycles, although every
       beat was offered within 72.
     - moderate
     - The R port sets a beat whose lane has no R buffer entry aside in a
       park register, and the other lanes' beats pass it. A fifth beat of
       one lane within its credit loop still makes ``src_rready`` low, so
       the lock entry now leaves the R port head with its beat, and the
       lock table covers a wait of up to four cycles there.
     - ``read_rate_burst`` (this case, at two to four lanes, both clocks),
       ``read_rate_random``, ``read_rate_wide``, ``read_rate_flood``
   * - F2
     - At four lanes every lane decides a read in one cycle. The last
       waits three cycles for the AR port, so lanes 1 to 3 need 81 cycles
       of round trip once, where the plan allowed two cycles of queueing.
     - minor
     - The plan says so: the lane keeps a phase one cycle later after that,
       and keeps the rate.
     - ``make bench-read-rate`` (four lanes, 200 in every window)
   * - F3
     - The plan's wording set a hole request in the cycle after the fourth
       lost one, which gives 10 cycles of wait against the specification's
       nine.
     - minor
     - The plan now says the request is set in the fourth lost cycle, as
       the RTL does.
     - ``contention``, ``storm`` (hole rule)
   * - F4
     - The status read in the first access after ``presetn`` alone had no
       stated value.
     - minor
     - The specification says that ``presetn`` alone keeps the status copy,
       so reads follow the core.
     - ``reset_apb`` (behaviour as built)
   * - F5
     - The 20-cycle bound on ``src_rready`` rested on the R port's depth and
       the write chain, which the plan did not give.
     - minor
     - The plan derives the bound from the R port's head and park
       registers, the hole wait and the credit loop, and states the
       conditions on the write path.
     - ``storm`` (7 to 14 cycles at two and three lanes, run r109)

Review of the R port's park register
------------------------------------

The R port's park register, the line-update stage's rule for copy merges
without host writes and the rewritten section Throughput of the interface
specification were reviewed by a reviewer who saw only the requirements,
the interface specification and the plan. The reviewer worked through a
blocked head beat with the park register empty, both registers blocked
(also with two beats of one lane), trades and returns, a core reset in the
middle of a park or trade, bursts of one lane at two to four lanes, and
host storms on a lane whose R buffer is full. No beat is lost, duplicated
or delivered to a lane without a credit, two blocked registers cannot
deadlock, since credits depend only on M0 and the write path, and
``src_rready`` is never high when no register can take a beat. The lock
table's reach, the rates in GB/s and the 65 ns case were recomputed and
found right.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Host writes hit lane 0 in every cycle. The walker asks for its hole
       after four lost cycles, but its R buffer is full, so two copy merges
       that each lost a cycle take the holes at cycles 9 and 12 and the
       walker issues at cycle 16, against the specification's nine cycles
       for a request first in line.
     - moderate
     - The specification now says that a read issue is not first in line
       while merges of a full R buffer go ahead of it, and waits one freed
       cycle longer for each of them, up to three. The RTL keeps the rule,
       which holds the R channel's bound under a storm.
     - ``storm`` (rate and ``src_rready`` bound); the walker's wait itself
       is not measured
   * - H2
     - The full-rate condition was stated at the offer, but the engine's
       own low ``src_rready`` delays offers, and its limits were given as
       "about ten cycles" and "now and then". The reviewer's model of four
       lanes, lanes 0 to 2 answered in 72 cycles and lane 3 in 72, 68, 64
       and 60, showed ``src_rready`` low 3 cycles in every 20.
     - moderate
     - The specification states the condition as a memory that has every
       beat ready within 72 cycles and offers ready beats oldest first, as
       the bench's memory does, and states the exception by its cause. The
       reviewer's case kept 200 reads in every window in simulation at
       three and four lanes, with every beat accepted within 73 cycles of
       its AR (run r109).
     - ``read_rate_burst``, ``read_rate_random``; the reviewer's case by
       hand (run r109)
   * - H3
     - The plan counted about 15 cycles for the 20-cycle bound on
       ``src_rready``, but a lane's third beat still has to cross the read
       bus, so lane 2 takes 17. Copy writes can also wait behind other
       lanes' merge-backs in the write chain, which the bound's conditions
       do not exclude.
     - moderate
     - The plan counts the wait for each lane (14 to 18 cycles). Other
       lanes' merge-backs are not bounded apart, so the specification
       allows a longer stretch only while a W beat leaves in every cycle
       of it.
     - ``storm`` (at most 14 cycles at two and three lanes, run r109)
   * - H4
     - A parked beat returns while a beat of its own lane at the head takes
       the lane's one credit, so the return is wasted, and newer beats of
       the lane can keep the parked one waiting.
     - minor
     - The RTL asks for two credits where the head holds a beat of the
       parked beat's lane, and the plan now says so. A parked beat can wait
       while newer beats of its lane pass it, at most until the lane's lock
       entries run out.
     - ``read_rate_burst`` (five beats of one lane in 12 cycles occur)
   * - H5
     - One host write that costs a merge a cycle lets that merge go ahead
       of the walker in a later cycle with no host write.
     - minor
     - The specification says the merge goes ahead from its first lost
       cycle until it is served.
     - documents only
   * - H6
     - At four lanes, after the AR port's one-time slip, lanes 0 to 2 still
       share a phase and lane 2's round trip at 72 cycles is exactly 80, so
       any wait at the R port costs it an issue.
     - minor
     - Lane 2's lock entry now comes free as its beat leaves the R port
       head, two cycles earlier, so that round trip is 78 cycles.
     - ``make bench-read-rate`` and the read shapes at four lanes

Review of the read bus with one register
----------------------------------------

The read bus with one register, the credit wires to the R port and the
release of lock entries at the beat were reviewed by a reviewer who saw
only the requirements, the interface specification and the plan. The
reviewer worked through lock entry reuse against the beat's lookup in
every lane, a lane whose gate is off while other lanes' beats pass, beats
on the bus at a core reset, the credit loop against the R buffer's depth,
the 20-cycle bound on ``src_rready`` low, the nine-cycle visibility bound
and the lock table's reach. No entry can be reused before its beat's
lookup, since every lane now frees it in the cycle of the lookup, the R
buffer cannot overrun, ``src_rready`` is low for at most 15 cycles, and the
reach is 75 cycles (74 in lanes 2 and 3 at four lanes).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The specification still gave a lane's credit loop as 8 to 12 cycles,
       so a test written from it would accept ``src_rready`` low after a
       fifth beat of lane 2 that now finds an entry (five beats taken at
       c, c+2, c+4, c+6 and c+9: the fifth leaves at c+10).
     - minor
     - The specification gives 8 cycles, and 9 in lanes 2 and 3 at four
       lanes.
     - ``read_rate_wide`` (rate only; the loop itself is not measured)
   * - J2
     - The plan still described the notice, a register per lane, the west
       end's credit register, the 14 to 18 cycles of the ``src_rready``
       bound and the old reach, and its figures came from the old RTL.
     - minor
     - The plan now counts 14 cycles (15 in lanes 2 and 3 at four lanes)
       and 5 cycles of own stages, and cites runs of the new RTL.
     - ``storm``; run r111
   * - J3
     - The span that the bus register drives was put at 90 to 150 um. The
       floorplan's regions give 110 um just to cross lane 1 and the spine
       and up to 265 um from lane 0's west edge to lane 2's east edge, with
       seven loads a bit at four lanes.
     - minor
     - None in the RTL: the register's paths are timed in the layout like
       any other. At 1.15 GHz they keep +129.7 ps to lane 2's R buffer and
       the credit paths, now from the copy write's pop, +112.2 ps.
     - run r114 (sign-off's slack check, and an own session for these
       paths)

Review of the credit at the copy write
--------------------------------------

The lanes' ``r_credit``, which became the copy write's pop instead of a
register one cycle later, was reviewed by a reviewer who saw only the
requirements, the interface specification and the plan. The reviewer
worked through the R buffer against a beat that follows its credit, a
core reset and its release with the lane's reset one register behind, a
lane whose gate is off, the 20-cycle bound and the lock table's reach. The
R buffer cannot overrun, since the freed entry is written two cycles after
the pop at the earliest, nothing is counted twice, and the bound improves
to 13 cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The specification gave an entry as free 9 cycles after its beat's R
       handshake. With the change a beat taken in cycle h is counted in
       h+7 and the next beat of the lane can be taken in h+8.
     - moderate
     - The specification gives 8 cycles (9 in lanes 2 and 3 at four lanes).
     - ``read_rate_wide``, ``read_rate_flood`` (rate only)
   * - K2
     - The plan still gave ``r_credit`` at a+6, the credit two cycles after
       the copy write, 14 cycles for the ``src_rready`` bound, the entry
       free 8 cycles after its beat left the port and five beats within 8
       cycles.
     - minor
     - The plan now gives a+5, one cycle, 13 cycles (14 in lanes 2 and 3 at
       four lanes), 8 cycles after the R handshake, and five beats within 7
       cycles (latencies more than 13 cycles apart).
     - documents only
   * - K3
     - The plan said that every lane output is a register and holds while
       the lane's clock is stopped. ``r_credit`` no longer is, and while
       the gate is off the write chain's ready still moves. It stays low
       only because the pop also needs a copy write in the write-out stage.
     - minor
     - The plan names the exception, and the RTL asserts that ``r_credit``
       is low while ``lane_busy`` is low.
     - the assertion in every bench run (seen to fail on a copy of the RTL
       that raised ``r_credit`` with the R buffer empty)
   * - K4
     - The figures of runs r111 and r112 were measured with the credit a
       register later.
     - minor
     - New runs on the changed RTL: r113 (read shapes) and r114 (layout
       and sign-off, which times the new path).
     - runs r113 and r114

Review of the lock release at the R port head
---------------------------------------------

The release of each lock entry in the cycle in which its beat leaves the R
port head, from a register of the read front end, was reviewed by a
reviewer who saw only the requirements, the interface specification and
the plan. The reviewer worked through the reuse of an entry against the
old beat's slot and line, two beats of one lane in consecutive cycles, a
beat that waits in the park register, a lane's gate and a core reset with
a beat on the bus, the reach at two to four lanes and the 20-cycle bound.
An entry cannot be reused before its beat is written with the right slot
and line, an ARID repeats at least four cycles after its old R handshake,
and the credit loop, the fifth-beat condition and the 20-cycle bound are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The specification gave 76 cycles from every AR handshake to its R
       handshake. The entry is held from the decision, so a read that
       waited at the AR arbiter has less. Two lanes in one phase decide in
       cycle d, lane 1's read is taken in d+4, its beat is ready at 72
       cycles and waits four cycles for ``src_rready``, and the entry comes
       free in d+81, one cycle after lane 1's next decision.
     - moderate
     - Fixed by the read schedule (rows P1 to P8 below). Each lane reads
       on its own phase of a common five-cycle ring, so reads on time
       never meet at ``src_ar``, and a hold no longer moves a lane's phase
       for good. Only a late read can still make another lane's wait, once
       and for a few cycles.
     - ``make bench-read-phase`` and its failing case on release 2.3
       (run r119)
   * - N2
     - The plan still said that at four lanes the last of four reads
       decided in one cycle holds its entry 81 cycles and shifts its phase.
       With the new release it holds it 79 cycles and loses nothing.
     - minor
     - The plan gave 79 cycles and the one cycle of wait that was left.
       The read schedule then removed the shared phase (row N1).
     - ``make bench-read-rate`` at four lanes (runs r115 and r119, CI)
   * - N3
     - The plan gave no setup figure for the release wires, which run from
       the west edge to lane 2's lock table and AR register through the
       free logic and the same-cycle grant.
     - minor
     - Timed on the routed layout at 1.15 GHz: at least 135 ps to the AR
       registers and 116 ps to the slot and line registers, 55 ps from
       lane 2's credit wire to its release register. The plan's section
       Internal interfaces gives the figures.
     - runs r116 and r117 (own sessions on the routed layout)

Review of the read schedule
---------------------------

The walker's five-cycle spacing from its last grant became a schedule. A
ring of five registers in the scheduler gives each lane a tick on its own
phase, and each tick leaves one grant due until the next. The change was
reviewed by a reviewer who saw only the requirements, the interface
specification and the plan, and worked holds of one to eight cycles, lock
waits, the first read after an idle lane, gated lanes, core reset, the
host-storm bounds, the credit loop and every figure of the two documents.
Row P3 led to a rule that served the phase's owner first at the AR
arbiter. It was taken back after the held read shape showed its cost at
four lanes (run r119), and the specification now bounds the wait instead.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A decided read that waits seven cycles for its lock entry. The
       specification's rule for the next reads (late by ``x-2`` and
       ``x-4``) gave reads that the design drops.
     - moderate
     - The specification says when a place is missed (a read leaving five
       or more cycles late, or seven or more after a lock wait), and the
       plan gives the reads dropped for longer waits.
     - reasoning; no run makes a lock wait of seven
   * - P2
     - After a lock wait of six cycles a 1,000-cycle window holds 198 or
       202 reads, where the specification allowed 199 to 200.
     - moderate
     - The specification counts a window from its places, each late read
       whose place and handshake lie across an edge, and missed places,
       and the bench checks that count.
     - every read shape run (run r119)
   * - P3
     - Lane 1's read held two cycles by host hits meets lane 2's read at
       the round-robin arbiter. Lane 2's read in its place then waits, and
       lane 1's next read leaves two cycles after the late one.
     - moderate
     - The specification bounds the wait. A late read and the reads it
       meets are served round robin until a phase that no lane owns, so
       a read waits at most one, two or four cycles at two, three and four
       lanes. Serving the phase's owner first (commit d60f19d) kept other
       lanes in place but made the late lane's next reads queue behind
       its late one, up to 11 cycles, and was taken back (commit e7b002f).
     - ``make bench-read-held`` (run r119)
   * - P4
     - The three-cycle spacing of grants holds only if the AR register
       counts as free in the cycle in which the front end takes it.
     - moderate
     - The plan gives the condition. The walker's assertions
       ``one_decision`` and ``ar_register_free`` hold it in every run.
     - every bench run
   * - P5
     - A read waiting for its lock entry must not stop copy merges, or a
       lane with a full R buffer and its own beats at the R port never
       frees an entry.
     - moderate
     - The plan says where the read waits (in the walker, beside the AR
       register) and that M0 goes on serving merges meanwhile.
     - the ``latency`` run (120 cycles, the lock table full throughout);
       no run fills the R buffer at the same time
   * - P6
     - If a dropped grant restarted the walker's count of cycles lost to
       host hits, its read would wait 12 cycles against the bound of 9.
     - minor
     - The request stays up across the tick, so the count carries on. The
       plan says so.
     - ``make bench-storm`` (64 runs)
   * - P7
     - The cover of a read sent at once after an idle place, the ``past
       ten`` figure and the park argument's 15 cycles held only for reads
       in their places.
     - minor
     - The plan gives each for a read that left ``L`` cycles late.
     - reasoning
   * - P8
     - The plan's evidence counted lost issue cycles, a measure of the old
       walker.
     - minor
     - The read shapes were run again on the schedule with late and
       missed reads counted.
     - run r119
