#!/usr/bin/env python3
"""Functional patch of a routed netlist

usage: eco_cones.py LIBERTY_LIST OLD_NETLIST NEW_NETLIST LAYOUT_NETLIST OUT_DIR [--copy-cones]
"""

import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic as nl  # noqa: E402

WIDTH = 4096
SEED = "eco"
PROOF_SECONDS = 900
SCAN_OUTPUTS = [r"scan_out\[\d+\]"]

# Copies of the layout's own gates keep its sizes, threshold voltages and
# structure, which put the late synchronous resets last. A cell from the new
# synthesis comes unsized and in its own structure, where the reset enters
# early: on release 1.1's layout the match_index cones copied whole from it
# lost over 500 ps of setup slack at SS against the cones they replaced. Such
# a cell costs ten copies when the replacement net is chosen.
NEW_CELL_COST = 10


def log(message):
    print(message, flush=True)


def fail(message):
    print(f"eco_cones: FAIL {message}", flush=True)
    sys.exit(1)


def compare(first, second, out_dir, label, exclude=()):
    """Points that differ: by simulation, then ABC's proof of the rest.
    Returns the differing keys, each with how it was decided."""
    keys = sorted(set(first.points) | set(second.points))
    missing = [k for k in keys if k not in first.points or k not in second.points]
    if missing:
        fail(f"{label}: {len(missing)} points in one netlist only, first {missing[:5]}")
    value = nl.random_leaves(WIDTH, SEED)
    first_values = first.simulate(value, WIDTH)
    second_values = second.simulate(value, WIDTH)
    differ = {}
    for key in keys:
        if first_values[first.points[key]] != second_values[second.points[key]]:
            differ[key] = "simulation"
    log(f"{label}: {len(keys)} points, {len(differ)} differ in {WIDTH} random states")

    leaves = sorted(first.leaves_of(list(first.points.values()))
                    | second.leaves_of(list(second.points.values())))
    leaf_index = {key: i for i, key in enumerate(leaves)}
    for round_number in range(1, 21):
        proved = [k for k in keys if k not in differ]
        first_blif = os.path.join(out_dir, f"{label}_first.blif")
        second_blif = os.path.join(out_dir, f"{label}_second.blif")
        nl.write_blif(first_blif, first, leaf_index, proved)
        nl.write_blif(second_blif, second, leaf_index, proved)
        started = time.time()
        equal, output = nl.abc_equivalent(first_blif, second_blif,
                                          os.path.join(out_dir, f"{label}_abc{round_number}.log"),
                                          PROOF_SECONDS)
        log(f"{label}: proof {round_number} of {len(proved)} points, {len(leaves)} leaves: "
            f"{'equal' if equal else 'not equal' if equal is False else 'undecided'} "
            f"in {time.time() - started:.0f} s")
        if equal:
            return differ
        if equal is None or output is None or output >= len(proved):
            fail(f"{label}: the proof did not decide (see {label}_abc{round_number}.log)")
        differ[proved[output]] = "proof"
    fail(f"{label}: more than 20 proof rounds")


def check_polarity(library, cells):
    """Each register cell holds the complement of D at QN with SE at 0,
    as the synthesised DFFHQN does"""
    reference = nl.compile_function("!D", ["D"])
    width = 64
    mask = (1 << width) - 1
    value = nl.random_leaves(width, "polarity")
    for cell in sorted(cells):
        if library.kind(cell) != "seq":
            continue
        state, expression = library.next_state[cell]
        inputs = library.inputs(cell)
        if not {"D"} <= set(inputs) or library.functions[cell].get("QN") != state:
            continue
        values = {p: value(p) for p in inputs}
        values["SE"] = 0
        if nl.compile_function(expression, inputs)(values, mask) != reference(values, mask):
            fail(f"{cell}: QN is not the complement of D with SE at 0")


def main():
    liberty_list, old_path, new_path, layout_path, out_dir = sys.argv[1:6]
    rectifying = "--copy-cones" not in sys.argv[6:]
    os.makedirs(out_dir, exist_ok=True)
    started = time.time()
    library = nl.Library(open(liberty_list).read().split())
    old = nl.Logic(nl.Netlist(old_path), library)
    new = nl.Logic(nl.Netlist(new_path), library)
    layout_netlist = nl.Netlist(layout_path)
    layout = nl.Logic(layout_netlist, library, SCAN_OUTPUTS)
    check_polarity(library, {i.cell for i in layout_netlist.instances.values()})
    log(f"read: {len(old.gates)} old gates, {len(new.gates)} new gates, {len(layout.gates)} layout gates "
        f"in {time.time() - started:.0f} s")

    # Changed points between the two synthesised netlists
    changed = compare(old, new, out_dir, "synthesis")
    with open(os.path.join(out_dir, "changed.tsv"), "w") as handle:
        handle.write("# point\tdecided by\n")
        for key in sorted(changed):
            handle.write(f"{key}\t{changed[key]}\n")
            log(f"changed: {key} ({changed[key]})")
    if not changed:
        fail("no point changed between the two netlists")
    for key in changed:
        if not key.startswith("reg:") or not key.endswith("/D"):
            fail(f"changed point {key} is not a register's D pin")

    # Existing nets that carry a new cone's function. Nets of the clock
    # tree and nets that equal a leaf are never taken, nor nets of little
    # entropy, on which random states say little.
    value = nl.random_leaves(WIDTH, SEED)
    layout_values = layout.simulate(value, WIDTH)
    new_values = new.simulate(value, WIDTH)
    clock_nets = set(layout.cone_order([net for key, net in layout.points.items()
                                        if key.startswith("macro:") and re.search(r"/[rw]?clk$", key)]))
    leaf_values = {}
    for net, source in layout.driver.items():
        if source[0] == "leaf":
            leaf_values[value(source[1])] = 1
    by_value = {}
    floor = WIDTH // 64
    for net, signature in layout_values.items():
        source = layout.driver.get(net)
        if source is None or source[0] != "gate" or net in clock_nets or signature in leaf_values:
            continue
        if not floor <= bin(signature).count("1") <= WIDTH - floor:
            continue
        name = source[1].name
        if name.startswith(("input", "output")):
            continue
        by_value.setdefault(signature, []).append(net)

    # Input ports are taken after their buffers
    port_net = {}
    loads = {}
    for inst in layout_netlist.instances.values():
        for pin, net in inst.pins.items():
            loads.setdefault(net, []).append((inst, pin))

    def leaf_ref(key):
        kind, rest = key.split(":", 1)
        if kind == "reg":
            inst, pin = rest.rsplit("/", 1)
            return ["reg", inst, pin]
        if kind == "macro":
            inst, pin = rest.rsplit("/", 1)
            return ["macro", inst, pin]
        if kind == "port":
            buffers = [i for i, p in loads.get(rest, []) if i.name.startswith("input")]
            if len(buffers) != 1:
                fail(f"port {rest} has {len(buffers)} input buffers")
            port_net[rest] = buffers[0].pins["Y"]
            return ["port", rest, buffers[0].name]
        fail(f"leaf {key} of unknown kind")

    cells = []     # (name, master)
    pins = []      # (instance, pin, reference)
    made = {}      # new netlist net -> reference
    copies = {}    # new netlist instance -> copy name
    reused = []

    def resolve(net):
        if net in made:
            return made[net]
        source = new.driver.get(net)
        if source is None or net in ("1'b0", "1'b1"):
            fail(f"the new cone reads the undriven or constant net {net}")
        if source[0] == "alias":
            made[net] = resolve(source[1])
            return made[net]
        if source[0] == "leaf":
            made[net] = leaf_ref(source[1])
            return made[net]
        signature = new_values[net]
        if signature in by_value:
            candidates = sorted(by_value[signature], key=lambda n: (not n.startswith("_"), n))
            made[net] = ["net", candidates[0]]
            reused.append((net, candidates[0]))
            return made[net]
        inst = source[1]
        if inst.name not in copies:
            copy = f"eco_cell_{len(cells)}"
            copies[inst.name] = copy
            cells.append((copy, inst.cell, "synthesis", inst.name))
            for pin in library.outputs(inst.cell):
                if pin in inst.pins:
                    made[inst.pins[pin]] = ["new", f"eco_net_{len(made)}"]
                    pins.append((copy, pin, made[inst.pins[pin]]))
            for pin in library.inputs(inst.cell):
                if pin not in inst.pins:
                    fail(f"{inst.name} of the new netlist leaves {pin} open")
                pins.append((copy, pin, resolve(inst.pins[pin])))
        return made[net]

    def layout_value(net, values):
        if net in values:
            return values[net]
        if net in layout_values:
            return layout_values[net]
        return layout._value(net, {}, value)

    def forced(order, fanout, point_net, net, level):
        """The point's value with one net held at a level"""
        mask = (1 << WIDTH) - 1
        values = {net: mask if level else 0}
        for name in order:
            if name not in fanout:
                continue
            inst, pin = layout.driver[name][1], layout.driver[name][2]
            inputs = {p: layout_value(inst.pins.get(p), values) for p in library.inputs(inst.cell)}
            values[name] = layout.function(inst.cell, pin)(inputs, mask)
        return values[point_net]

    def new_cells_for(net, seen):
        """Cells that resolve() would add for a net of the new netlist"""
        if net in made or net in seen:
            return 0
        seen.add(net)
        source = new.driver.get(net)
        if source is None or source[0] != "gate" or new_values[net] in by_value:
            return 0
        inst = source[1]
        return 1 + sum(new_cells_for(inst.pins[p], seen) for p in library.inputs(inst.cell) if p in inst.pins)

    def fixable(inst):
        return not inst.name.startswith(("input", "output")) and not inst.name.startswith("clk")

    def rectification(key):
        """The cheapest net of the old cone whose replacement by a net of the
        new cone gives the new function: (cost, net, replacement, fan-out)"""
        point_net = layout.points[key]
        target = new_values[new.points[key]]
        order = layout.cone_order([point_net])
        candidates = list(order)
        for name in order:
            inst = layout.driver[name][1]
            candidates += [inst.pins[p] for p in library.inputs(inst.cell) if p in inst.pins]
        replacements = list(new.cone_order([new.points[key]]))
        for name in list(replacements):
            inst = new.driver[name][1]
            for input_pin in library.inputs(inst.cell):
                input_net = inst.pins.get(input_pin)
                source = new.driver.get(input_net)
                if source is not None and source[0] == "leaf":
                    replacements.append(input_net)
        replacements = list(dict.fromkeys(replacements))
        mask = (1 << WIDTH) - 1
        best = None
        for net in dict.fromkeys(candidates):
            if net in layout_netlist.inputs or net in ("1'b0", "1'b1"):
                continue
            fanout = set()
            for name in order:
                inst = layout.driver[name][1]
                if name == net or any(inst.pins.get(p) == net or inst.pins.get(p) in fanout
                                      for p in library.inputs(inst.cell)):
                    if name != net:
                        fanout.add(name)
            if any(not fixable(layout.driver[name][1]) for name in fanout):
                continue
            if net != point_net and point_net not in fanout:
                continue
            low = forced(order, fanout, point_net, net, 0) if net != point_net else 0
            high = forced(order, fanout, point_net, net, 1) if net != point_net else mask
            care = low ^ high
            if (~care & (low ^ target)) & mask:
                continue
            if bin(care).count("1") < WIDTH // 16:
                continue
            wanted = ~(target ^ high) & mask
            for replacement in replacements:
                signature = new_values.get(replacement)
                if signature is None:
                    source = new.driver.get(replacement)
                    if source is None or source[0] != "leaf":
                        continue
                    signature = value(source[1])
                if (signature ^ wanted) & care:
                    continue
                cost = len(fanout) + NEW_CELL_COST * new_cells_for(replacement, set())
                if best is None or cost < best[0]:
                    best = (cost, net, replacement, fanout, order)
        return best

    copied = {}

    def rectify(key, net, replacement, fanout, order):
        replacement_ref = resolve(replacement)
        outputs = {}
        for name in order:
            if name not in fanout:
                continue
            inst, pin = layout.driver[name][1], layout.driver[name][2]
            signature = (inst.name, net, replacement)
            if signature not in copied:
                copy = f"eco_cell_{len(cells)}"
                copied[signature] = copy
                cells.append((copy, inst.cell, "layout", inst.name))
                for input_pin in library.inputs(inst.cell):
                    input_net = inst.pins.get(input_pin)
                    if input_net is None:
                        continue
                    if input_net == net:
                        reference = replacement_ref
                    elif input_net in fanout:
                        reference = outputs[input_net]
                    else:
                        reference = ["net", input_net]
                    pins.append((copy, input_pin, reference))
            copy = copied[signature]
            outputs[name] = ["new", f"eco_net_{copy}_{pin}"]
            if (copy, pin) not in {(c, p) for c, p, _ in pins}:
                pins.append((copy, pin, outputs[name]))
        return outputs.get(layout.points[key], replacement_ref)

    loads_out = []
    rectified = 0
    for key in sorted(changed):
        inst, pin = key[4:].rsplit("/", 1)
        plan = rectification(key) if rectifying else None
        if plan is None:
            log(f"rectify: {key}: no single net, the new cone is copied")
            loads_out.append((inst, pin, resolve(new.points[key])))
            continue
        cost, net, replacement, fanout, order = plan
        log(f"rectify: {key}: {net} replaced by {replacement} of the new netlist, "
            f"{len(fanout)} gates copied, cost {cost}")
        loads_out.append((inst, pin, rectify(key, net, replacement, fanout, order)))
        rectified += 1
    log(f"patch: {len(cells)} new cells, {len(reused)} existing nets reused, {len(loads_out)} register inputs, "
        f"{rectified} rectified in the old cone")

    # A copied gate whose original nothing else reads is edited where it
    # stands instead, so that it keeps its place and name. Its original
    # function must not be read by another copy either.
    readers = {}
    for inst in layout_netlist.instances.values():
        directions = library.pins.get(inst.cell, {})
        for pin, net in inst.pins.items():
            if directions.get(pin.split("[")[0]) != "output":
                readers.setdefault(net, []).append((inst.name, pin))
    reconnected = {(inst, pin) for inst, pin, _ in loads_out}
    still_read = {reference[1] for _, _, reference in pins + loads_out if reference[0] == "net"}
    origins = [origin for _, _, kind, origin in cells if kind == "layout"]
    dead = set()
    grew = True
    while grew:
        grew = False
        for origin in dict.fromkeys(origins):
            if origin in dead:
                continue
            inst = layout_netlist.instances[origin]
            outputs = [inst.pins[p] for p in library.outputs(inst.cell) if p in inst.pins]
            if any(net in layout_netlist.outputs or net in still_read for net in outputs):
                continue
            if all((reader, pin) in reconnected or reader in dead
                   for net in outputs for reader, pin in readers.get(net, [])):
                dead.add(origin)
                grew = True
    in_place = {}
    for name, _, kind, origin in cells:
        if kind == "layout" and origin in dead and origin not in in_place.values():
            in_place[name] = origin
    renamed = {}
    for copy, origin in in_place.items():
        inst = layout_netlist.instances[origin]
        for pin in library.outputs(inst.cell):
            renamed[f"eco_net_{copy}_{pin}"] = ["net", inst.pins[pin]]

    def mapped(reference):
        return renamed.get(reference[1], reference) if reference[0] == "new" else reference

    rewires = []
    kept_pins = []
    for inst, pin, reference in pins:
        reference = mapped(reference)
        if inst in in_place:
            origin = layout_netlist.instances[in_place[inst]]
            if pin in library.inputs(origin.cell) and reference != ["net", origin.pins.get(pin)]:
                rewires.append((in_place[inst], pin, reference))
            continue
        kept_pins.append((inst, pin, reference))
    pins = kept_pins
    loads_out = [(inst, pin, mapped(reference)) for inst, pin, reference in loads_out]
    cells = [cell for cell in cells if cell[0] not in in_place]
    flops = [name for name, master, _, _ in cells if library.kind(master) != "comb"]
    if flops:
        fail(f"the patch would add registers or clock gates, which join no scan chain: {flops}")
    log(f"patch: {len(in_place)} gates of the old cones edited in place, {len(rewires)} of their pins rewired, "
        f"{len(cells)} new cells")

    # The layout netlist with the patch applied must equal the new netlist
    patched = nl.Netlist.__new__(nl.Netlist)
    patched.__dict__.update(layout_netlist.__dict__)
    patched.instances = dict(layout_netlist.instances)

    def net_of(reference):
        kind = reference[0]
        if kind == "new":
            return reference[1]
        if kind == "net":
            return reference[1]
        if kind == "reg":
            return layout_netlist.instances[reference[1]].pins[reference[2]]
        if kind == "macro":
            return layout_netlist.instances[reference[1]].pins[reference[2]]
        if kind == "port":
            return port_net[reference[1]]
        fail(f"reference {reference}")

    for name, master, _, _ in cells:
        patched.instances[name] = nl.Instance(name, master, {})
    for inst, pin, reference in pins:
        patched.instances[inst].pins[pin] = net_of(reference)
    for inst, pin, reference in rewires + loads_out:
        original = patched.instances.get(inst)
        if original is None:
            fail(f"{inst} is not in the layout")
        copy = nl.Instance(inst, original.cell, dict(original.pins))
        copy.pins[pin] = net_of(reference)
        patched.instances[inst] = copy
    patched_logic = nl.Logic(patched, library, SCAN_OUTPUTS)
    new_cut = nl.Logic(new.netlist, library, SCAN_OUTPUTS)
    left = compare(patched_logic, new_cut, out_dir, "patched")
    if left:
        fail(f"the patched layout netlist differs from the new netlist at {sorted(left)[:5]}")

    with open(os.path.join(out_dir, "patch.tsv"), "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        for name, master, kind, origin in cells:
            handle.write(f"cell\t{name}\t{master}\t{kind}\t{origin}\n")
        for inst, pin, reference in pins:
            handle.write("pin\t" + "\t".join([inst, pin] + reference) + "\n")
        for inst, pin, reference in rewires:
            handle.write("rewire\t" + "\t".join([inst, pin] + reference) + "\n")
        for inst, pin, reference in loads_out:
            handle.write("load\t" + "\t".join([inst, pin] + reference) + "\n")
    with open(os.path.join(out_dir, "reused.tsv"), "w") as handle:
        handle.write("# new netlist net\texisting net\n")
        for net, existing in reused:
            handle.write(f"{net}\t{existing}\n")
    log(f"eco_cones: PASS {len(changed)} changed registers, {len(cells)} new cells, {len(in_place)} gates "
        f"edited in place, {len(reused)} reused nets, in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
