Protocol models
===============

Two Murphi models check the line protocol of Occlusion-PME at the smallest
size at which requests collide. The line protocol model follows the
messages between the host port, the tap, one lane, the two tier controllers
and the completion port. The lane pipeline model follows one lane's state
table, line-update stage and combining bank cycle by cycle. Both check
ownership, data, order and deadlock, and every counterexample they have
given is a testbench sequence below.

The models are checked with rumur (Debian package ``rumur``) outside CI.
``make -C model model`` generates each verifier, compiles it with
``-O2 -mcx16`` and runs it on two threads, the three runs side by side. A
run fails on any error, on a cover that is never reached, and when it takes
more than five minutes.
``make -C model variants`` changes one or two constants of a model at a
time, and each of these runs must fail with a named error. ``BUILD_DIR`` sets where
the verifiers and their logs are written.

Line protocol model
-------------------

The model holds one lane with two slots, pages of two lines and lines of two
byte groups. Three descriptors are queued. P0 to P1 and P2 to P3 run side by
side, and P1 back to P0 waits at the queue head under the overlap rule until
the first slot is released, then loads into a released slot. Two host writes
go to any line of a source page with any non-empty set of byte groups, and
one of them may be a late write, which breaks the host port's promise. The
lane has two bank entries, two lock entries and room for three writes
awaiting their responses.

A byte group holds the name of its last writer, which is either the initial
data of a page or one host write. Every event below is one atomic rule, so
the actors interleave in every order.

==========================  ===================================================
Actor                       Events
==========================  ===================================================
Scheduler                   Loads the head descriptor into a free slot when
                            neither of its pages equals a page of a slot that
                            is not free. The load sets the slot's lines READY
                            and clears its counts. Matching and reading start
                            with the load.
Host port                   Offers a write while the tap has a credit. The
                            source memory takes the write when the tap accepts
                            it. No write goes to the destination of a slot
                            that is not free. No write goes to a source page
                            between its fence request being taken and its
                            release, except the one late write.
Tap                         Page match at H1, which registers a hit or retires
                            the write and its credit. A slot matches from its
                            load until its fence request is taken, and after
                            the take only the writes that were in H0 or H1 at
                            the take. With ``MATCH_UNTIL_RELEASE`` (release
                            1.1) it matches until its release is taken. The
                            hit carries the slot and reaches the lane at H2,
                            where the slot counts it.
Line update (H4)            Drops a write to a READY line or to a slot that is
                            no longer loaded, reuses the line's bank entry, or
                            takes a fresh one. A fresh entry on a DONE line is
                            queued for merge-back.
Walker                      Takes any READY line of any active slot while a
                            lock entry is free, sets it to COPYING and issues
                            the read.
Source tier controller      Serves each read at any time after its issue, with
                            the source as it is then, and returns the beats in
                            any order.
Merge                       Claims the line's bank entry, replaces the read
                            bytes with the valid bank bytes, sets the line to
                            DONE and queues the copy write.
Merge-back                  Claims the oldest queued entry and queues a write
                            whose strobes are the entry's byte-valid bits. An
                            entry that its line no longer points at, because a
                            load has cleared the line, is returned without a
                            write.
Destination tier            Applies and answers the lane's writes in order, as
controller                  they share one AWID. A write goes to the
                            destination page that its slot holds when the
                            write is applied.
Completion                  Offers the fence request when every line is DONE
                            and every copy write has its response, even while
                            merged bytes wait in the bank. The host port takes
                            it. The release is offered once the slot is idle
                            and the eight cycles have passed, and the host
                            port takes it at any later time.
==========================  ===================================================

The slot is idle when its entry count and write count are zero and it has no
counted hit. As in the lane's slot table, a load clears the counts, and a
release leaves them, the state words and the destination page as they are.
The eight cycles after the fence are modelled by what they achieve, because
the host path never stalls: every write that was in H0 or H1 when the fence
request was taken has reached H2 or left.

A late write may change its own source page and nothing else. The source
memory takes it like any write. Its line in the destination keeps the copy
with the earlier merges, and no other page and no later load of the slot
sees it. A write that the tap accepts in the cycle of the take is not late:
the model places it before the take, and it is merged. ``LATE_WRITE_MERGED``
also accepts the late write merged into its own line, which is release 1.1's
outcome. The variants ``match_until_release`` and
``match_until_release_every`` set it, so that they show the harm done to
other pages rather than stop at the outcome that release 1.1 specifies.

================================  =============================================
Check                             How it is made
================================  =============================================
Destination equals the source at  When the fence request is taken the model
the fence                         keeps an image of the source page. When the
                                  release is taken every byte group of the
                                  destination is compared with that image, so
                                  a late write that was merged is an error. A
                                  destination write into the source page of a
                                  slot that is not free is an error.
No write lost                     Each host write has its own value, so a lost
                                  write shows as a difference at the release.
No write after the release        A write that reaches the destination while
                                  its slot is free is an error, since the page
                                  has been handed back to the host port.
No data of another page           Every bank entry and write carries the
                                  descriptor whose data it holds, a field that
                                  the RTL does not have. A write applied to the
                                  destination of another descriptor is an
                                  error.
Slot counts                       An entry returned or a write answered while
                                  its slot's count is zero is an error. The
                                  count would wrap, and the slot would never
                                  report idle, or report it with work left.
Copy write before merge-backs     A merge-back ahead of its line's copy write in
                                  the write queue is an error.
Bank entry ownership              A line with combining-valid points at an entry
                                  whose tag names that line, and every busy
                                  entry is pointed at by its line or waits for
                                  merge-back. A merge-back entry that its line
                                  no longer points at, within one load, is an
                                  error. Credits, writes in the host path and
                                  busy entries add up to the bank size.
No unexpected message             Read data for a line that is not COPYING is an
                                  error.
No deadlock                       Every rule but the final one lowers a count of
                                  remaining work, which each rule asserts, so
                                  the state graph has no cycle. The final state
                                  has every descriptor released, every bank
                                  entry free and every write answered. Any
                                  other state with no successor is an error.
================================  =============================================

Covers confirm that the run reaches a write dropped on a READY line, a write
reusing its line's entry, host bytes merged into a copy write, a merge-back,
a write hitting a slot whose fence request is offered, a fence request
offered while merged bytes are still pending, a release held by a write
still in H0 or H1, a write from before the take matched after it, a late
write, a late write to a line whose merged bytes are still pending, a
descriptor loaded beside an active slot, a slot reloaded after a release,
both slots holding bank entries, and a merge held by a full write queue.

The model leaves out error responses and the sticky error bits, both resets,
the queue capacity and CTRL.ENABLE, and more than one lane. The completion
port is not one queue, since each slot offers its records independently.
The host path advances at any speed, in order, rather than one stage a
cycle. A hit can therefore stay in the lane for longer than the RTL allows,
and with release 1.1's rules the model can reach sequences that the RTL's
latencies rule out, such as a late write decided on a line of the next load.
With the fixed rules a pass holds for any speed. The load clears the state
words in one step, so the line that design review P1 leaves DONE in the new
load (an INIT clear not forwarded to a merge-back decision) is a pipeline
effect outside this model. Only one host write may be late, and host writes
go only to the three source pages. With two entries and two writes the tap
never runs out of credits (the lane pipeline model covers that). A
descriptor whose source equals its destination is not modelled, since the
release comparison would then be empty.

Lane pipeline model
-------------------

The model holds one lane and one slot with two lines. Line 0 is READY and
gets the walker's one source read and one R beat. Line 1 was copied earlier,
so host writes to it go out as merge-backs. Three host writes go to either
line with any non-empty set of byte groups, in any cycle in which the tap
has a credit. The bank has three entries. ``make model`` also runs the model
with two entries, where the tap runs out of credits. Two writes can wait for
the write chain, and ``w_ready`` may be high or low in any cycle.

Every cycle is one rule whose parameters are the inputs of that cycle: a
host write, the source read being served, the R beat, ``w_ready`` and the
walker asking for line 0. The SRAMs are modelled with their edges, so a read
at the edge of a write to the same address returns the old data.

=====  ==================================================================
Stage  Work in the cycle
=====  ==================================================================
H0     Tap port register. The source memory takes the write at the edge
       that loads it, and the tap takes one credit.
H1     Hit registered.
H2     State-table read. The host has fixed priority. Otherwise a merge,
       then a merge-back, then the walker takes the cycle.
H3     State word back.
H4     Line-update decision, on the state word with the three previous
       decisions forwarded.
H5     State table, bank data, byte-valid bits and tag written.
H6     Bank entry readable by any later merge or merge-back.
=====  ==================================================================

A merge or merge-back decided in cycle k clears combining-valid in that
decision, reads the bank in cycle k+2 and returns the entry to the free list
in that cycle. Its write enters the write chain two cycles later. The
merge-back engine reads the tag of the oldest queued entry from the
single-port tag RAM, where a tag write from the previous cycle's decision
has priority. The walker's update passes H2 to H4 like the others, and its
AR leaves after its decision. A merge or merge-back enters H2 only while the
write chain has room for its write. Credits return through the registered
``credit_return`` and are counted at the tap one cycle later.

=============================  ================================================
Check                          How it is made
=============================  ================================================
Host bytes reach the           Whenever the lane is quiet (nothing in flight,
destination                    line 0 copied, every entry free) the destination
                               equals the source.
No entry read before its       A bank read at the edge of a bank write of the
write                          same entry is an error.
No entry reused before its     Taking a fresh entry whose read is still
read                           pending is an error.
No entry lost or owned twice   A busy entry is owned by exactly one line or
                               has exactly one read pending. A free entry is
                               owned by no line.
Credit rule                    A decision that finds no free entry is an error.
                               Credits, returns on their way, writes in H0 to
                               H4 and busy entries add up to the bank size.
Forwarding                     The state word used at H4 must equal the line's
                               field after every earlier decision.
No unexpected message          A merge on a line that is not COPYING with its
                               lock, a stale merge-back entry, the walker on a
                               line that is not READY and a tag read before
                               its write are errors.
Copy write before merge-backs  Checked where the destination takes each write.
No deadlock                    From every state the lane can become quiet
                               (liveness).
=============================  ================================================

Covers confirm that the run reaches a write dropped on a READY line, a write
reusing its line's entry, a fresh entry taken while the line's old entry is
being drained, host bytes merged into the copy write, a merge and a
merge-back decided in the cycle of their entry's bank write, a host write
taking H2 from a waiting operation, a merge waiting for room in the write
chain, and the tap out of credits.

The model leaves out other slots and lanes, the walker's rate, the lock
table, B responses and the slot's completion conditions. Its order in H2
after the host (merge, merge-back, walker) is not the RTL's, which serves
the walker ahead of merges unless the lane's R buffer is full, and
merge-backs last, so a sequence that only the RTL's order makes is not
explored. Latencies from the
R port and to the write port are outside the lane, so the nine-cycle
visibility bound is not checked here. Host data travel with the hit rather
than on a separate delayed pipe. With three entries at most three host
writes are in flight at once, so a host stream longer than that is not
modelled.

Results
-------

These figures are from the last run of ``make -C model model`` and
``make -C model variants``, with rumur v2025.02.02 on two threads (one for
the variants).

==========================  ============  ===========  ===========  ======  ======
Run                         Bank entries  States       Rules fired  Time    Result
==========================  ============  ===========  ===========  ======  ======
line_protocol               2             7,051,777    24,310,074   167 s   pass
lane_pipeline               3             1,234,132    2,513,017    105 s   pass
lane_pipeline_two_entries   2             580,557      1,286,765    39 s    pass
==========================  ============  ===========  ===========  ======  ======

The lane pipeline's time is mostly its liveness check. A separate run with
``BANK_READ_DELAY`` at 1, so that the bank is read one cycle after the
decision instead of two, also passes (1,213,925 states, 103 s). The bank
timing therefore has one cycle of slack.

Each variant fails as it must. The traces are the shortest ones.
``match_until_release_every`` runs on past its first error and stops at
200 errors, among which it must find each of the three that it names.

=========================  ===================================  =========  ==============================================
Variant                    Change                               States     Error
=========================  ===================================  =========  ==============================================
release_without_wait       release without the eight-cycle      441,322    destination differs from the source at the
                           wait                                            fence
late_write_merged          matching until the release is        1,774,917  destination differs from the source at the
                           taken                                           fence
match_until_release        the same, with release 1.1's         1,774,931  destination write after the slot was released
                           outcome for the late write
match_until_release_every  the same, past the first error       2,275,520  destination write after the slot was
                                                                           released, slot count wraps, destination page
                                                                           written with data of another page
bank_read_at_decision      bank read in the decision cycle      313,278    bank entry read at the edge of its write
short_forwarding           two decisions forwarded, not three   78,947     decision on an old line state
read_before_decision       walker's AR sent before its          1,395,605  destination differs from the source when
                           decision                                        quiet
=========================  ===================================  =========  ==============================================

Counterexamples as testbench sequences
--------------------------------------

Each variant's trace is a hazard that the RTL must not have, so each is a
testbench sequence against the real design. Cycle numbers in the lane
sequences count from reset, and a write accepted in cycle t is in H0 in
cycle t+1.

Write still in the tap at the release (design review S3). One descriptor is
loaded and both lines are read. The source serves line 1's read, and then
the tap accepts a host write to line 1. Both copy writes and their responses
complete, the fence request is offered and taken at once, and the release
follows with the write still in H0. The destination misses the write. In the
testbench, a host write to a line whose copy write has been decided is
accepted in the last two cycles before the fence request is offered, with
``cpl_ready`` high. The release must come at least eight cycles after the
fence request was taken, and the destination line must hold the write's
bytes.

Merge reading the bank at the edge of a host write (design review S4). The
walker asks for line 0 in cycle 0, and a host write to line 0 is accepted in
cycle 4. The source serves the read in cycle 5, and the R beat is taken in
cycle 6. The write's decision takes a fresh entry in cycle 9, and the merge
is decided in cycle 10 and reads the entry in that cycle, at the edge of its
bank write. In the
testbench, host writes to one line are accepted at every offset from six
cycles before to two cycles after that line's R beat, with no other traffic,
and every destination line is checked.

Host decision on an old state word (design review R6). The walker asks for
line 0 in cycle 0 and decides in cycle 4. A host write to line 0, accepted
in cycle 2, decides three cycles later on the state word it read before the
walker's update reached the table. In the testbench, host writes to a line
are accepted at every offset around the line's AR, and two writes to one
line at spacings of one to four cycles while the line is COPYING and while
it is DONE.

Write dropped on a line whose read has already been served (design review
S2). Three host writes to line 0 are accepted in cycles 0, 1 and 2. The
walker asks for line 0 in cycle 1 and sends its AR at once, and the source
serves it in cycle 2, before the third write. The walker waits behind the
three writes, so the third write's decision finds line 0 still READY and
drops it. In the testbench, host writes to the first lines of a page are
accepted in every cycle from the cycle the descriptor is taken, with the
source answering at its shortest latency.

Slot reloaded after late writes (design review P1). Found with release
1.1's rules (``match_until_release``, 19 events). P0 to P1 is loaded,
both lines are read, merged and written, their responses come back,
and the fence request is offered and taken. The host then writes byte group
0 of P0's line 0, breaking its promise. The slot is idle, so the release is
offered, and only then does the tap match the write, which release 1.1 still
does. The hit reaches the lane, finds line 0 DONE and takes a fresh entry
for merge-back, and the merge-back queues its write. The host port takes the
release, and the write reaches P1 after it, which is the error. The run that
goes on past its first error (``match_until_release_every``) gives the two
other endings, each a shortest trace:

=============================================  ======  ==========================================
Error                                          Events  Ending after the write takes its entry
=============================================  ======  ==========================================
destination write after the slot was released  19      The merge-back queues its write, the
                                                       release is taken and the write reaches
                                                       P1.
slot count wraps                               19      The release is taken, the slot is loaded
                                                       with P2 to P3, and the merge-back, now
                                                       stale, returns its entry to a cleared
                                                       count.
destination page written with data of          20      The merge-back queues its write, the
another page                                           release is taken, the slot is loaded
                                                       with P2 to P3, and the write takes P0's
                                                       host byte to P3.
=============================================  ======  ==========================================

Judged by release 1.2's outcome instead (``late_write_merged``, 19
events), release 1.1's rules fail on the late write's own line. The write
hits the slot during the drain, its merge-back is written and answered
before the release is offered, and the release finds the destination line
holding the write.

In the testbench this is the sequence of a slot reloaded after late writes:
host writes to a source page accepted after its fence request was taken,
with the destination port holding off the lane's writes, then the release
taken and the slot loaded again for another page. On release 1.2 the late
writes must reach their source page only, the old destination line must
keep the copy with the earlier merges, and the new load must start with
its lines READY and its counts at zero and write only its own data to its
destination page.

Decisions for the specification
-------------------------------

The models fix the following, which the interface specification or the
design plan must state.

Host port and completion:

- A read that reaches the source tier controller at the edge at which the
  tap accepts a write may miss the write. The engine is correct under this
  reading of the ordering rule.
- A write that the tap accepts in the cycle in which the fence request is
  taken counts as earlier and is merged. The eight-cycle wait covers it,
  and the line protocol model, whose events are atomic, places it before
  the take.
- The eight cycles before the release cover the two cycles from H0 to H2,
  where a slot starts counting a hit. They hold only because the host path
  never stalls after H0.
- The fence request needs only the copy writes' responses. The model
  confirms that merged bytes still in the bank may then be drained before
  the release, which waits for the slot to be idle.
- A host write to a destination page before its slot is loaded is
  overwritten by the copy, and the destination still ends as the source at
  the fence. The host port rule can therefore count from the descriptor
  being taken, as the host port cannot see the load.
- Matching for a slot starts before its first read and ends when its fence
  request is taken. Matching until the release lets a late write hit the
  slot after the idle sample and still be in the lane when the slot is
  freed and loaded again (design review P1).
- A late write changes its own source page only. It is not merged, so the
  destination line keeps the copy with the earlier merges, and it reaches
  no other page and no later load of the slot.
- A load clears the slot's counts, and a release leaves the slot's state
  words and destination page in place. Both are safe only because nothing
  of the slot is left in the lane when its release is taken.

Lane:

- A fresh bank entry is queued for merge-back only on a DONE line. A stale
  merge-back entry is then unreachable and can be an assertion.
- Merge-backs leave in the order in which their entries were taken, and the
  lane's writes leave in the order of their decisions.
- The state table is written in the cycle after a decision, so H3 and H4
  forward the three previous decisions.
- A merge or merge-back reads the bank at least one cycle after its
  decision (two in the plan). Its entry returns to the free list, and its
  credit to the tap, in the cycle of that read.
- The tag RAM has one port, and a tag write takes it ahead of the
  merge-back engine's read, so a queued entry's tag is read only after it
  is written.
- The walker sends its AR only after its line-update decision, because a
  host write dropped on a READY line relies on the read being served after
  the write's acceptance.
- H2 is taken by the host write, then a merge, then a merge-back, then the
  walker.
- A merge or merge-back enters the line-update stage only when the write
  chain has room for its write, because nothing after H2 can stall.
