r29: static IR on the layout of r25 under the corrected macro powers
=====================================================================

The specification's limits now count each macro's own timing view at the
workload plus a stated amount: 0 mW for ``fakeregfile_128x64``, whose view
already carries about 5.6 mW at 1.05 GHz, and 3 mW and 5 mW on top of the tag
RAM and descriptor RAM views. We ran sign-off's ``ir`` check alone on the
routed layout of r25 (``--only ir``, its own output folder) to see whether
the grid needs any work before the next layout.

Sign-off 1.6d does not take the zero::

    OPEN  ir  0 of 1 items passed, 448 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of
          the layout, with a power above zero

So the check cannot run under the specification's limits, and it stays open
in ``signoff/pending`` as a fault of the command. To get a figure, we ran it
once more on a scratch copy of the configuration outside the project, with
0.001 mW for the regfile in place of 0::

    drop/VDD  1.7714 % (at most 2), 12.4 mV at clkbuf_3_3_0__028088_ (76.896, 86.67)
    drop/VSS  1.7997 % (at most 2), 12.6 mV at
              g_lane[0].u_lane.u_merge_back.u_tag_ram.u_macro (79.088, 18.816)

The power report of that run gives every instance's own power at the
workload (``power/instances.tsv``), before the added amounts:

======================  =========  ===================  ==========================
Macro                   Instances  Power of the view    Counted for IR
======================  =========  ===================  ==========================
``fakeregfile_128x64``  30         5.30 to 5.32 mW      the same (at least 3 mW)
``fakeram7_128x64``     3          2.72 mW              5.72 mW (at least 3 mW)
``fakeram_256x128``     1          2.78 mW              7.78 mW (at least 5 mW)
======================  =========  ===================  ==========================

No macro counts less than the specification's 3 mW for a 128x64 macro or
5 mW for the descriptor RAM. The whole block reads 231.9 mW from the
instances, plus 14 mW added for the four RAMs.

=================================  =================  ======================
Figure                             r25 (old limits)   r29 (new macro power)
=================================  =================  ======================
Drop on VDD                        2.48%              1.77%
Drop on VSS                        2.36%              1.80%
=================================  =================  ======================

The grid of r19 meets the 2% limit with 0.2 points to spare, so the next
layouts keep it. The drop now peaks at a clock buffer and at lane 0's tag
RAM, both in lane 0's column, no longer at the regfile supply pins. We did
not study the cause further.
