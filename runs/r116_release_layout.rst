r116: layout of the lock release at the R port head, setup missed at the R port's data inputs
=============================================================================================

``make signoff`` from an empty build folder at commit 0a17766 (the RTL of
run r115). The layout came through routing and the repair stage, and
sign-off at 1.15 GHz failed one check::

    FAIL  slack        47 of 48 items passed, 334 s
            fail setup/func/SS: -0.004141 ns (at least 0), src_rdata[299] to u_axi_read.head_data[299]$_DFF_P_/D; 103 of 56002 endpoints miss, by 0.1629 ns in all
    SIGNOFF FAIL occlusion_pme_1150mhz (not signed off): 27 passed; failed: slack

The run was stopped after that verdict, so sign-off at 1.05 GHz and the
project's own checks did not run on this layout.

Every failing end is an R port data input into the head register. The
worst path is the input buffer, the head's select (an ``OA21x2``) and seven
hold buffers, 246 ps of them at SS, into a register whose clock comes
33 ps before the mean arrival that the input budget counts from. At FF the
same register's clock comes 48 ps after that mean, which is why the hold
buffers are there, but an own session on the routed layout read 69 ps of
hold slack on that end at FF, so they are more than hold needs. The repair
stage after routing read the worst of these ends at -0.0 ps on its own
extraction, could not speed them up by sizing, and gave up after five
rounds with one setup miss left. Its threshold-voltage swaps had stopped
at zero slack.

Fix (commit 8a76bd8). The setup swaps now aim 10 ps past the constraints,
with a swap taken back where it would bring a path through the cell below
the hold margin or below the hold slack that it had. Rerun on a copy of
this run's routed layout:

==========================================  ===============  ===============
Repair stage after routing                  0 ps (r116)      10 ps
==========================================  ===============  ===============
Setup swaps                                 405              918
Repair rounds                               5                1
Worst setup end, the stage's own reading    -0.0 ps          +10.1 ps
Worst R port input, own session at SS       -1.9 ps          +6.2 ps
Hold slack at FF of ``head_data[299]``      69.0 ps          65.1 ps
==========================================  ===============  ===============

With 5 ps of margin the own session still read +1.2 ps, where sign-off
reads about 2 ps lower. Run r117 builds the layout again with the fix.

The new paths of run r115's RTL, timed in an own session (not committed)
on this layout at SS and 869.6 ps with the speed grade's constraints:

============================================================  ===========
Path                                                          Worst slack
============================================================  ===========
R port release register to lane 0's AR register               +136.0 ps
head lock register to a lane's slot and line register         +117.6 ps
lane 2's credit wire to its release register                  +54.7 ps
============================================================  ===========

Other figures of this sign-off: hold +5.21 ps at FF, static IR 1.92% on
the worst rail, 273.8 mW at the workload, 0 router violations, coverage
99.64% of lines and 99.22% of branches, mutants 93.3% (control 95%).
