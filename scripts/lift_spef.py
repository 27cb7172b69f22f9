#!/usr/bin/env python3
"""Parasitics of a block as seen from a top that holds it as one instance.

Every name of the block goes under the instance, except the nets of its
ports: in the top those are the top's own nets, which is where the timer
looks for a port net's parasitics.

usage: lift_spef.py BLOCK.spef TOP INSTANCE OUT.spef
"""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, top, instance, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    sections = [index for index, line in enumerate(lines) if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET"))]
    name_map = next((i for i in sections if lines[i].startswith("*NAME_MAP")), None)
    ports_at = next((i for i in sections if lines[i].startswith("*PORTS")), None)
    if name_map is None or ports_at is None:
        sys.exit(f"lift_spef: {source} has no name map or no port section")
    ports = set()
    for line in lines[ports_at + 1:]:
        if line.startswith("*D_NET") or line.startswith("*END"):
            break
        words = line.split()
        if words:
            ports.add(words[0])
    if not ports:
        sys.exit(f"lift_spef: {source} lists no ports")

    divider = "/"
    lifted = 0
    with open(target, "w") as out:
        for index, line in enumerate(lines):
            if line.startswith("*DESIGN "):
                out.write(f'*DESIGN "{top}"\n')
                continue
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            if name_map < index < ports_at:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[1] not in ports:
                    out.write(f"{words[0]} {instance}{divider}{words[1]}\n")
                    lifted += 1
                    continue
            out.write(line)
    print(f"lift_spef: {target}, {lifted} names under {instance}, {len(ports)} port nets kept at the top")


if __name__ == "__main__":
    main()
