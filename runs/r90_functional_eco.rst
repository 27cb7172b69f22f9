r90 to r92: the functional ECO of release 1.2
=============================================

Release 1.2 changes eight scheduler registers (``match_set``,
``match_clear``, ``match_index[4:0]`` and ``arm_state[0]``), so that the
tap stops matching a slot's page when its fence request is taken. The
change goes into release 1.1's routed database (run r87) as an ECO stage,
``make eco-layout``. Each run below started from r87's final layout, whose
DEF the stage checks against ``eco/start.sha256``, and from the patched
netlist. A make of release 1.1 from this checkout in a new build folder
gave r87's ``final.odb`` and ``final.def`` again, with the same checksums.

The stage finds the changed registers by comparing the two synthesised
netlists point by point: 4,096 random states on 31,649 points (registers,
macro inputs and outputs), then a proof of the points that the states did
not tell apart. It finds eight. ``arm_state[1]`` keeps its function,
because ARM_MATCH and ARM_GO differ only in bit 0.

r90: whole cones copied
-----------------------

The first run copied each changed register's whole fan-in cone from the
patched netlist, 22 cells, and swept the old cones. On the stage's own
extraction the changed registers lost over 500 ps of setup at SS:
``match_index[0]`` read -355 ps against +165 ps before, and 9 pins broke
the slew limit. Synthesis of the patched RTL brings the late synchronous
reset in early in these cones, and its cells are unsized. The whole-cone
copy stays available as ``ECO_CONES_ARGS=--copy-cones``, and was not
carried further.

r91: old cones mended, copies in the removed cells' places
----------------------------------------------------------

The stage now mends each old cone at one net. In release 1.1, ``net4665``
(the release taken) feeds all eight changed registers' cones. It is
replaced by the patched netlist's gate for the fence taken, an AND3 of the
``cpl_data[16]`` register, ``cpl_ready`` after its input buffer and the
completion's valid. The patched netlist is proved equal to the mended one
at all 31,632 points before the layout is touched. Gates that only the
changed registers read were copied, and the copies took their originals'
places: 27 cells added and 18 removed. Sign-off's slack, electrical and
routing checks passed (+6.857 ps of setup at SS), but ``frozen`` failed on
placement, because the 18 removed start cells count as moved.

r92: old gates rewired where they stand
---------------------------------------

The 18 gates that only the changed registers read are rewired in place (12
pins) and keep their names and places. Eight shared gates are copied with
their sizes, plus the AND3, so 9 cells are added and none is removed. Every
unchanged cell is locked around legalization, and the stage fails if one
moves. The reset pins' buffers are rewired in the same stage
(``flow/eco_reset_ports.tcl``). The new AND3 took an SLVT size on the
stage's own extraction (load slew 223 ps against 320 ps). From sign-off's
checks on that layout (``--only placement,frozen,electrical,slack,routing``,
then ``equiv``, then ``antenna,drc,lvs``)::

    PASS  frozen       cells_added 9, cells_removed 0, cells_moved 0, nets_rerouted 48
    PASS  routing      0 of 108719 signal nets open, 0 violations
    PASS  slack        setup/func/SS 0.006782 ns, hold/func/FF 0.004318 ns
    PASS  equiv
    PASS  drc, lvs     (antenna not applicable: the kit has no antenna rules)

The stage takes 3 to 4.5 minutes at 8 threads, two minutes of it in the
comparison and proofs, and gave the same DEF and netlist in three reruns.
The GDS differs between reruns in its date fields.

=====================================  ==============  ========  ========  =========
Figure                                 r87 (1.1)       r90       r91       r92
=====================================  ==============  ========  ========  =========
Cells added / removed                  n/a             22 / 22   27 / 18   9 / 0
Worst setup of the changed registers,  +129.5 ps       -355 ps   not read  +127.0 ps
SS (stage's own extraction)
Worst setup, SS (sign-off)             +6.8 ps         not run   +6.857    +6.782
Worst hold, FF (sign-off)              +4.3 ps         not run   not read  +4.318
Frozen table                           n/a             not run   FAIL      PASS
=====================================  ==============  ========  ========  =========

The stage's own extraction reads release 1.1's worst setup at -17.4 ps,
against sign-off's +6.8 ps, so it serves only for before-and-after
comparison and for its sizing targets. Not tried: a fallback to the
whole-cone copy when no single net mends a cone (the stage stops instead),
and the router's retry on a pin without access (DRT-1231), which did not
occur.
