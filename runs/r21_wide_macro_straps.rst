r21: finer M8 and M9 with wide macro straps (rejected)
======================================================

The grid of r19 with M8 and M9 at 0.96 um every 2.92 um and the M5 straps
over the macros at 0.216 um. The first build stopped in the tree step: a
BUFx16f arm buffer overlapped the shared arm's buffer at the branch point
(DPL-0033), because the trunk's sizing loop left its last sizes unlegalized.
The trunk script now legalizes after sizing (780af1e).

Built again, detailed routing ended with 653 violations. The wider macro
straps take M5 tracks that the routes over the regfile stacks need.
Not measured for IR.
