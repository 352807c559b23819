#!/usr/bin/env python3
# Registers of the clk reset

import json
import sys

design_file, include_file, list_file = sys.argv[1:4]

with open(design_file) as stream:
    top = json.load(stream)["modules"]["dpa_top"]
cells = top["cells"]
ports = top["ports"]
X = None

# Index the drivers of every bit
driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                driver[bit] = name

port_of = {bit: name for name, port in ports.items() for bit in port["bits"]}

# Refuse storage other than plain flops and memories
flops = {name: cell for name, cell in cells.items() if cell["type"] == "$dff"}
memories = sorted({cell["parameters"]["MEMID"].lstrip("\\") for cell in cells.values()
                   if cell["type"] == "$memwr_v2"})
other_kinds = sorted({cell["type"] for cell in cells.values()} & {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
    "$dlatch", "$adlatch", "$sr"})
if other_kinds:
    sys.exit(f"four_state: FAIL, the RTL holds storage that the list does not read ({', '.join(other_kinds)})")


# Trace a clock pin to a port, through clock gate cells
def clock_of(bit):
    for _ in range(8):
        if bit in port_of:
            return port_of[bit]
        if bit not in driver:
            return None
        cell = cells[driver[bit]]
        if cell["type"].startswith("$") or "CLK" not in cell["connections"]:
            return None
        bit = cell["connections"]["CLK"][0]
    return None


# Grow the reset tree from rst_n through synchronizers, inverters and the test mux
# test_mode and scan_en are held low, as the testbench holds them.
fixed = {bit: 0 for name in ("test_mode", "scan_en") for bit in ports[name]["bits"]}
tree = {ports["rst_n"]["bits"][0]: 0}
growing = True
while growing:
    growing = False
    for cell in cells.values():
        kind = cell["type"]
        pins = cell["connections"]
        new = None
        if kind in ("$not", "$logic_not") and len(pins["A"]) == 1 and pins["A"][0] in tree:
            new = (pins["Y"][0], 1 - tree[pins["A"][0]])
        elif kind == "$mux" and len(pins["Y"]) == 1 and pins["S"][0] in fixed:
            chosen = pins["B" if fixed[pins["S"][0]] else "A"][0]
            if chosen in tree:
                new = (pins["Y"][0], tree[chosen])
        elif kind == "$dff" and len(pins["D"]) == 1 and pins["D"][0] in tree:
            new = (pins["Q"][0], tree[pins["D"][0]])
        if new and new[0] not in tree:
            tree[new[0]] = new[1]
            growing = True


# Four-state logic, with None for unknown
def look(values, bit):
    if bit in ("0", "1"):
        return int(bit)
    return values.get(bit, X)


def and3(a, b):
    return 0 if a == 0 or b == 0 else (1 if a == 1 and b == 1 else X)


def or3(a, b):
    return 1 if a == 1 or b == 1 else (0 if a == 0 and b == 0 else X)


def xor3(a, b):
    return X if a is X or b is X else a ^ b


def not3(a):
    return X if a is X else 1 - a


def any3(bits):
    return 1 if 1 in bits else (0 if all(bit == 0 for bit in bits) else X)


def all3(bits):
    return 0 if 0 in bits else (1 if all(bit == 1 for bit in bits) else X)


def equal3(left, right):
    if any(a is not X and b is not X and a != b for a, b in zip(left, right)):
        return 0
    return X if X in left or X in right else 1


# Evaluate one logic cell
# Cells other than the logic and compare cells give unknown.
def evaluate(values, cell):
    kind = cell["type"]
    pins = cell["connections"]
    width = len(pins["Y"])

    def operand(pin, size):
        bits = [look(values, bit) for bit in pins[pin]]
        signed = cell["parameters"].get(pin + "_SIGNED", "0").strip("0") != ""
        return (bits + [bits[-1] if signed and bits else 0] * size)[:size]

    if kind == "$mux":
        select = look(values, pins["S"][0])
        low, high = operand("A", width), operand("B", width)
        if select is X:
            return [a if a == b else X for a, b in zip(low, high)]
        return high if select else low
    if kind == "$pmux":
        selects = [look(values, bit) for bit in pins["S"]]
        arms = [[look(values, bit) for bit in pins["B"][width * index:width * (index + 1)]]
                for index in range(len(selects))]
        if selects.count(1) > 1:
            return [X] * width
        if selects.count(1) == 1 and X not in selects:
            return arms[selects.index(1)]
        choices = [arm for arm, select in zip(arms, selects) if select != 0]
        if 1 not in selects:
            choices.append(operand("A", width))
        return [choices[0][index] if all(choice[index] == choices[0][index] for choice in choices) else X
                for index in range(width)]
    if kind in ("$not", "$pos", "$buf"):
        bits = operand("A", width)
        return [not3(bit) for bit in bits] if kind == "$not" else bits
    if kind in ("$and", "$or", "$xor", "$xnor"):
        rule = {"$and": and3, "$or": or3}.get(kind, xor3)
        result = [rule(a, b) for a, b in zip(operand("A", width), operand("B", width))]
        return [not3(bit) for bit in result] if kind == "$xnor" else result

    a = [look(values, bit) for bit in pins["A"]]
    if kind == "$logic_not":
        bit = not3(any3(a))
    elif kind == "$logic_and":
        bit = and3(any3(a), any3([look(values, b) for b in pins["B"]]))
    elif kind == "$logic_or":
        bit = or3(any3(a), any3([look(values, b) for b in pins["B"]]))
    elif kind == "$reduce_and":
        bit = all3(a)
    elif kind in ("$reduce_or", "$reduce_bool"):
        bit = any3(a)
    elif kind in ("$reduce_xor", "$reduce_xnor"):
        bit = X if X in a else (sum(a) + (kind == "$reduce_xnor")) % 2
    elif kind in ("$eq", "$ne"):
        size = max(len(pins["A"]), len(pins["B"]))
        bit = equal3(operand("A", size), operand("B", size))
        bit = not3(bit) if kind == "$ne" else bit
    else:
        return [X] * width
    return [bit] + [0] * (width - 1)


# Order the logic cells
logic = {name: cell for name, cell in cells.items() if cell["type"].startswith("$")
         and "Y" in cell["connections"] and cell["type"] != "$dff"}
readers = {}
waiting = {}
for name, cell in logic.items():
    sources = {driver[bit] for pin, bits in cell["connections"].items()
               if cell["port_directions"][pin] == "input" for bit in bits
               if bit in driver and driver[bit] in logic}
    waiting[name] = len(sources)
    for source in sources:
        readers.setdefault(source, set()).add(name)
ready = [name for name, count in waiting.items() if count == 0]
order = []
while ready:
    name = ready.pop()
    order.append(name)
    for reader in readers.get(name, ()):
        waiting[reader] -= 1
        if waiting[reader] == 0:
            ready.append(reader)
if len(order) != len(logic):
    sys.exit(f"four_state: FAIL, {len(logic) - len(order)} of {len(logic)} logic cells lie on a loop")


def settle(start):
    values = dict(start)
    for name in order:
        cell = logic[name]
        for bit, result in zip(cell["connections"]["Y"], evaluate(values, cell)):
            if isinstance(bit, int) and bit not in start:
                values[bit] = result
    return values


# Take the flop inputs that the asserted reset fixes and that are free otherwise
# Inputs fixed either way (a tied tile number) are constants, not resets.
free = settle(fixed)
held = settle({**fixed, **tree})

registers = []
counts = {"reset": 0, "constant": 0, "data": 0}
other_clocks = {}
for name, cell in sorted(flops.items()):
    inputs = cell["connections"]["D"]
    clock = clock_of(cell["connections"]["CLK"][0])
    if clock != "clk":
        other_clocks[clock] = other_clocks.get(clock, 0) + len(inputs)
        continue
    known = [index for index, bit in enumerate(inputs)
             if look(held, bit) is not X and look(free, bit) is X]
    constant = sum(1 for bit in inputs if look(free, bit) is not X)
    counts["reset"] += len(known)
    counts["constant"] += constant
    counts["data"] += len(inputs) - len(known) - constant
    if not known:
        continue

    register = name.removeprefix("$driver$")
    net = top["netnames"].get(register)
    if net is None or net["bits"] != cell["connections"]["Q"]:
        sys.exit(f"four_state: FAIL, the flop {name} has no net of its own name")
    if len(known) == len(inputs):
        registers.append((register, len(known)))
        continue

    # Name each run of reset bits by its declared indices
    runs = []
    for index in known:
        if runs and runs[-1][1] == index - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    offset = net.get("offset", 0)
    top_index = offset + len(inputs) - 1
    for first, last in runs:
        if net.get("upto"):
            registers.append((f"{register}[{top_index - last}:{top_index - first}]", last - first + 1))
        else:
            registers.append((f"{register}[{offset + last}:{offset + first}]", last - first + 1))

# Write the list and the testbench's sampling task
with open(list_file, "w") as stream:
    for register, width in registers:
        stream.write(f"{register} {width}\n")

with open(include_file, "w") as stream:
    stream.write(f"localparam int RESET_REGISTERS = {len(registers)};\n\n")
    stream.write("string register_names [RESET_REGISTERS] = '{\n")
    stream.write(",\n".join(f'    "{register}"' for register, _ in registers))
    stream.write("\n};\n\n")
    stream.write("task automatic sample_registers();\n")
    for index, (register, width) in enumerate(registers):
        stream.write(f"    sample_register({index}, {width}, $countbits(dut.{register}, 1'bx, 1'bz));\n")
    stream.write("endtask\n\n")

    # SRAM macros by their enable pins
    macros = sorted(name for name, cell in cells.items()
                    if not cell["type"].startswith("$") and {"ce_in", "we_in"} <= set(cell["connections"]))
    stream.write(f"localparam int MEMORIES = {len(macros)};\n\n")
    stream.write("string memory_names [MEMORIES] = '{\n")
    stream.write(",\n".join(f'    "{name}"' for name in macros))
    stream.write("\n};\n\n")
    stream.write("task automatic preload_memories();\n")
    for name in macros:
        stream.write(f"    `PRELOAD(dut.{name})\n")
    stream.write("endtask\n\n")
    stream.write("task automatic sample_memories();\n")
    for index, name in enumerate(macros):
        stream.write(f"    sample_memory({index}, dut.{name}.ce_in, dut.{name}.we_in);\n")
    stream.write("endtask\n")

instances = {}
for register, _ in registers:
    instance = register.split(".")[0] if "." in register else "top"
    instances[instance] = instances.get(instance, 0) + 1
print(f"four_state: {len(registers)} clk registers with a reset, {counts['reset']} bits, listed from the RTL")
print("four_state: by instance, " + ", ".join(f"{name} {count}" for name, count in sorted(instances.items())))
print(f"four_state: not checked, {counts['data']} clk data register bits without a reset, "
      f"{counts['constant']} bits loaded with constants, "
      f"{sum(other_clocks.values())} bits on {', '.join(sorted(str(clock) for clock in other_clocks)) or 'other clocks'}, "
      f"the memories {', '.join(memories) or 'none'} and the SRAM contents")
print(f"four_state: {len(macros)} SRAM macros, their ce_in and we_in checked")
if not registers or not macros:
    sys.exit("four_state: FAIL, no clk register with a reset or no SRAM macro was found")
