#!/usr/bin/env python3
"""Figures of the trunk plan from its tables, one mode and corner a block.

Arrivals are the late ones, as the trunk report counts them. Limits are the
specification's: insertion 380 ps, skew 60 ps, gate inputs within 25 ps.

usage: trunk_summary.py TRUNK_FOLDER [MODE ...]
"""
import csv
import pathlib
import statistics
import sys

LIMITS = {"insertion": 380.0, "skew": 60.0, "gate_spread": 25.0}


def summary(table, gates):
    rows = list(csv.DictReader(open(table)))
    if not rows:
        raise SystemExit(f"trunk_summary: {table} is empty")
    tag = table.stem.replace("trunk_", "")
    out = []
    for row in rows:
        if row["kind"] in ("trunk", "tap"):
            out.append(f"TRUNK {tag} cell {row['instance']} {row['cell']} at {float(row['x_um']):.2f} "
                       f"{float(row['y_um']):.2f} um, input {float(row['late_ps']):.1f} ps, "
                       f"{row['kind']}, rule {row['rule'] or 'none'}")
    gate_rows = [row for row in rows if row["kind"] == "gate"]
    arrivals = [float(row["late_ps"]) for row in gate_rows]
    for row in gate_rows:
        out.append(f"TRUNK {tag} gate {row['region']} input {float(row['late_ps']):.1f} ps")
    spread = max(arrivals) - min(arrivals)
    out.append(f"TRUNK {tag} gate inputs spread {spread:.1f} ps, margin {LIMITS['gate_spread'] - spread:.1f} ps")
    regions = {}
    for row in rows:
        if row["kind"] in ("flop", "macro"):
            regions.setdefault((row["clock"], row["region"]), []).append(row)
    for clock in ("clk_core", "pclk"):
        late = []
        for (leaf_clock, region), leaves in sorted(regions.items()):
            if leaf_clock != clock:
                continue
            values = [float(row["late_ps"]) for row in leaves]
            late += values
            flops = sum(row["kind"] == "flop" for row in leaves)
            out.append(f"TRUNK {tag} region {region} {clock} {flops} flops {len(leaves) - flops} macros "
                       f"min {min(values):.1f} mean {statistics.fmean(values):.1f} max {max(values):.1f} ps")
        insertion, skew = max(late), max(late) - min(late)
        out.append(f"TRUNK {tag} {clock} insertion {insertion:.1f} ps, margin {LIMITS['insertion'] - insertion:.1f}; "
                   f"skew {skew:.1f} ps, margin {LIMITS['skew'] - skew:.1f}")
    for row in csv.DictReader(open(gates)):
        out.append(f"TRUNK {tag} enable {row['region']} {row['kind']} from {row['enable_start']}, clock {row['start_clock_late_ps']} "
                   f"ps against the gate's {row['gate_clock_early_ps']} ps, {row['subtree_lost_ps']} ps lost, "
                   f"slack {row['setup_slack_ps']} ps")
    return out


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    folder = pathlib.Path(sys.argv[1])
    modes = sys.argv[2:] or ["func"]
    tables = sorted(path for path in folder.glob("trunk_*.csv")
                    if any(path.stem.startswith(f"trunk_{mode}_") for mode in modes))
    if not tables:
        sys.exit(f"trunk_summary: no trunk table in {folder}")
    for table in tables:
        gates = table.with_name(table.name.replace("trunk_", "gates_"))
        print("\n".join(summary(table, gates)))


if __name__ == "__main__":
    main()
