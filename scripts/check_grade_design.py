#!/usr/bin/env python3
"""A speed grade's design description against the base one.

usage: check_grade_design.py BASE GRADE CLOCK PERIOD_NS

The grade must name the same RTL, include folders, bench, macros and every
other entry as the base, in the same order, with one clock changed: CLOCK
runs at PERIOD_NS, both its period and its target. The flow's SDC may name
the grade's own constraints.
"""
import json
import sys

OWN = ("clocks", "flow")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    base_path, grade_path, clock, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    failures = 0

    def report(status, rule, text):
        nonlocal failures
        failures += status == "FAIL"
        print(f"{status} {rule} {text}")

    try:
        base = json.load(open(base_path))
        grade = json.load(open(grade_path))
    except (OSError, ValueError) as error:
        report("FAIL", "read", str(error))
        print("CHECK FAIL")
        sys.exit(1)

    for key, name in (("files", "files"), ("inc", "inc")):
        same = base.get(key) == grade.get(key)
        missing = [item for item in base.get(key) or [] if item not in (grade.get(key) or [])]
        extra = [item for item in grade.get(key) or [] if item not in (base.get(key) or [])]
        detail = "" if same else f", missing {missing or 'none'}, extra {extra or 'none'}" + \
            (", order differs" if not missing and not extra else "")
        report("PASS" if same else "FAIL", name,
               f"{len(grade.get(key) or [])} entries against {len(base.get(key) or [])} in {base_path}{detail}")

    bench_same = base.get("bench") == grade.get("bench")
    differing = sorted(key for key in set(base.get("bench") or {}) | set(grade.get("bench") or {})
                       if (base.get("bench") or {}).get(key) != (grade.get("bench") or {}).get(key))
    report("PASS" if bench_same else "FAIL", "bench",
           "the same" if bench_same else f"differs in {', '.join(differing)}")

    keys = sorted((set(base) | set(grade)) - {"files", "inc", "bench", *OWN})
    differing = [key for key in keys if base.get(key) != grade.get(key)]
    if base.get("flow", {}).get("config") != grade.get("flow", {}).get("config"):
        differing.append("flow.config")
    report("FAIL" if differing else "PASS", "entries",
           f"{len(keys) + 1} others, {'differing: ' + ', '.join(differing) if differing else 'all the same'}")

    faults = []
    base_clocks, grade_clocks = base.get("clocks") or [], grade.get("clocks") or []
    if [entry.get("port") for entry in base_clocks] != [entry.get("port") for entry in grade_clocks]:
        faults.append("the clock ports differ")
    for before, after in zip(base_clocks, grade_clocks):
        if after.get("port") == clock:
            for field in ("period_ns", "target_ns"):
                if not isinstance(after.get(field), (int, float)) or abs(after[field] - period) > 1e-9:
                    faults.append(f"{clock} {field} is {after.get(field)}, not {period}")
            if set(after) != set(before):
                faults.append(f"{clock} has other fields")
        elif after != before:
            faults.append(f"{after.get('port')} differs")
    if clock not in [entry.get("port") for entry in grade_clocks]:
        faults.append(f"no clock {clock}")
    report("FAIL" if faults else "PASS", "clocks",
           f"{clock} at {period} ns, {'; '.join(faults) if faults else 'the others as in ' + base_path}")

    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
