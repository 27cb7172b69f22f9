r108: layout and sign-off of the port cases' RTL
================================================

The RTL with the fixes of run r107, laid out by ``make final`` from an
empty build folder at commit fe06501 (20 minutes at 8 threads), and
``make signoff`` in that folder at commit 28ed3b3, which rebuilt nothing.
The flow is run r103's. The repair stage closed in one round::

    worst slack max 11.3
    worst slack min 8.1
    eco: left after round 1: 0 slew, 0 capacitance, setup miss 0, hold miss 0

The trunk report, which failed on run r103's netlist with the same flow,
passes::

    CLOCK clk_core  insertion 348.6 ps (limit 380.0), skew 30.6 ps (limit 60.0)
    CLOCK PASS slow
    CLOCK clk_core  insertion 240.7 ps (limit 380.0), skew 37.0 ps (limit 60.0)
    CLOCK PASS fast

On run r103 one level-1 net of lane 1's second quarter routed round the
stacks and put that quarter's latest leaf at 446.0 ps. Here lane 1's
quarters end at 339.1 ps, and the latest leaf of all is in the shared
region (348.6 ps). The tree step itself is unchanged, so nothing keeps
such a net from coming back with another netlist.

Sign-off::

    SIGNOFF PASS occlusion_pme_1150mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occlusion_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===============  ===============  ===============
Figure                          r103, 1.15 GHz   r108, 1.15 GHz   r108, 1.05 GHz
==============================  ===============  ===============  ===============
Synthesized cells               79,442           80,467           the same
Setup, func, SS                 +19.97 ps        +10.61 ps        +93.01 ps
Hold, FF                        +3.08 ps         +3.94 ps         +3.94 ps
Static IR, VDD / VSS            1.73% / 1.90%    1.53% / 1.86%    1.40% / 1.72%
Power, workload, TT             276.7 mW         275.8 mW         254.7 mW
Trunk report, SS                446.0 / 109.6    348.6 / 30.6     the same tree
(insertion / skew, ps)
Project checks                  trunk report     all pass         all pass
                                failed
==============================  ===============  ===============  ===============

The project's checks after sign-off all passed but one: the final
netlist's equivalence with the RTL, a search for a register relation
without synthesis's stages, was still at work after 17 minutes and was
stopped. CI's run of the same job on its own routed netlist ended
undecided after 2,539 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2539 s; no-proof no relation between the registers was found

The synthesized netlist proves equal to the RTL in about a minute, and the
final netlist equal to the synthesized one with every register paired by
name (``mode: strict``), so the check now takes those two steps (commit
920f341, 30 s on this layout). With one AND2 of the final netlist changed to
an OR2 the pairing fails with exit code 1 and names the cell. The project's
checks were then run again in the same folder at that commit and all
passed. ``make signoff`` as a whole therefore failed on this run, and has
not run again since.

The worst setup path at 1.15 GHz runs from ``src_arready`` into the AR
buffer's registered room flag, and the worst hold at FF from the host
tap's data pipe into a data input of a lane 1 regfile. The mutant check
keeps run r103's three survivors (3 and 16 of the all draw, 105 of the
control draw), which the project's proofs and the write chain's unit test
cover. Sign-off's release runs were not run.
