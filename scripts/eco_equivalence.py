#!/usr/bin/env python3
"""A layout netlist against its synthesised netlist, point by point

usage: eco_equivalence.py LIBERTY_LIST SYNTH_NETLIST LAYOUT_NETLIST OUT_DIR
"""

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import netlist_logic as nl  # noqa: E402


def main():
    liberty_list, synth_path, layout_path, out_dir = sys.argv[1:5]
    os.makedirs(out_dir, exist_ok=True)
    started = time.time()
    library = nl.Library(open(liberty_list).read().split())
    synth = nl.Logic(nl.Netlist(synth_path), library, eco_cones.SCAN_OUTPUTS)
    layout = nl.Logic(nl.Netlist(layout_path), library, eco_cones.SCAN_OUTPUTS)
    differ = eco_cones.compare(layout, synth, out_dir, "equivalence")
    for key in sorted(differ):
        print(f"differs: {key} ({differ[key]})")
    if differ:
        print(f"eco_equivalence: FAIL {len(differ)} of {len(synth.points)} points differ")
        sys.exit(1)
    print(f"eco_equivalence: PASS {len(synth.points)} points proved equal in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
