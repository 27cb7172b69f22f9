r07: macro pins centred on M5 tracks (worse)
============================================

The three faulty edges of r05 and r06 differ from the clean ones in one
respect: their pins lie 4 to 6 nm off an M5 track in x, where the clean
edges are 8 to 24 nm off. The first guess was that the router wanted the
pins exactly under an M5 track, so the floorplan script moved each macro
by up to half a track to centre its pins on M5 tracks.

Detailed routing got much worse::

    5672 violations at the 6th round (r05: 1967 at the same round)
    4494 Metal Spacing on M4

With the pins under M5 tracks, the router drops a via straight onto each
pin, and the via's M4 comes too close to the macro's own supply rail,
which ends 24 nm from the pin, and to the next pins. The run was stopped,
and r08 puts the pins halfway between M5 tracks instead.
