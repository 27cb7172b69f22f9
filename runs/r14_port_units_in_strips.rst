r14: port units held in strips along the edges (rejected)
=========================================================

The units that drive the read and write ports were made members of placement
regions in strips along the north and south edges, to shorten the port
wires that broke the slew limit in r13.

Global route::

    overflow 16,023 tracks, against 5,732 without the strips

The strips packed the port logic at the density limit under the pins and
pushed the lane logic into the channels between the macro stacks. Rejected;
the port wires are handled by sizing the port buffers instead (349b5de).
