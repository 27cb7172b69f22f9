"""Netlist copy with one scan chain cut short, for the scan shift test to fail on"""

import re
import sys

netlist_path, out_path = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 5
from_end = int(sys.argv[4]) if len(sys.argv) > 4 else 10
skipped = int(sys.argv[5]) if len(sys.argv) > 5 else 9

text = open(netlist_path).read()

# Instances as written by the layout tool: master, name, then .PIN(net) pairs
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
driver_of = {}
instances = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2), match.group(3)
    pins = dict(pin_pattern.findall(body))
    instances[name] = (master, pins, match.span())
    for pin in ("QN", "Y"):
        if pin in pins:
            driver_of[pins[pin]] = name


alias_of = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))


def flop_behind(net):
    """The scan flop that drives a net, through assignments, buffers and inverters."""
    for _ in range(64):
        net = alias_of.get(net, net)
        name = driver_of.get(net)
        if name is None:
            sys.exit(f"break_chain: net {net} has no driver")
        master, pins, _ = instances[name]
        if master.startswith("SDF"):
            return name
        if not re.match(r"(BUF|INV|HB|CKINV)", master):
            sys.exit(f"break_chain: net {net} is driven by {name} ({master})")
        net = pins["A"]
    sys.exit(f"break_chain: no flop behind {net}")


# Walk up the chain from its scan_out port. The flop FROM_END places before
# the port takes its SI from the QN of the flop SKIPPED places further up, so
# the flops between them drop out.
order = [flop_behind(f"scan_out[{chain}]")]
while len(order) <= from_end + skipped + 1:
    order.append(flop_behind(instances[order[-1]][1]["SI"]))
victim = order[from_end]
source = order[from_end + skipped + 1]
old_net = instances[victim][1]["SI"]
new_net = instances[source][1]["QN"]

master, pins, (start, end) = instances[victim]
body = text[start:end]
changed = re.sub(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({new_net})", body)
if changed == body:
    sys.exit(f"break_chain: no SI pin found on {victim}")
with open(out_path, "w") as out:
    out.write(text[:start] + changed + text[end:])
print(f"break_chain: chain {chain}, {victim.strip()} SI moved from {old_net} to {new_net}"
      f" ({source.strip()}), {skipped} flops out of the chain")
