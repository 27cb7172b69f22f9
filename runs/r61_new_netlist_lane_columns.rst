r61: the lane column layout rebuilt with the line address registers from bit 0
==============================================================================

``make signoff FLOORPLAN=lane_sized_trunk`` in the project checkout at
commit 3c7ddbe, from an empty build folder. That commit declares
``u_axi_write.aw_line``, each write chain stage's ``entry_addr`` and the read
front end's ``held_addr`` and ``ar_line`` from bit 0 and drops the
``[[retimed]]`` entry. Synthesis gave 83,828 cells as before, with new
register names, and the layout stages took six minutes.

The sign-off run was stopped after 20 of its checks, once two had failed::

    PASS  rtl          6 of 6 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 8 shorts: _028708_ to _046402_ to net5096, ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst load_slew22239/A 0.5551 ns (at most 0.32),
            g_lane[1].u_read_stage.out_data[500]$_DFF_P_/D 0.4277 ns (at most 0.32)
    PASS  slack        48 of 48 items passed

Sign-off's RTL check passes without the ``[[retimed]]`` entry, so the entry
stood only for the offset declarations. Setup was +46.2 ps (func, SS) and
+83.9 ps (scan shift, SS), hold +7.5 ps (FF), static IR 1.69% on VDD.

Causes
------

The repair stage after routing ran one router pass in each of its three
rounds, and the last left 32 faults on M6 and V6 at x 56 to 58 um, y 29 um,
over lane 0's stacks. Those became the shorts. Its slew repair chased the
read bus nets into lane 1's read stage, routed far round lane 1's middle
stacks, and left 5 pins over the limit.

The tree came out later than on run r57. With the same commands the tree
builder gave the shared subtree eight levels and 555 leaf buffers where r57
had seven and 364, and the ungated one six levels where r57 had four:

==========================  =================  =================
Tree step, SS               r57 (r60 rebuild)  r61
==========================  =================  =================
Shared subtree latency      209.3-214.7 ps     228.3-231.8 ps
Shared leaf fanout          mostly 39 to 48    mostly 22 to 28
Lane subtrees               112.7-114.5 ps     127.6-158.2 ps
Repair stage's estimate     292.3-340.2 ps     325.9-367.7 ps
==========================  =================  =================

Only the register names changed, so placement and the tree builder's
clustering moved, and the insertion with them: 367.7 ps against the 360 ps
aimed at. The trunk was not at fault: the gate inputs were within 1.3 ps
at the tree step, as on r57.

Not checked: the remaining sign-off checks (clocks, DRC, mutants, record)
and the project's own checks, since the layout could not pass.
