r47: lanes and their bus stages fenced in their columns (failed at global route)
================================================================================

The first build of ``FLOORPLAN=lane_columns``, 8 layout threads, from the
synthesized netlist of run r42. Each lane's region got a group holding every
cell that the floorplan gives to the lane (its own units, its read, write and
response stages, and the gates that feed them), about 20,000 cells and
3,500 um2 a lane. The lane taps and gates stood at the centre of their
registers, inside the columns.

Global placement kept each lane in its column (no lane register outside it,
picture ``r47_placed_lanes.png``), but HPWL rose from 906,515 to
1,187,297 um. The read stages now hop a whole column each, and so do the
write stages::

    LENGTH lane*_u_read_stage       66900 -> 192206 um
    LENGTH lane*_u_write_stage      99322 -> 270969 um
    LENGTH u_tap                   233225 -> 304147 um

The tree step then failed. The placer and the legalizer keep every cell
outside a group out of the group's region: after the tree no cell outside
the groups stood in any lane column, so the tree and repair buffers of each
lane were put outside it::

    clock_trunk: lane0   gate input 118.9 ps
    clock_trunk: lane2   gate input 111.9 ps
    [INFO CTS-0901]  Latency 128.8 - 201.4 ps, skew 72.6 ps, largest slew at a register 100.2 ps
    [INFO CTS-0901]  Latency 221.7 - 321.1 ps, skew 99.4 ps, largest slew at a register 153.7 ps
    post_cts: repair added 11117 cells
    worst slack max -123.85
    [INFO GRT-9011] Tightest area (158.5, 34.2) (160.7, 36.5) um: 223% of what detailed routing can
      fill; 32.8% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The groups therefore have to go once global placement has put the lanes in
their columns (r48).
