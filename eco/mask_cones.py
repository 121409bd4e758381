# ============================================================================
# mask_cones.py : cones of new and changed registers
# ============================================================================

import argparse
import hashlib
import random
import re
import sys

FIRST_WIDTH = 4096
SECOND_WIDTH = 16384
WIDTH = FIRST_WIDTH
ALL = (1 << WIDTH) - 1

# Pins that only scan uses, left out of the comparison
SCAN_PINS = {"SCD", "SCE"}


def fail(text):
    print(f"mask_cones: error: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = {"name": match.group(1), "pins": {}, "functions": {}, "sequential": False}
                    cells[cell["name"]] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(2)
                    cell["pins"].setdefault(pin, "input")
                if cell is not None:
                    if re.match(r'(ff|latch|statetable)\s*\(', text) or "clock_gating_integrated_cell" in text:
                        cell["sequential"] = True
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin is not None:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin is not None:
                        cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        return lambda values: ALL
    if expression.strip() == "0":
        return lambda values: 0
    names = sorted(inputs, key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    code = compile(f"({expression}) & ALL", "<function>", "eval")
    return lambda v: eval(code, {"ALL": ALL, "v": v})


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")


def bits_of(tokens, position, vectors):
    """An expression at tokens[position]: a list of canonical nets, MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(tokens, position, vectors)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    vectors = {}
    ports = {"input": [], "output": []}
    instances = {}
    position = 0
    statement_start = True
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            kind = token
            position += 1
            high = low = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position][1:] if tokens[position].startswith("\\") else tokens[position]
                    if high is not None:
                        vectors[name] = (high, low)
                    if kind in ports:
                        if high is None:
                            ports[kind].append(name)
                        else:
                            step = -1 if high >= low else 1
                            ports[kind].extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 1
            position += 1
            continue
        if token in cells and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits, position = bits_of(tokens, position, vectors)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                else:
                    position += 1
            instances[name] = (master, pins)
            position += 1
            continue
        position += 1
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{path}: no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], cell["pins"].get(pin, "input"))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not cell["functions"] and any(
            direction == "output" for direction in cell["pins"].values())


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

# Each part of the patterns draws its ones with another density, and the
# last gives every bus a small number, so that a decode of one wide value
# (an address, say) is met as well
DENSITIES = (0.5, 0.08, 0.92, 0.25)
PART = WIDTH // (len(DENSITIES) + 1)
SALT = ""
small_numbers = {}


def set_patterns(width, salt):
    """Pattern count and seed of the next simulation."""
    global WIDTH, ALL, PART, SALT
    WIDTH = width
    ALL = (1 << width) - 1
    PART = width // (len(DENSITIES) + 1)
    SALT = salt
    small_numbers.clear()


def leaf_value(key):
    key = SALT + key
    digest = hashlib.sha256(key.encode()).digest()
    source = random.Random(digest)
    value = 0
    for index, density in enumerate(DENSITIES):
        bits = 0
        for bit in range(PART):
            if source.random() < density:
                bits |= 1 << bit
        value |= bits << (index * PART)
    match = re.match(r"(.*)\[(\d+)\](.*)$", key)
    bus, bit = (match.group(1) + match.group(3), int(match.group(2))) if match else (key, 0)
    if bus not in small_numbers:
        bus_source = random.Random(hashlib.sha256(bus.encode()).digest())
        small_numbers[bus] = [bus_source.randrange(16) for _ in range(WIDTH - len(DENSITIES) * PART)]
    bits = 0
    for index, number in enumerate(small_numbers[bus]):
        if (number >> bit) & 1:
            bits |= 1 << index
    return value | (bits << (len(DENSITIES) * PART))


def simulate(design, functions):
    values = {"1'b0": 0, "1'b1": ALL}
    for port in design.ports["input"]:
        values[port] = leaf_value(f"port {port}")
    for name, (master, pins) in design.instances.items():
        if design.sequential(name):
            for pin, net in pins.items():
                if design.cells[master]["pins"].get(pin.split("[")[0], "input") == "output" or \
                        design.cells[master]["pins"].get(pin) == "output":
                    values[net] = leaf_value(f"leaf {register_key(name)} {pin}")

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = source
            master, pins = design.instances[name]
            missing = [pins[input_pin] for input_pin in functions[master][pin][1]
                       if pins.get(input_pin) is not None and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: values.get(pins.get(input_pin), 0) for input_pin in functions[master][pin][1]}
            values[current] = functions[master][pin][0](inputs)
            stack.pop()
        return values[net]

    return value


def cell_functions(cells):
    functions = {}
    for master, cell in cells.items():
        functions[master] = {}
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        for pin, text in cell["functions"].items():
            used = [name for name in inputs if re.search(rf"\b{name}\b", text)]
            functions[master][pin] = (compile_function(text, used), used)
    return functions


# ----------------------------------------------------------------------------
# Proof of equal nets
# ----------------------------------------------------------------------------

# Equal values on the random patterns are only a hint. A net of the base
# stands in for a net of the copy only when both depend on the same few
# registers and ports and agree on every combination of them.
PROOF_LEAVES = 16


def leaf_key(design, net):
    if net in ("1'b0", "1'b1"):
        return None
    source = design.driver.get(net)
    if source is None:
        return f"port {net}"
    name, pin = source
    if design.sequential(name):
        return f"leaf {register_key(name)} {pin}"
    return None


def support(design, net, limit):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(design, current)
        if key is not None:
            leaves.add(key)
            if len(leaves) > limit:
                return None
            continue
        source = design.driver.get(current)
        if source is None:
            continue
        master, pins = design.instances[source[0]]
        for pin, input_net in pins.items():
            if design.cells[master]["pins"].get(pin) == "input":
                stack.append(input_net)
    return leaves


def evaluate(design, functions, net, values):
    known = {"1'b0": 0, "1'b1": ALL_ONES[0]}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in known:
            stack.pop()
            continue
        key = leaf_key(design, current)
        if key is not None:
            known[current] = values[key]
            stack.pop()
            continue
        source = design.driver.get(current)
        if source is None:
            known[current] = 0
            stack.pop()
            continue
        name, pin = source
        master, pins = design.instances[name]
        used = functions[master][pin][1]
        missing = [pins[item] for item in used if pins.get(item) is not None and pins[item] not in known]
        if missing:
            stack.extend(missing)
            continue
        inputs = {item: known.get(pins.get(item), 0) for item in used}
        known[current] = functions[master][pin][0](inputs) & ALL_ONES[0]
        stack.pop()
    return known[net]


ALL_ONES = [0]


def proved_equal(new, base, functions, new_net, base_net):
    leaves = support(new, new_net, PROOF_LEAVES)
    if leaves is None or support(base, base_net, PROOF_LEAVES) != leaves:
        return False
    order = sorted(leaves)
    count = 1 << len(order)
    ALL_ONES[0] = (1 << count) - 1
    values = {}
    for index, key in enumerate(order):
        pattern = 0
        for row in range(count):
            if (row >> index) & 1:
                pattern |= 1 << row
        values[key] = pattern
    return evaluate(new, functions, new_net, values) == evaluate(base, functions, base_net, values)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--base", required=True, help="netlist of the finished base layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--edits", required=True, help="Tcl data for the stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    functions = cell_functions(cells)
    new = Design(arguments.new, cells)
    base = Design(arguments.base, cells)

    # A second, longer simulation on other patterns finds registers whose
    # change needs a rarer combination of inputs; the first alone serves
    # the reuse of base nets below
    set_patterns(SECOND_WIDTH, "second ")
    new_second = simulate(new, functions)
    base_second = simulate(base, functions)
    set_patterns(FIRST_WIDTH, "")
    new_value = simulate(new, functions)
    base_value = simulate(base, functions)

    base_by_key = {}
    for name in base.instances:
        if base.sequential(name):
            base_by_key.setdefault(register_key(name), name)

    # Registers, gates and macros of the patched design, new or changed
    added = []
    changed = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.sequential(name):
            continue
        key = register_key(name)
        base_name = base_by_key.get(key)
        if base_name is None:
            added.append(name)
            continue
        base_pins = base.instances[base_name][1]
        differing = []
        for pin, net in pins.items():
            cell_pin = pin.split("[")[0]
            direction = cells[master]["pins"].get(cell_pin, cells[master]["pins"].get(pin, "input"))
            if direction != "input" or pin in SCAN_PINS or "CLK" in pin:
                continue
            if pin not in base_pins:
                fail(f"{base_name} has no pin {pin}")
            if new_value(net) != base_value(base_pins[pin]):
                differing.append(pin)
            else:
                set_patterns(SECOND_WIDTH, "second ")
                if new_second(net) != base_second(base_pins[pin]):
                    differing.append(pin)
                set_patterns(FIRST_WIDTH, "")
        if differing:
            changed.append((name, base_name, differing))

    # Outputs whose value changes cannot be patched by cones of registers
    for port in new.ports["output"]:
        if port.startswith("scan_out"):
            continue
        if port in base.driver or port in new.driver:
            if new_value(port) != base_value(port):
                fail(f"output {port} changes outside the registers")

    # Nets of the base by their values. A net of a cone whose values a base
    # net already carries is taken from there and not copied, as long as its
    # values are far from constant; the equivalence checks judge the result.
    def informative(value):
        ones = bin(value).count("1")
        return 64 <= ones <= WIDTH - 64

    base_nets = {}
    for net, (driver_name, _) in base.driver.items():
        if driver_name.startswith("spare_"):
            continue
        value = base_value(net)
        if informative(value):
            base_nets.setdefault(value, []).append(net)

    # Fan-in cones in the patched netlist, from each pin to copy back to the
    # registers, ports and constants
    reused = {}
    unproved = set()
    constants = {}
    targets = [(name, None) for name in added] + [(name, pins) for name, _, pins in changed]
    cone = {}
    leaves = set()
    for name, pins in targets:
        master, connections = new.instances[name]
        for pin, net in connections.items():
            cell_pin = pin.split("[")[0]
            direction = cells[master]["pins"].get(cell_pin, cells[master]["pins"].get(pin, "input"))
            if direction != "input" or (pins is not None and pin not in pins):
                continue
            if pin in SCAN_PINS:
                continue
            stack = [net]
            while stack:
                current = stack.pop()
                source = new.driver.get(current)
                if source is not None and not new.sequential(source[0]) and current != net:
                    value = new_value(current)
                    if value in base_nets:
                        proved = [item for item in base_nets[value][:64]
                                  if proved_equal(new, base, functions, current, item)]
                        if not proved:
                            unproved.add(current)
                        else:
                            reused[current] = proved
                            leaves.add(current)
                            continue
                if source is None:
                    leaves.add(current)
                    continue
                driver_name, driver_pin = source
                if new.sequential(driver_name):
                    leaves.add(current)
                    continue
                constant = cells[new.instances[driver_name][0]]["functions"].get(driver_pin)
                if constant in ("0", "1"):
                    constants[current] = f"1'b{constant}"
                    leaves.add(current)
                    continue
                if driver_name in cone:
                    continue
                cone[driver_name] = True
                driver_master, driver_pins = new.instances[driver_name]
                for input_pin, input_net in driver_pins.items():
                    if cells[driver_master]["pins"].get(input_pin) == "input":
                        stack.append(input_net)

    # Leaves in the base: a register's output by its name, a port, or a
    # constant; the new registers' outputs are made by the stage
    added_set = set(added)
    leaf_map = {}
    for net in sorted(leaves):
        if net in ("1'b0", "1'b1"):
            leaf_map[net] = net
            continue
        if net in constants:
            leaf_map[net] = constants[net]
            continue
        if net in reused:
            leaf_map[net] = "reuse " + " ".join(reused[net][:64])
            continue
        source = new.driver.get(net)
        if source is None:
            if net not in new.ports["input"]:
                fail(f"leaf net {net} has no driver and is no input")
            leaf_map[net] = f"port {net}"
            continue
        name, pin = source
        if name in added_set:
            leaf_map[net] = f"new {name} {pin}"
            continue
        base_name = base_by_key.get(register_key(name))
        if base_name is None:
            fail(f"leaf register {name} is not in the base")
        base_net = base.instances[base_name][1].get(pin)
        if base_net is None:
            fail(f"leaf {base_name}/{pin} is open in the base")
        if new_value(net) != base_value(base_net):
            fail(f"leaf {name}/{pin} differs from the base")
        copies = [item for item in base_nets.get(base_value(base_net), [])[:64]
                  if item != base_net and proved_equal(new, base, functions, net, item)]
        leaf_map[net] = "base " + " ".join([base_net] + copies)

    # ------------------------------------------------------------------------
    # Tcl data for the stage
    # ------------------------------------------------------------------------

    def tcl(text):
        return "{" + text + "}"

    with open(arguments.edits, "w") as out:
        out.write("# Generated by eco/mask_cones.py from the patched synthesis and the base netlist\n")
        out.write("set mask_added {\n")
        for name in added:
            master, pins = new.instances[name]
            pin_list = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set mask_changed {\n")
        for name, base_name, pins in changed:
            connections = new.instances[name][1]
            pin_list = " ".join(f"{tcl(pin)} {tcl(connections[pin])}" for pin in pins)
            out.write(f"    {{{tcl(base_name)} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set mask_cone {\n")
        for name in sorted(cone):
            master, pins = new.instances[name]
            pin_list = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set mask_leaves {\n")
        for net, where in sorted(leaf_map.items()):
            out.write(f"    {tcl(net)} {tcl(where)}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"new netlist   {arguments.new}: {len(new.instances)} instances\n")
        out.write(f"base netlist  {arguments.base}: {len(base.instances)} instances\n")
        out.write(f"added         {len(added)} registers, gates and macros\n")
        out.write(f"changed       {len(changed)} registers\n")
        out.write(f"cone          {len(cone)} cells to copy\n")
        out.write(f"leaves        {len(leaf_map)} nets, {len(reused)} of them reused from the base\n")
        out.write(f"not reused    {len(unproved)} nets whose equal values on the patterns were not proved\n\n")
        for name in added:
            out.write(f"added    {name} {new.instances[name][0]}\n")
        for name, base_name, pins in changed:
            out.write(f"changed  {base_name} {' '.join(pins)}\n")
    print(f"mask_cones: {len(added)} added, {len(changed)} changed, {len(cone)} cone cells, "
          f"{len(leaf_map)} leaves ({len(reused)} reused, {len(unproved)} equal on the patterns but not proved)")


if __name__ == "__main__":
    main()
