#!/usr/bin/env python3
"""Power breakdown of a signed-off level"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
SEQUENTIAL_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC|ICG)")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO_CELL = re.compile(r"^(fakeram|tce_tile)")


def plain(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    """Instances as (cell, {pin: net}), keyed by name"""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()})
    return instances


def read_activity(path):
    rates = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            rates[match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")] = float(match.group(2))
    return rates


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return power


def register_group(name):
    """Register name without its bit index and the synthesis suffix"""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="a sign-off output folder with layout/, activity/ and power/")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bus", action="append", default=[],
                        help="register-name pattern of the through-bus registers")
    parser.add_argument("--bus-port", action="append", default=[],
                        help="port-name pattern of the through-buses' pins")
    parser.add_argument("--compare-activity",
                        help="activity file of another workload, for the bus pins' share of toggling")
    parser.add_argument("--compare-prefix", default="",
                        help="prefix of the bus pins' nets in the compared activity file")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    base = args.signoff_dir.rstrip("/")
    print(f"reading {base}", flush=True)
    instances = read_netlist(f"{base}/layout/final.v")
    power = read_power(f"{base}/power/instances.tsv")
    rates = read_activity(f"{base}/activity/activity.tcl")
    total = sum(entry[4] for entry in power.values())
    missing = [name for name in instances if name not in power]
    if missing:
        sys.exit(f"FAIL {len(missing)} netlist instances have no power row, such as {missing[0]}")
    clock_rate = rates.get(args.clock)
    if not clock_rate:
        sys.exit(f"FAIL no activity for the clock {args.clock}")
    print(f"{len(instances)} instances, {total * 1e3:.3f} mW", flush=True)

    # Map each net to its driver
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    # Trace each clock pin up to its gate or the clock port
    def clock_root(net):
        seen = 0
        while net in driver and seen < 64:
            cell, pins = instances[driver[net]]
            if cell.startswith("ICG"):
                return driver[net]
            if not PASS_CELL.match(cell):
                return "(other:" + cell + ")"
            net = pins.get("A", "")
            seen += 1
        return net or "(none)"

    clock_nets = set()
    tree_cells = set()
    registers = {}
    gates = {}
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.match(cell) and "CLK" in pins:
            registers[name] = clock_root(pins["CLK"])
        if cell.startswith("ICG"):
            gates[name] = pins.get("GCLK", "")

    # Cells of the clock tree: buffers and inverters on the way to a clock pin
    for name, (cell, pins) in instances.items():
        if (REGISTER_CELL.match(cell) or cell.startswith("ICG")) and "CLK" in pins:
            net = pins["CLK"]
            while net in driver and net not in clock_nets:
                clock_nets.add(net)
                source = driver[net]
                source_cell, source_pins = instances[source]
                if not PASS_CELL.match(source_cell):
                    break
                tree_cells.add(source)
                net = source_pins.get("A", "")

    # Give each logic cell to the nearest register that it feeds
    owner = {}
    frontier = collections.deque()
    for name in registers:
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            frontier.append((net, register_group(name)))
    while frontier:
        net, group = frontier.popleft()
        source = driver.get(net)
        if source is None or source in owner or source in registers or source in tree_cells:
            continue
        cell, pins = instances[source]
        if SEQUENTIAL_CELL.match(cell):
            continue
        owner[source] = group
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                frontier.append((input_net, group))

    # Sum by class
    bus_patterns = [re.compile(pattern) for pattern in args.bus]
    classes = collections.Counter()
    units = collections.Counter()
    groups = collections.Counter()
    group_counts = collections.Counter()
    by_gate = collections.Counter()
    gate_counts = collections.Counter()
    for name, (cell, internal, switching, leakage, watts) in power.items():
        if PHYSICAL_CELL.match(cell):
            classes["fill, taps and decap"] += watts
            continue
        if MACRO_CELL.match(cell):
            classes[f"macros ({cell}, from Liberty)"] += watts
            units[f"macros ({cell}, from Liberty)"] += watts
            continue
        if name in tree_cells or cell.startswith("ICG"):
            classes["clock tree and gates"] += watts
            units["clock tree and gates"] += watts
            continue
        if name in registers:
            group = register_group(name)
            is_bus = any(pattern.search(name) for pattern in bus_patterns)
            classes["through-bus registers" if is_bus else "registers"] += watts
            by_gate[registers[name]] += watts
            gate_counts[registers[name]] += 1
        elif name in owner:
            group = owner[name]
            is_bus = any(pattern.search(group) for pattern in bus_patterns)
            classes["through-bus logic" if is_bus else "logic"] += watts
        else:
            group = "(ports and unreached)"
            classes["logic to ports"] += watts
        groups[group] += watts
        group_counts[group] += 1
        units[unit_of(group)] += watts

    def table(title, counter, counts=None, limit=None):
        print(f"\n{title}")
        rows = counter.most_common(limit)
        for key, watts in rows:
            extra = f"{counts[key]:7d}" if counts is not None else ""
            print(f"  {key:60s} {watts * 1e3:8.3f} mW {100 * watts / total:5.1f}%{extra}")

    table("by class", classes)
    table("by unit (logic cells go to the register they feed)", units)
    table("by register group, with cell count", groups, group_counts, args.groups)

    print("\nregisters by clock gate: power, registers, fraction of cycles open")
    for root, watts in by_gate.most_common():
        if root in gates:
            # The activity names a kept module's cells with dots where the netlist has slashes
            toggles = rates.get(f"{root}.GCLK", rates.get(f"{root.replace('/', '.')}.GCLK", rates.get(gates[root])))
            if toggles is None:
                sys.exit(f"FAIL no activity for the output of {root}")
            state = f"{toggles / clock_rate:6.3f}"
        else:
            state = "  free"
        print(f"  {root:60s} {watts * 1e3:8.3f} mW {gate_counts[root]:6d} {state}")

    # Bus pins' toggling in this workload and in another
    if args.bus_port:
        port_patterns = [re.compile(pattern) for pattern in args.bus_port]
        here = [rate for net, rate in rates.items() if any(p.fullmatch(net) for p in port_patterns)]
        print(f"\nbus pins: {len(here)} nets, {sum(here) / max(len(here), 1) / clock_rate * 2:.3f} toggles a cycle each")
        if args.compare_activity:
            other = read_activity(args.compare_activity)
            prefix = args.compare_prefix
            there = [rate for net, rate in other.items()
                     if net.startswith(prefix) and any(p.fullmatch(net[len(prefix):]) for p in port_patterns)]
            if not there:
                sys.exit(f"FAIL no bus pin nets with prefix {prefix} in {args.compare_activity}")
            print(f"compared: {len(there)} nets, {sum(there) / len(there) / other.get(args.clock, clock_rate) * 2:.3f} "
                  f"toggles a cycle each")


if __name__ == "__main__":
    main()
