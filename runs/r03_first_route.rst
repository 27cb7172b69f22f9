r03: first route, stock clock tree
==================================

The placement of r02 went through the tree builder's stock tree, global
routing with repair and detailed routing, to see where routing breaks.

Global routing stopped at once on pin access::

    [ERROR DRT-0073] No access point for u_queue.u_ram.u_macro/rd_out[0]
    6142 pins of blocks lie on no track of their layer

The floorplan script had placed the macros by setting their origin, which
left their M4 pins between tracks. Macros are now placed with
``place_macro``, which puts the pins on the M4 tracks. Global routing then
completed::

    M6  69.82% used
    7% of the die asks for more than detailed routing can fill,
    up to 142% near (87.8, 44.5) um

Detailed routing ended with 3,297 violations after four rounds, most of them
M6 shorts (680) and M4 spacing (614), in three vertical strips at x 80 to
100, 150 to 160 and 260 to 270 um. A count of the nets that cross each
back-to-back pair of regfile stacks below the north band found 1,000 to
1,900 per pair, with cells of lane 2 wired across lane 1's stacks: the
placer had spread lane logic into the neighbouring columns. Over a stack,
M6 is the only free horizontal layer. The report also showed corner
spacing faults between back-to-back macros that ``place_macro`` had left
10 nm apart.

The clock tree of this run put the macros on a tree of their own, and the
repair after global routing needed 8,585 hold buffers at the regfile
inputs before it was taken back. That is left to our own trunk (r05).
