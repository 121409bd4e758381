#!/usr/bin/env python3
# ============================================================================
# power_table.py : power by unit from the sign-off's instance report
# ============================================================================
"""Power of each unit and cell kind, from the sign-off's power/instances.tsv
joined to the final netlist.

    power_table.py --instances DIR/power/instances.tsv --netlist FINAL.v
                   --liberty TYPICAL.lib [--prefix u_rxbf.] [--run NAME]
                   [--csv OUT.csv] [--rst OUT.rst]

Flops, clock gates, clock buffers and macros are found from the netlist and
the Liberty. Clock buffers are those that the clock ports reach through
buffers, inverters and gates; a buffer is ahead of the gates or behind one.
A cell without a unit in its name (logic, repair buffers) takes the unit of
the named cells on its output net, or failing that of its inputs, repeated
until nothing changes.
"""

import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("lanes",              r"g_lane\[\d+\]\."),
    ("windows",            r"g_cluster\[\d+\]\.g_window\[\d+\]\."),
    ("capture",            r"g_cluster\[\d+\]\.u_capture\."),
    ("delay generator",    r"u_tables\.u_delay_gen\."),
    ("apodization",        r"u_tables\.u_apod\."),
    ("table memories",     r"u_tables\.u_(apod|profile)_sram\."),
    ("table ports",        r"u_tables\."),
    ("input register",     r"u_input\."),
    ("reduction switch",   r"u_reduce\."),
    ("line sequencer",     r"u_line_seq\."),
    ("ring crossing",      r"u_ring\.u_cdc\."),
    ("ring node",          r"u_ring\.u_node\."),
    ("registers",          r"u_ring\.u_regs\."),
    ("ring",               r"u_ring\."),
    ("resets",             r"u_(core|ring)_(reset|sync_reset|srst)"),
    ("spare cells",        r"spare_"),
]

IGNORED = re.compile(r"^(FILLER|ANTENNA|TAP|sg13g2_fill|sg13g2_decap)")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(path):
    """Pin directions of each cell."""
    directions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    if not directions:
        fail(f"no cell read from {path}")
    return directions


def read_netlist(path):
    """Instances with their master and pin-to-net map."""
    text = open(path).read()
    body = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def unit_of(name, prefix):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--csv")
    parser.add_argument("--rst", help="the same table as a reStructuredText simple table")
    args = parser.parse_args()

    directions = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    power = {}
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                fail(f"unreadable line in {args.instances}: {row}")
    if not power:
        fail(f"no instance in {args.instances}")

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell_pins = directions.get(master)
        for pin, net in pins.items():
            direction = cell_pins.get(pin) if cell_pins else None
            if direction == "output":
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def is_flop(master):
        pins = directions.get(master, {})
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins

    def is_gate(master):
        return "GCLK" in directions.get(master, {})

    def is_buffer(master):
        return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master) is not None

    # Clock network from the clock ports
    clock_buffers = {}
    gated_flops = {}
    free_flops = set()
    gates = {}
    macro_clocks = set()
    queue = collections.deque()
    for port in ("clk", "ring_clk"):
        if port not in loads:
            fail(f"clock port {port} drives nothing in {args.netlist}")
        queue.append((port, None))
    seen = set()
    while queue:
        net, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if is_gate(master) and pin == "CLK":
                gates[name] = gate
                queue.append((pins["GCLK"], name))
            elif is_buffer(master) and pin == "A":
                clock_buffers[name] = gate
                output = pins.get("X", pins.get("Y"))
                if output:
                    queue.append((output, gate))
            elif is_flop(master) and pin == "CLK":
                if gate:
                    gated_flops[name] = gate
                else:
                    free_flops.add(name)
            elif master.startswith("RM_IHPSG13"):
                macro_clocks.add(name)

    # Units of named cells, then of the rest by their neighbours
    units = {}
    for name in instances:
        unit = unit_of(name, args.prefix)
        if unit:
            units[name] = unit
    for name, gate in gates.items():
        units.setdefault(name, unit_of(name, args.prefix) or "clock tree")

    # A clock buffer behind a gate belongs to its gate's unit; one ahead of
    # the gates to the unit of every sink below it, else to the shared trunk
    def sinks_below(buffer):
        found = set()
        stack = [buffer]
        while stack:
            current = stack.pop()
            master, pins = instances[current]
            output = pins.get("X", pins.get("Y", pins.get("GCLK")))
            for name, pin in loads.get(output, []):
                if name in clock_buffers or name in gates:
                    stack.append(name)
                elif name in units:
                    found.add(units[name])
        return found

    for name, gate in clock_buffers.items():
        if gate:
            units[name] = units.get(gate, "clock tree")
        else:
            below = sinks_below(name)
            units[name] = below.pop() if len(below) == 1 else "clock trunk"

    pending = [name for name in instances if name not in units and not IGNORED.match(name)]
    for _ in range(50):
        changed = False
        for name in pending:
            if name in units:
                continue
            master, pins = instances[name]
            votes = collections.Counter()
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "output":
                    for load, _pin in loads.get(net, []):
                        if load in units:
                            votes[units[load]] += 1
            if not votes:
                for pin, net in pins.items():
                    if directions.get(master, {}).get(pin) != "output" and net in drivers:
                        driver = drivers[net]
                        if driver in units:
                            votes[units[driver]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    # Table
    columns = ["flops", "gated flops", "flop mW", "gates", "gate mW", "clock ahead mW", "clock behind mW",
               "SRAM mW", "logic mW", "rebuffer mW", "hold buffer mW", "total mW"]
    table = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    for name, (master, pins) in instances.items():
        if IGNORED.match(name) or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name not in power:
            missing += 1
            continue
        watts = power[name]
        unit = units.get(name, "unassigned")
        row = table[unit]
        if master.startswith("RM_IHPSG13"):
            row["SRAM mW"] += watts
        elif is_gate(master):
            row["gates"] += 1
            row["gate mW"] += watts
        elif is_flop(master):
            row["flops"] += 1
            row["flop mW"] += watts
            if name in gated_flops:
                row["gated flops"] += 1
        elif name in clock_buffers:
            row["clock behind mW" if clock_buffers[name] else "clock ahead mW"] += watts
        elif name.startswith("rebuffer"):
            row["rebuffer mW"] += watts
        elif name.startswith("hold"):
            row["hold buffer mW"] += watts
        else:
            row["logic mW"] += watts
        row["total mW"] += watts
    if missing:
        fail(f"{missing} netlist instances have no line in {args.instances}")

    extra = set(power) - set(instances)
    extra = {name for name in extra if not IGNORED.match(name)}
    if extra:
        fail(f"{len(extra)} instances of {args.instances} are not in {args.netlist}, such as {sorted(extra)[0]}")

    order = [unit for unit, _ in UNITS] + ["clock tree", "clock trunk", "unassigned"]
    rows = [unit for unit in order if unit in table] + sorted(set(table) - set(order))
    totals = collections.Counter()
    for unit in rows:
        totals.update(table[unit])

    width = max(len(unit) for unit in rows + ["total"])
    title = f"Power by unit{' of ' + args.run if args.run else ''}"
    print(title)
    header = f"{'unit':<{width}} " + " ".join(f"{column:>15}" for column in columns)
    print(header)
    for unit in rows + ["total"]:
        row = totals if unit == "total" else table[unit]
        cells = []
        for column in columns:
            value = row[column]
            cells.append(f"{value:>15.2f}" if column.endswith("mW") else f"{int(value):>15d}")
        print(f"{unit:<{width}} " + " ".join(cells))
    flops = totals["flops"]
    free = flops - totals["gated flops"]
    print(f"flops clocked in every cycle: {int(free)} of {int(flops)} ({100.0 * free / flops:.1f} %)")
    print(f"clock gates: {len(gates)}, clock buffers: {len(clock_buffers)} "
          f"({sum(1 for gate in clock_buffers.values() if gate)} behind a gate)")

    if args.rst:
        heads = ["Unit", "Flops", "Gated", "Flops mW", "Gates mW", "Ahead mW", "Behind mW", "SRAM mW",
                 "Logic mW", "Rebuf mW", "Hold mW", "Total mW"]
        keys = [column for column in columns if column != "gates"]
        lines = []
        for unit in rows + ["total"]:
            row = totals if unit == "total" else table[unit]
            lines.append([unit] + [f"{row[key]:.2f}" if key.endswith("mW") else f"{int(row[key]):,}"
                                   for key in keys])
        widths = [max(len(heads[index]), *(len(line[index]) for line in lines)) for index in range(len(heads))]
        rule = "  ".join("=" * width for width in widths)

        def join(cells):
            return "  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                             for index, cell in enumerate(cells))

        with open(args.rst, "w") as handle:
            handle.write("\n".join([rule, join(heads), rule] + [join(line) for line in lines] + [rule]) + "\n")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit"] + columns)
            for unit in rows + ["total"]:
                row = totals if unit == "total" else table[unit]
                writer.writerow([unit] + [f"{row[column]:.3f}" if column.endswith("mW") else int(row[column])
                                          for column in columns])


if __name__ == "__main__":
    main()
