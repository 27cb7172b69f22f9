r93: make signoff of release 1.2
================================

``make signoff`` from an empty build folder in the project checkout at
commit 0ad5e69, 69 minutes with nothing else running beside it for most of
that time. It built release 1.1's layout from the checkout, whose
``final.def`` matched run r87's checksum (the ECO stage checks it), then
the ECO stage (8 changed registers, 9 cells added, 18 gates rewired where
they stand, the reset pins' buffers rewired), and ran sign-off on the ECO's
configuration with ``--record``::

    PASS  frozen       6 of 6 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  slack        48 of 48 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  routing      6 of 6 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  clocks       16 of 16 items passed, 2624 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS occlusion_pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table read no change of ports, pins, pin order, outline, clock
tree or placement against release 1.1's final layout. The goals read 9
cells added (at most 80), none removed (80) or moved (0), 48 nets rerouted
(200), and +6.782 ps of setup at SS (at least +4.8 ps). Gatesim ran the
bench, with the late-write rounds of run ``completion``, on the patched
netlist and on the ECO's final netlist.

The project's own checks then passed on the ECO's layout: SLVT share
7.2%, the final netlist equal to the patched RTL (eqcheck, EQUIVALENT),
four-state reset and scan shift on the final netlist, the hand-off views
and their checks (identity with sign-off's report, views, models against
flat timing with no open row), the reset pins' flat timing (every row zero
or more), and the trunk report (337.3 ps and 41.0 ps at SS). The failing
cases of the checks failed as they must. The static IR estimate did not
run, because the ECO's layout folder lacked the floorplan's bump sources
(PSM-0089). The target now copies them, and run by hand on this build the
estimate read 1.80% on VDD and 1.97% on VSS, as on run r87.

=====================================  ==================  ==================
Figure                                 r87 (release 1.1)   r93 (release 1.2)
=====================================  ==================  ==================
Setup, func SS                         +6.8 ps             +6.782 ps
Setup, scan shift SS                   +197.3 ps           +196.8 ps
Hold, FF                               +4.3 ps             +4.318 ps
Reset pins' flat setup, SS             -18.09 ps           +63.57 ps
Reset pins' flat hold, FF              +14.30 ps           +11.17 ps
IR VDD / VSS                           1.59 / 1.90%        1.59 / 1.90%
Power                                  251.2 mW            251.2 mW
Cell area                              17,153.8 um2        17,154.7 um2
Wire length                            1,296,028 um        1,296,450 um
=====================================  ==================  ==================

The worst setup path is release 1.1's, ``dst_wready`` into the W port
registers, which the ECO does not touch.
