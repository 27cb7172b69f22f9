r105: subtree wires bounded at 40 um
====================================

A trial on branch ``tree40`` (commit a2ed49d, not merged): the tree
builder's bound on the wire between two tree cells lowered from 60 to
40 um, on run r103's netlist and flow otherwise, built from an empty build
folder with ``make final`` at 8 threads, then ``make clock-report``. The
long level-1 nets of run r103 are gone, and the skew comes within its
limit, but every subtree takes a level more, and the insertion fails::

    CLOCK lane0      clk_core     4065      21     361.6     382.6     396.7        368.4
    CLOCK lane1      clk_core     4065      21     372.5     380.1     403.5        381.8
    CLOCK lane2      clk_core     4065      21     359.7     372.9     394.9        370.3
    CLOCK shared     clk_core    14044       1     360.7     378.0     399.8        375.7
    CLOCK clk_core  insertion 403.5 ps (limit 380.0), skew 44.2 ps (limit 60.0)
    CLOCK FAIL slow: clk_core insertion 403.5 ps

==========================  ==============  ==============
Trunk report                r103 (60 um)    r105 (40 um)
==========================  ==============  ==============
Insertion, SS               446.0 ps        403.5 ps
Skew, SS                    109.6 ps        44.2 ps
Insertion, FF               319.8 ps        272.1 ps
Skew, FF                    108.2 ps        41.8 ps
Gate inputs, SS             0.4 ps          0.4 ps
==========================  ==============  ==============

The tree step's own estimate put the quarters' register midpoints at 340
to 354 ps at SS, and the routed means came out 373 to 383 ps, so the
estimate reads the routed tree about 30 ps early. The trial leaves the
flow as it is: with the shorter bound the tree needs about 25 ps less
elsewhere (for instance in the pads that bring every quarter to the
latest), which was not tried.

Sign-off at 1.15 GHz then ran on this layout and was stopped after 21 of
its checks had reported, to land the session. Slack failed on four
endpoints, all from the core reset pin into the configuration block's
synchronizer, and everything else that had reported passed::

    FAIL  slack        setup/func/SS: -0.001639 ns (at least 0), rst_core_n to
                       u_config.u_core_up_sync.stage_first$_DFF_P_/D; 4 of 58030 endpoints miss

Hold read +6.19 ps at FF, at a lane 0 byte-valid RAM input, and static
IR 1.66% on VDD and 1.88% on VSS. DRC, mutants, the constraint checks and the clock checks had not
reported when the run was stopped.
