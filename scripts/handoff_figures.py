#!/usr/bin/env python3
"""Every figure that the integration notes quote, read from the views and
reports of one build, one line each: FIGURE NAME VALUE (SOURCE).

usage: handoff_figures.py BUILD DESIGN MODE
"""
import csv
import pathlib
import re
import statistics
import sys


def figure(name, value, source):
    print(f"FIGURE {name} {value} ({source})")


def lef_figures(path):
    text = path.read_text()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    figure("outline_um", f"{width:.3f} x {height:.3f}", path.name)
    figure("area_um2", f"{width * height:.0f}", path.name)
    sides = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            count = len(re.findall(r"RECT", body))
            figure(f"supply_{name}", f"{count} shapes on {' '.join(layers)}", path.name)
            continue
        layer, x0, y0, x1, y1 = re.search(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body).groups()
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        side = "west" if x0 == 0 and layer == "M4" else "east" if x1 == width and layer == "M4" else \
            "south" if y0 == 0 else "north" if y1 == height else "off"
        along = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
        sides.setdefault(side, []).append((along, name, layer, round(x1 - x0, 3), round(y1 - y0, 3)))
    for side, pins in sorted(sides.items()):
        pins.sort()
        steps = [round(b[0] - a[0], 3) for a, b in zip(pins, pins[1:])]
        axis = "x" if side in ("north", "south") else "y"
        figure(f"pins_{side}", f"{len(pins)} on {pins[0][2]}, {axis} {pins[0][0]:.3f} to {pins[-1][0]:.3f} um, "
               f"pitch {min(steps):.3f} um, shape {pins[0][3]} x {pins[0][4]} um, first {pins[0][1]}, "
               f"last {pins[-1][1]}", path.name)
    clock_pins = {pin[1]: pin[0] for pins in sides.values() for pin in pins if pin[1] in ("clk_core", "pclk")}
    for name, along in sorted(clock_pins.items()):
        side = next(side for side, pins in sides.items() if any(pin[1] == name for pin in pins))
        figure(f"pin_{name}", f"{side} edge at {along:.3f} um", path.name)


def tree_paths(path, clock, slew):
    """The model's clock tree paths of a clock pin, rising, at the given slew"""
    text = path.read_text()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r"lu_table_template\((\w+)\) \{\s*variable_1 : \w+;\s*index_1\(\"([^\"]+)\"\)", text)}
    start = text.index(f'pin("{clock}") {{')
    found = {}
    for kind, template, values in re.findall(
            r"timing_type : (min_clock_tree_path|max_clock_tree_path);\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)",
            text[start:start + 20000]):
        index, row = templates[template], [float(value) for value in values.split(",")]
        at = max(i for i in range(len(index) - 1) if index[i] <= slew or i == 0)
        share = (slew - index[at]) / (index[at + 1] - index[at])
        found.setdefault(kind, row[at] + share * (row[at + 1] - row[at]))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    build, design, mode = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    views, layout = build / "handoff", build / "layout"

    lef_figures(views / f"{design}.lef")
    for line in (views / "logs" / "abstract.log").read_text().splitlines():
        match = re.match(r"VIEWS abstract (\S+) pins on (\d+) (M\d) straps", line)
        if match:
            figure(f"straps_{match[1]}_{match[3]}", match[2], "logs/abstract.log")

    for corner in ("SS", "TT", "FF"):
        for line in (views / "work" / f"arrivals_{mode}_{corner}.txt").read_text().splitlines():
            if line.startswith("#"):
                continue
            clock, early, late, mean, count = line.split()
            figure(f"arrival_{clock}_{corner}", f"mean {mean} early {early} late {late} ps over {count} registers",
                   f"work/arrivals_{mode}_{corner}.txt")
        for line in (views / "logs" / f"measure_{mode}_{corner}.log").read_text().splitlines():
            match = re.match(r"VIEWS slew (\S+) (\S+) rise ([\d.]+)", line)
            if match:
                figure(f"port_slew_{match[2]}_{corner}", f"{match[3]} ps", f"logs/measure_{mode}_{corner}.log")
        rows = list(csv.DictReader(open(views / "trunk" / f"trunk_{mode}_{corner}.csv")))
        for clock in ("clk_core", "pclk"):
            leaves = [row for row in rows if row["clock"] == clock and row["kind"] in ("flop", "macro")]
            early = [float(row["early_ps"]) for row in leaves]
            late = [float(row["late_ps"]) for row in leaves]
            middle = [(a + b) / 2 for a, b in zip(early, late)]
            figure(f"insertion_{clock}_{corner}", f"min {min(early):.1f} mean {statistics.fmean(middle):.1f} "
                   f"max {max(late):.1f} ps over {len(leaves)} leaves", f"trunk/trunk_{mode}_{corner}.csv")
            slew = next(float(line.split()[5]) for line in
                        (views / "logs" / f"measure_{mode}_{corner}.log").read_text().splitlines()
                        if line.startswith(f"VIEWS slew {corner} {clock} "))
            paths = tree_paths(views / f"{design}_{mode}_{corner}.lib", clock, slew)
            figure(f"model_tree_{clock}_{corner}", f"min {paths['min_clock_tree_path']:.1f} max "
                   f"{paths['max_clock_tree_path']:.1f} ps at {slew:.1f} ps of slew", f"{design}_{mode}_{corner}.lib")

    for line in (views / "check_abstract.log").read_text().splitlines():
        if line.startswith(("PASS", "NOTE", "CHECK")):
            figure("abstract_check", line, "check_abstract.log")
    print((views / "check_views.log").read_text().strip().splitlines()[-1].replace("CHECK", "FIGURE view_check"))

    for rail in ("VDD", "VSS"):
        bumps = [line.split(",") for line in (layout / f"bumps_{rail}.vsrc").read_text().splitlines() if line.strip()]
        figure(f"bumps_{rail}", f"{len(bumps)} pads of {float(bumps[0][2]):.0f} um, first at "
               f"({float(bumps[0][0]):.3f}, {float(bumps[0][1]):.3f}) um", f"layout/bumps_{rail}.vsrc")

    chains = list(csv.DictReader(open(layout / "scan_chains.tsv"), delimiter="\t"))
    for clock in ("clk_core", "pclk"):
        lengths = sorted({int(row["length"]) for row in chains if row["clock"] == clock})
        count = sum(row["clock"] == clock for row in chains)
        figure(f"scan_chains_{clock}", f"{count} chains of {' or '.join(map(str, lengths))} flops",
               "layout/scan_chains.tsv")


if __name__ == "__main__":
    main()
