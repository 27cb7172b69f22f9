r107: three port cases, before and after their RTL fixes
=========================================================

Three cases at the block's ports broke rules of the interface
specification. Each became a bench case (``reset_apb_enable``, ``storm``,
``read_rate``) and was run on the RTL of commit cc02955 and on the fixed
RTL, in the simulator at 869.6 ps (``make bench-storm``, ``make
bench-read-rate`` and the bench runs), and in sign-off's bench check.

``presetn`` alone. A page waiting behind a started page (its source is the
started page's destination) started 52.5 to 56.9 ns after ``presetn`` was
released, with CTRL reading 0, whenever the started page was released
while ``presetn`` was low::

    ERROR apb reset enable, cycle 20047: first source read of tag 9f2b (page 1026b4483 to 0c9042c74) offered 57 cycles (53.4 ns) after presetn was released, ENABLE not written since

The core's copy of CTRL is the data register of the crossing's receiver,
which only the core reset cleared. The core masked it while it saw the
APB reset, and unmasked it two to three cycles after the release, about
eleven cycles before the first handshake brought CTRL = 0. The receiver is
now held in reset while the core sees the APB reset, which covers ENABLE
and CLOCK_FORCE alike.

R channel under a host storm. A beat leaves the R port only when its lane
has a free R buffer entry, and ``src_rready`` falls once the port's two
entries are full, so a lane whose merges wait behind host hits holds every
lane's beats. Its merges waited for holes that its walker took first.
While a lane's R buffer is full its copy merge now goes ahead of the
walker and asks for a hole after one lost cycle. The storm (one line of a
started page of lane 1 written in every cycle for 9,000 cycles, beats 8 to
30 cycles after their AR in random order) gave:

=======================================  ===============  ===============
Storm, seeds 1 to 16 (32 for the rate)   before           after
=======================================  ===============  ===============
``src_rready`` low in a row, 2 lanes     12 to 84         12 to 15
``src_rready`` low in a row, 3 lanes     15 to 84         12 to 15
``src_rready`` low in a row, 4 lanes     not run          14 to 15
Fewest lines in 2,000 cycles, any lane   98 (2 lanes)     161
=======================================  ===============  ===============

The rate check alone failed one run in 64 before the fix, so the storm
also checks the new bound of 20 cycles on ``src_rready`` low.

Lock table at 72 cycles of read latency. A lock entry was held from the
read's decision until its beat reached the lane, one read bus register per
lane from the west edge, and taken again three cycles after its release,
so the round trip was the latency and 8 cycles plus the lane's index. The
R port now sends a notice with the lock entry when a beat leaves, which
frees the entry in lanes 2 and 3 ahead of the beat, and a decided read
that finds every entry in use takes the next one in the cycle of its
release. With every beat offered exactly 72 cycles after its AR:

=========  ===============================  =============================
Lanes      R beats a kcycle, before         fewest in 1,000 cycles, after
=========  ===============================  =============================
2          197.5, 197.5                     200, 200
3          199.2, 197.0, 194.5              200, 200, 200
4          197.6, 196.0, 193.7, 191.7       200, 200, 200, 200
=========  ===============================  =============================

The far lanes' R credits also cross to the west end in one wire, since at
four lanes lane 3's three entries ran short of credit at full rate.

Synthesis (three lanes) grew from 79,476 cells (area 24,154.5 um2, cells
and macros) to 80,501 cells (24,179.7 um2). The layout and sign-off of
this RTL are run r108.
