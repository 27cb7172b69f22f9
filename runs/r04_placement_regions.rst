r04: lane logic held in its column (failed)
===========================================

To keep each lane's cells in its own column, every cell was put in the
group of its floorplan region for global placement (the regions of the
floorplan, with the unit of each cell found from its name or the first
named cell that it feeds). Two things had to change for the placer to
accept it: port buffers were inserted ahead of the flow's own step so that
they too belong to a region, and placement could not be timing driven,
because the buffers that timing-driven placement adds belong to no region
and found no free row (GPL-0303).

Global routing was far worse than without regions::

                      r03            r04
    M6 used           69.82%         82.05%
    die above 100%    7%             27.6%
    tightest          142%           194% near (120.8, 28.5) um

Held to its column, each lane's logic was spread evenly over both channels
and the north band of the column, and the bank's data, which every stack
of the lane needs, then crossed the middle pair of stacks on M6 everywhere.
The regions were taken out again. The unit of each cell is still found by
``flow/unit_regions.tcl``, which sizes the regions at the floorplan.
