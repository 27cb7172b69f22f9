#!/usr/bin/env python3
"""Flat slack of every path from the reset pins, under the hand-off constraints.

usage: check_reset_paths.py WORK "MODES" "CORNERS"

WORK holds ports_flat_MODE_CORNER.txt for each mode and corner, as the
hand-off's abstract check writes them: one row a port, or a port against one
clock (PORT@CLOCK), with its worst setup and hold slack in ps, or none where
no path of that kind is timed. Every row of rst_core_n and presetn must read
zero or more. The pin's own row must give both figures.
"""
import pathlib
import sys

PINS = ("rst_core_n", "presetn")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    work, modes, corners = pathlib.Path(sys.argv[1]), sys.argv[2].split(), sys.argv[3].split()
    failures = 0

    def report(status, text):
        nonlocal failures
        failures += status == "FAIL"
        print(f"{status} {text}")

    for mode in modes:
        for corner in corners:
            path = work / f"ports_flat_{mode}_{corner}.txt"
            if not path.is_file():
                report("FAIL", f"{mode} {corner}: {path} is missing")
                continue
            seen = set()
            for line in path.read_text().splitlines():
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 4:
                    report("FAIL", f"{mode} {corner}: can't read the line '{line}'")
                    continue
                name, _, setup, hold = fields
                if name.split("@")[0] not in PINS:
                    continue
                seen.add(name)
                for kind, text in (("setup", setup), ("hold", hold)):
                    if text == "none":
                        if "@" not in name:
                            report("FAIL", f"{mode} {corner} {name} {kind}: no path timed")
                        else:
                            print(f"NOTE {mode} {corner} {name} {kind}: no path timed")
                        continue
                    try:
                        slack = float(text)
                    except ValueError:
                        report("FAIL", f"{mode} {corner} {name} {kind}: can't read '{text}'")
                        continue
                    report("PASS" if slack >= 0 else "FAIL", f"{mode} {corner} {name} {kind} {slack:.2f} ps")
            for pin in PINS:
                if pin not in seen:
                    report("FAIL", f"{mode} {corner}: no row for {pin}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
