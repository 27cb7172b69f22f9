r45: design checks qualified on the first reset
===============================================

The RTL holds 22 design checks (assertions) in 11 modules, 15 immediate ones
in clocked blocks and 7 concurrent ones. Each was guarded by its module's
reset alone (``if (!rst)`` or ``disable iff (rst)``). From a random
two-state start the lanes' registered reset (``lane_reset``) can read 0 at
the first lane clock edge, before it has loaded the core reset, and the
checks then judge state that no reset has set yet. The testbench still
prints its pass line, but the simulator exits with an error.

Failing runs
------------

``make bench-random-start`` runs ``reset_core`` and ``reset_apb`` with the
design's state drawn at random for seeds 1 to 8. On commit ebe7753, 4 of
the 8 seeds failed in both runs, every time at the first or second lane
edge (0.476 ns and 1.428 ns):

====  ==================================================================  ==========
Seed  Check that fired                                                    Time (ns)
====  ==================================================================  ==========
1     ``g_lane[2].u_lane.u_free_list.entry_released_once_a``              1.428
2     ``g_lane[1].u_lane.u_free_list.entry_released_once_b``              0.476
7     ``g_lane[2].u_lane.u_walker.ar_register_free``                      0.476
7     ``g_lane[2].u_lane.u_free_list.entry_released_once_a``              0.476
8     ``g_lane[1].u_lane.u_walker.u_lock_table.lock_release_used``        0.476
8     ``g_lane[1].u_lane.u_free_list.entry_released_once_b``              0.476
====  ==================================================================  ==========

Seeds 3 to 6 passed. The simulator's own lines of these runs are kept with
the tools' log excerpts for run r45. So the free list was not alone: the
walker and the lock table fired too, on the same first edges.

Fix
---

Each module with checks now keeps a flag, ``reset_applied``, declared with
a start value of 0 and set at every clock edge that samples the reset. The
immediate checks run under ``if (reset_applied && !rst)`` in the same
block that sets the flag, and the concurrent ones are disabled by
``rst || !reset_applied``. A declared start value is kept by the simulator
from a random two-state start, so no check acts before its module's first
reset. We used no ``ifdef``, so the RTL depends on no macro of a tool.

Synthesis reads the flags, warns that their start values cannot be held,
and removes them as unread, since only the checks read them. The register
record lists all 27 flags (8 in each of the 3 lanes, and 3 outside them) as
removed and unused.
The netlist is the same byte for byte:

===========================  ====================================================================
Netlist                      SHA-256 of ``build/synth/occlusion_pme.v``
===========================  ====================================================================
Before (ebe7753, as r44)     ``50bf5607cda816f01f4d9841e64f144609f91c9580863ae69a528aaa6084ca9f``
After (aee6aa6)              ``50bf5607cda816f01f4d9841e64f144609f91c9580863ae69a528aaa6084ca9f``
===========================  ====================================================================

``cmp`` of the two files found no difference. The synthesis run took about
a minute at 4 threads, with 83,862 cells as before, and its cell, estimate
and library reports are equal to those of run r44. The equivalence check
proved the unchanged netlist equal to the changed RTL (exit 0, 28 s).

Runs after the fix
------------------

=====================================================  ========================  =======
Run                                                    Result                    Time
=====================================================  ========================  =======
``make bench-random-start``, seeds 1 to 8, 2 runs       16 of 16 pass             19 s
``make bench-random-start-case`` (old guards)          8 of 16 fail, as needed   13 s
All 12 bench runs from random starts, seeds 1 to 8     96 of 96 pass             209 s
``make bench`` (12 runs, four states)                  12 of 12 pass             8 s
``make xreset``                                        pass                      0.2 s
``make xreset-case``                                   fails, as needed          0.2 s
``make equivalence``                                   equivalent                28 s
Sign-off design, bench, coverage and mutants           pass                      340 s
=====================================================  ========================  =======

The case target puts the old guards back into a copy of the RTL and
fails the same 4 seeds on the same checks as the table above. To see that
the new guard still lets the checks act after the reset, a scratch copy of
the RTL had the free list's ``entry_released_apart`` changed to
``!release_a`` and the scheduler's ``load_outside_scan`` inverted. Both
fired in ``reset_core``, from the first at 229 ns, both from a random start
(seed 1) and from four states. That probe was run once and is not a make
target.

Not checked
-----------

Sign-off's lock check failed in the same run, because the locked limits
file has changed on main since ebe7753 (the regfile's power figure). This
branch does not take that change. The layout was not rebuilt, and
sign-off's ``rtl`` check, which compares the routed netlist with the RTL,
was not run here. Its RTL now holds the flags, which no output reads.
