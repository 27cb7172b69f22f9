r44: make signoff from an empty build folder
============================================

``make signoff`` in the project checkout at commit e5fb244, with ``build``
pointing at an empty folder, 8 layout threads and ``-j 8`` for the sign-off
command (52 minutes in all, the first half beside run r43). The layout
inputs are those of run r42, and the run gave the same files again::

    synthesized netlist   same checksum as runs r36 and r42
    placed DEF            same checksum as runs r36 and r42
    final.odb             959f1681...6b6604 (as r42)
    final.def             2663092c...6604   (as r42)

The GDS differs from r42's only in its header's time stamp, since the
database and DEF are equal. The repair stage printed the same lines as in
r42, and the sign-off run the same verdict and figures (``runs/signoff.csv``
unchanged)::

    SIGNOFF OPEN occlusion_pme (not signed off): 26 passed; open: power, ir

Every project check passed, as on r42. Built in the checkout, sign-off
recorded the checksums of the routed DEF and GDS this time, and the
identity check compared them::

    PASS report build/layout/final.def matches the checksum that build/signoff/report.json records
    PASS report build/layout/final.gds matches the checksum that build/signoff/report.json records

On r42, built in a folder outside the checkout, sign-off had recorded no
such checksum, and the check had passed with a note. It now fails in that
case.
