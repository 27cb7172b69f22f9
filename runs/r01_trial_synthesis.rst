r01: trial synthesis and the lane count
=======================================

The full RTL was synthesized at the slow corner with every register kept
(synthesis script in ``tools/``) at two, three and four lanes, to fix
``LANES`` nearest the planned 82,000 cells.

=======  =======  ==========  ==========================  ============
LANES    Cells    Registers   Area, cells + macros (um2)  SLVT share
=======  =======  ==========  ==========================  ============
2        59,213   19,258      17,091 (9,523 + 7,568)      0.8%
3        83,146   25,832      23,831 (13,168 + 10,664)    1.1%
4        106,535  32,406      30,515 (16,756 + 13,759)    1.0%
=======  =======  ==========  ==========================  ============

Three lanes come nearest, so the top's default is ``LANES = 3``. A first
synthesis of an earlier RTL gave 83,541 cells at three lanes. By unit at
four lanes (a run that kept module boundaries), a lane takes about 16,400
cells, each write-chain stage about 5,000, the host tap 12,400 and the
scheduler 9,200.

Why the count is high. Each ASAP7 flop has only an inverted output and
synthesis keeps register polarity for the equivalence check, so about one
inverter comes with each of the 25,800 registers. Registers with a load
enable take a multiplexer each, since the kit has no enable flop. The
two-entry write-chain stages and the six-stage host data pipe are the
largest groups. Clock gating of the wide enables would remove most of those
multiplexers and is the first saving to study.

The synthesis estimate met 952 ps with 1 to 4 ps to spare. Its ideal-wire
report showed up to -503 ps on the byte-enable fan-out from the tap's data
pipe into every lane's byte-valid regfile (one inverter driving 30 loads),
which placement's buffering repairs (r02).

The synthesized netlist at three lanes was proved equal to the RTL by the
equivalence checker (exit 0, about 25 s). A copy with one AND gate changed
to an OR was reported not equivalent.
