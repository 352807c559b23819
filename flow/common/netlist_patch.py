#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import collections
import gzip
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}
EVIDENCE = 16
TIE_CELLS = {"1'b0": ("TIELOx1_ASAP7_75t_L", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_L", "H")}


def fail(message):
    print(f"netlist_patch: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the cell functions from Liberty
def read_liberty(paths):
    functions = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, directions


def compile_function(text):
    if text.strip() in ("0", "1"):
        level = MASK if text.strip() == "1" else 0
        return (lambda: level), []
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return eval(f"lambda {', '.join(names)}: ({expression}) & MASK", {"MASK": MASK}), names


# Read a flat structural netlist
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",") if item.strip()]
    return [text] if text else []


def read_netlist(path, directions):
    text = open(path).read()
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} holds assign statements, which this script does not follow")
    header_end = text.index(");")
    body = text[header_end + 2:]
    inputs = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        width = match.group(2)
        target = inputs if match.group(1) == "input" else outputs
        for name in match.group(3).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                target.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                target.add(name)
    instances = {}
    pattern = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins_text = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in directions:
            fail(f"{path}: the cell {cell} of {name} is in no Liberty file given")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", pins_text):
            # Bit 0 first
            pins[pin.group(1)] = [net.lstrip("\\").strip() for net in reversed(split_nets(pin.group(2)))]
        outs = {pin for pin in pins if directions[cell].get(pin) == "output"}
        instances[name] = {"cell": cell, "pins": pins, "outputs": outs}
    return instances, inputs, outputs


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, inst in instances.items():
        for pin, nets in inst["pins"].items():
            for bit, net in enumerate(nets):
                if pin in inst["outputs"]:
                    drivers[net] = (name, pin, bit)
                else:
                    loads[net].append((name, pin, bit))
    return drivers, loads


def simulate(instances, drivers, boundary, functions, sequential):
    values = dict(CONSTANTS)
    values.update(boundary)
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                fail(f"the net {current} has no driver and no boundary value")
            name, pin, _ = driver
            inst = instances[name]
            if sequential(inst["cell"]):
                fail(f"the register output {current} has no boundary value")
            key = (inst["cell"], pin)
            if key not in compiled:
                if key not in functions:
                    fail(f"the cell {inst['cell']} has no function for {pin}")
                compiled[key] = compile_function(functions[key])
            function, names = compiled[key]
            missing = [inst["pins"][input_pin][0] for input_pin in names if inst["pins"][input_pin][0] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*[values[inst["pins"][input_pin][0]] for input_pin in names])
            stack.pop()
        return values[net]

    return value, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="cells that stand as blocks: their outputs are free")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Read both netlists
    functions, directions = read_liberty(arguments.liberty)
    print(f"netlist_patch: {len(directions)} cells read from Liberty", flush=True)
    old, old_inputs, old_outputs = read_netlist(arguments.old, directions)
    new, new_inputs, new_outputs = read_netlist(arguments.new, directions)
    print(f"netlist_patch: old {len(old)} instances, new {len(new)} instances", flush=True)
    if (old_inputs, old_outputs) != (new_inputs, new_outputs):
        fail("the ports differ between the netlists")
    old_drivers, old_loads = connectivity(old)
    new_drivers, new_loads = connectivity(new)

    def sequential(cell):
        return cell in arguments.macros or not any((cell, pin) in functions for pin in directions[cell]) \
            or cell.startswith(("DFF", "SDF", "ICG"))

    # Give both designs the same values at ports, registers and blocks
    generator = random.Random(arguments.seed)
    old_boundary = {}
    new_boundary = {}
    for port in sorted(new_inputs):
        old_boundary[port] = new_boundary[port] = generator.getrandbits(WIDTH)
    new_registers = []
    for name in sorted(new):
        inst = new[name]
        if not sequential(inst["cell"]):
            continue
        if name not in old:
            new_registers.append(name)
        for pin in sorted(inst["outputs"]):
            for bit, net in enumerate(inst["pins"][pin]):
                word = generator.getrandbits(WIDTH)
                new_boundary[net] = word
                if name in old:
                    old_net = old[name]["pins"][pin][bit]
                    old_boundary[old_net] = word
    for name in old:
        if sequential(old[name]["cell"]) and name not in new:
            fail(f"the register or block {name} is gone from the new netlist")
    old_value, old_values = simulate(old, old_drivers, old_boundary, functions, sequential)
    new_value, new_values = simulate(new, new_drivers, new_boundary, functions, sequential)

    # Mark the new nets that depend on a new register
    tainted = set()
    for name in new_registers:
        for pin in new[name]["outputs"]:
            tainted.update(new[name]["pins"][pin])
    order = []
    for name, inst in new.items():
        if not sequential(inst["cell"]):
            order.append(name)
    changed = True
    while changed:
        changed = False
        for name in order:
            inst = new[name]
            if any(inst["pins"][pin][0] in tainted for pin in inst["pins"] if pin not in inst["outputs"]):
                for pin in inst["outputs"]:
                    if inst["pins"][pin][0] not in tainted:
                        tainted.add(inst["pins"][pin][0])
                        changed = True

    # Find the endpoints whose function changed
    endpoints = []
    for name, inst in sorted(new.items()):
        if not sequential(inst["cell"]):
            continue
        for pin, nets in sorted(inst["pins"].items()):
            if pin in inst["outputs"]:
                continue
            for bit, net in enumerate(nets):
                if name in new_registers:
                    endpoints.append((name, pin, bit, net))
                    continue
                # A change can hide behind a rare condition that no sample
                # meets, so every endpoint behind a new register counts
                old_net = old[name]["pins"][pin][bit]
                if net in tainted or new_value(net) != old_value(old_net):
                    endpoints.append((name, pin, bit, net))
    for port in sorted(new_outputs):
        if new_value(port) != old_value(port):
            fail(f"the output port {port} computes something else, which this script does not patch")
    print(f"netlist_patch: {len(endpoints)} endpoint pins change, {len(new_registers)} new registers", flush=True)

    # Index the old nets by their values; a value that many nets share is no evidence
    by_value = collections.defaultdict(list)
    for net in list(old_values):
        by_value[old_values[net]].append(net)
    for net in old_drivers:
        old_value(net)
    for net, word in old_values.items():
        if net not in by_value[word]:
            by_value[word].append(net)

    # Walk back from each endpoint, reusing an old net of equal value outside the new logic
    endpoint_pins = {(name, pin, bit) for name, pin, bit, _ in endpoints}

    def reusable(net):
        if net in tainted:
            return None
        word = new_value(net)
        ones = bin(word).count("1")
        if min(ones, WIDTH - ones) < EVIDENCE:
            return None
        for candidate in by_value.get(word, []):
            if candidate in CONSTANTS:
                continue
            if candidate in old_inputs or candidate in old_drivers:
                return candidate
        return None

    reuse = {}
    copied = []
    seen = set()
    stack = [net for _, _, _, net in endpoints]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_boundary and net not in tainted:
            old_net = reusable(net)
            if old_net is None:
                fail(f"the boundary net {net} has no counterpart in the old netlist")
            reuse[net] = old_net
            continue
        if net in CONSTANTS:
            reuse[net] = net
            continue
        old_net = reusable(net)
        if old_net is not None:
            reuse[net] = old_net
            continue
        driver = new_drivers.get(net)
        if driver is None:
            fail(f"the net {net} has no driver in the new netlist")
        name = driver[0]
        if name in new_registers:
            continue
        if name not in copied:
            copied.append(name)
            for pin, nets in new[name]["pins"].items():
                if pin not in new[name]["outputs"]:
                    stack.extend(nets)
    print(f"netlist_patch: {len(copied)} gates to add, {len(reuse)} old nets reused", flush=True)

    # Name each old net by a pin that the patch leaves alone, so that the
    # database's net is found behind any buffer the layout put in between
    def old_reference(net):
        if net in CONSTANTS:
            cell, pin = TIE_CELLS[net]
            return f"[patch_tie {cell} {pin}]"
        if net in old_inputs:
            return f"[patch_port_net {{{net}}}]"
        # The layout may have removed some of these cells, so every such pin
        # is offered, and the database takes the first it still has. The
        # driver comes first, since repair may swap the inputs of a load.
        pins = []
        driver = old_drivers.get(net)
        if driver is not None and len(old[driver[0]]["pins"][driver[1]]) == 1:
            pins.append(f"{{{{{driver[0]}}} {driver[1]}}}")
        for load in old_loads.get(net, []):
            if load not in endpoint_pins and len(old[load[0]]["pins"][load[1]]) == 1:
                pins.append(f"{{{{{load[0]}}} {load[1]}}}")
        if not pins:
            fail(f"the old net {net} has no single-bit pin to find it by")
        return f"[patch_pin_net {{{' '.join(pins)}}}]"

    def new_net_name(net):
        return f"{arguments.prefix}{net.strip('_')}"

    def net_expression(net):
        if net in reuse:
            return old_reference(reuse[net])
        return f"[patch_new_net {{{new_net_name(net)}}}]"

    lines = ["# Generated by flow/common/netlist_patch.py; do not edit", ""]
    lines.append("# Old nets that the patch reads")
    references = sorted({net_expression(net) for net in reuse})
    lines.append(f"# {len(references)} references")
    lines.append("")
    lines.append("# New cells")
    instances = [(name, f"{arguments.prefix}{name.strip('_')}") for name in copied]
    instances += [(name, name) for name in new_registers]
    for name, inst_name in instances:
        lines.append(f"patch_add_instance {{{inst_name}}} {new[name]['cell']}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for name, inst_name in instances:
        inst = new[name]
        for pin, nets in sorted(inst["pins"].items()):
            if len(nets) != 1:
                fail(f"{name}/{pin} is a bus, which this script does not place")
            if pin in inst["outputs"]:
                lines.append(f"patch_connect {{{inst_name}}} {pin} [patch_new_net {{{new_net_name(nets[0])}}}]")
            elif name in new_registers and nets[0] in new_inputs and pin == "CLK":
                lines.append(f"patch_clock {{{inst_name}}} {{{nets[0]}}}")
            else:
                lines.append(f"patch_connect {{{inst_name}}} {pin} {net_expression(nets[0])}")
    lines.append("")
    lines.append("# Old endpoints that take a new net")
    for name, pin, bit, net in endpoints:
        if name in new_registers:
            continue
        if len(new[name]["pins"][pin]) != 1:
            fail(f"{name}/{pin} is a bus pin that changed, which this script does not patch")
        lines.append(f"patch_reconnect {{{name}}} {pin} {net_expression(net)}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"old_instances {len(old)}\nnew_instances {len(new)}\n")
        report.write(f"gates_added {len(copied)}\nregisters_added {len(new_registers)}\n")
        report.write(f"old_nets_reused {len(reuse)}\nendpoint_pins_changed {len(endpoints)}\n")
        for name in new_registers:
            report.write(f"register {name} {new[name]['cell']}\n")
        for name, pin, bit, net in endpoints:
            report.write(f"endpoint {name} {pin} {bit}\n")
        for name in copied:
            report.write(f"gate {name} {new[name]['cell']}\n")
    print(f"netlist_patch: PASS, wrote {arguments.tcl}", flush=True)


if __name__ == "__main__":
    main()
