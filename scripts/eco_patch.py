#!/usr/bin/env python3
"""Functional patch of one module between two synthesized netlists.

Compares the module in the netlist that the routed layout was built from with
the same module in the netlist of the changed RTL, and writes the edits that
bring the layout to the new logic as a Tcl file of lists for the layout's ECO
stage. Registers are matched by name. A net of the new module whose logic cone
has the same structure as a net of the old one reuses that net; every other
cone is copied as new cells.
"""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CLOCK_PINS = {"CLK"}


def read_module(path, module):
    """Return ports, cells and the module's name line from a synthesized netlist."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"eco patch: no module {module} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco patch: {module} in {path} has assign statements, which this patch does not follow")

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for cell_type, name, connections in pattern.findall(body):
        if cell_type in ("input", "output", "wire", "module"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net == "" or "'" in net or "{" in net:
                sys.exit(f"eco patch: {name} pin {pin} has connection '{net}', which this patch does not follow")
            pins[pin] = net
        cells[name] = (cell_type, pins)
    return ports, cells


def function_of(cell_type):
    """Cell function without drive strength and threshold flavour (AO32x1_ASAP7_75t_R is AO32)."""
    match = re.match(r"^(.*?)(x\d+|xp\d+)(_ASAP7.*)?$", cell_type)
    return match.group(1) if match else cell_type


def register_name(name):
    """Register of the RTL, without the suffix that names its mapped flop kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(cell_type):
    return function_of(cell_type).startswith(("DFF", "SDF"))


def instance_nets(path, parent, module, instance, ports):
    """Net of the parent module on each port bit of the instance."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(parent) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"eco patch: no module {parent} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    match = re.search(r"^\s*" + re.escape(module) + r"\s+" + re.escape(instance) + r"\s*\((.*?)\);", body, re.M | re.S)
    if not match:
        sys.exit(f"eco patch: no instance {instance} of {module} in {parent}")
    nets = {}
    for port, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(1)):
        value = value.strip()
        parts = [v.strip() for v in value[1:-1].split(",")] if value.startswith("{") else [value]
        bits = sorted([int(b[len(port) + 1:-1]) for b in ports if b.startswith(port + "[")], reverse=True)
        if not bits:
            bits = [None]
        if len(bits) != len(parts):
            sys.exit(f"eco patch: port {port} of {instance} has {len(parts)} nets for {len(bits)} bits")
        for bit, net in zip(bits, parts):
            nets[port if bit is None else f"{port}[{bit}]"] = net.lstrip("\\")
    return nets


class Netlist:
    def __init__(self, path, module):
        self.ports, self.cells = read_module(path, module)
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        sys.exit(f"eco patch: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("PORT", port)
        self.registers = {register_name(n): n for n, (t, _) in self.cells.items() if is_register(t)}
        self.keys = {}

    def key(self, net):
        """Structure of a net's cone down to registers and inputs, as a hashable key."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top not in self.drivers:
                sys.exit(f"eco patch: net {top} has no driver")
            cell, pin = self.drivers[top]
            if cell == "PORT":
                self.keys[top] = ("in", top)
                stack.pop()
                continue
            cell_type, pins = self.cells[cell]
            if is_register(cell_type):
                self.keys[top] = ("reg", register_name(cell), pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            self.keys[top] = ("gate", function_of(cell_type), pin, tuple((p, self.keys[n]) for p, n in inputs))
            stack.pop()
        return self.keys[net]


def tcl_word(text):
    return "{" + text + "}"


def layout_name(name):
    """Cell name as the layout holds it, with the brackets of a flattened name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="the module's instance in the layout")
    parser.add_argument("--parent", required=True, help="the module that holds the instance")
    parser.add_argument("--layout", required=True, help="DEF of the routed layout, whose cells the patch may reuse")
    parser.add_argument("--scan-map", required=True, help="flop and scan twin pairs, as the flow's SCAN_MAP")
    parser.add_argument("--inverter", required=True, help="cell that rebuilds an input from its inverse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Netlist(args.old, args.module)
    new = Netlist(args.new, args.module)
    if old.ports != new.ports:
        sys.exit("eco patch: the module's ports differ, which a functional patch of its logic does not allow")
    port_nets = instance_nets(args.old, args.parent, args.module, args.instance, old.ports)
    twins = dict(zip(args.scan_map.split()[0::2], args.scan_map.split()[1::2]))
    prefix = args.instance + "/"
    inverter_cell = args.inverter

    # Cells and nets of the layout
    # Timing repair restructures some gates under new names, across module
    # boundaries too, and keeps the names of the nets that it leaves; a net
    # of the old module is reused where the layout holds its name, or its
    # driver for a register output.
    layout_cells = set()
    layout_nets = set()
    section = None
    with open(args.layout) as layout:
        for line in layout:
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|END)\b", line):
                section = line.split()[0] if not line.startswith("END") else None
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if section == "COMPONENTS":
                layout_cells.add(name)
            elif section == "NETS":
                layout_nets.add(name)
    missing = sorted(name for name in old.cells if prefix + name not in layout_cells)
    if any(is_register(old.cells[name][0]) for name in missing):
        sys.exit(f"eco patch: registers of {args.module} are missing from the layout: {missing[:5]}")

    def layout_net(net):
        """Name of an old net in the layout, or None."""
        cell, pin = old.drivers[net]
        if cell == "PORT":
            return port_nets[net] if port_nets[net] in layout_nets else None
        return prefix + net if prefix + net in layout_nets else None

    # Nets of the old module by their cone's structure, where the layout holds them
    old_by_key = {}
    for net in old.drivers:
        cell, pin = old.drivers[net]
        if cell != "PORT" and is_register(old.cells[cell][0]):
            old_by_key.setdefault(old.key(net), net)
        elif layout_net(net) is not None:
            old_by_key.setdefault(old.key(net), net)

    # Net that an old output drives in the layout: its driver's, where the
    # layout still holds that cell, else the net of the level above
    def output_reference(port):
        cell, pin = old.drivers[port]
        if prefix + cell in layout_cells:
            return f"pin {tcl_word(prefix + layout_name(cell))} {pin}"
        for name in (prefix + port, port_nets[port]):
            if name in layout_nets:
                return f"net {tcl_word(layout_name(name))}"
        sys.exit(f"eco patch: the layout holds neither the driver nor the net of output {port}")

    # Inputs that the layout no longer holds as nets, taken from an inverter of them
    inverted_inputs = {}
    for net in old.drivers:
        key = old.key(net)
        if key[0] == "gate" and key[1] == "INV" and key[3][0][1][0] == "in" and layout_net(net) is not None:
            inverted_inputs.setdefault(key[3][0][1][1], net)

    def old_reference(net):
        cell, pin = old.drivers[net]
        if cell != "PORT" and is_register(old.cells[cell][0]):
            return f"pin {tcl_word(prefix + layout_name(cell))} {pin}"
        return f"net {tcl_word(layout_name(layout_net(net)))}"

    # Copy the cones that the old module lacks, from the registers and outputs
    new_cells = []
    new_nets = {}
    created = set()

    def reference(net):
        found = old_by_key.get(new.key(net))
        if found is not None:
            return old_reference(found)
        cell, pin = new.drivers[net]
        if cell == "PORT":
            if net not in inverted_inputs:
                sys.exit(f"eco patch: the layout holds input {net} neither as a net nor inverted")
            if net not in new_nets:
                new_nets[net] = f"eco1_net{len(new_nets)}"
                new_cells.append((f"{prefix}eco1_input_{len(new_cells)}", inverter_cell,
                                  [f"{{A {{{old_reference(inverted_inputs[net])}}}}}", f"{{Y {{new {new_nets[net]}}}}}"]))
            return f"new {new_nets[net]}"
        if net not in new_nets:
            new_nets[net] = f"eco1_net{len(new_nets)}"
        if is_register(new.cells[cell][0]):
            return f"new {new_nets[net]}"
        if cell not in created:
            created.add(cell)
            cell_type, pins = new.cells[cell]
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in OUTPUT_PINS:
                    if cell_net not in new_nets:
                        new_nets[cell_net] = f"eco1_net{len(new_nets)}"
                    connections.append(f"{{{cell_pin} {{new {new_nets[cell_net]}}}}}")
                else:
                    connections.append(f"{{{cell_pin} {{{reference(cell_net)}}}}}")
            new_cells.append((f"{prefix}eco1_{layout_name(cell)}", cell_type, connections))
        return f"new {new_nets[net]}"

    sys.setrecursionlimit(100000)

    # Registers: kept, removed and added by name
    kept = sorted(set(old.registers) & set(new.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))

    rewires = []
    for register in kept:
        old_cell = old.registers[register]
        new_type, new_pins = new.cells[new.registers[register]]
        old_type, old_pins = old.cells[old_cell]
        if function_of(new_type) != function_of(old_type):
            sys.exit(f"eco patch: register {register} changes kind from {old_type} to {new_type}")
        for pin, net in sorted(new_pins.items()):
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            if new.key(net) == old.key(old_pins[pin]):
                continue
            rewires.append((f"{prefix}{layout_name(old_cell)}", pin, reference(net)))

    added_registers = []
    for register in added:
        cell = new.registers[register]
        cell_type, pins = new.cells[cell]
        if cell_type not in twins:
            sys.exit(f"eco patch: register {register} ({cell_type}) has no scan twin")
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            if pin in OUTPUT_PINS:
                if net not in new_nets:
                    new_nets[net] = f"eco1_net{len(new_nets)}"
                connections.append(f"{{{pin} {{new {new_nets[net]}}}}}")
            else:
                connections.append(f"{{{pin} {{{reference(net)}}}}}")
        added_registers.append((f"{prefix}{layout_name(cell)}", twins[cell_type], connections))

    # Outputs whose cone changed take a new driver
    outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        new_driver = new.drivers.get(port)
        old_driver = old.drivers.get(port)
        if new_driver is None or old_driver is None:
            sys.exit(f"eco patch: output {port} is not driven inside the module")
        if new.key(port) == old.key(port):
            continue
        outputs.append((output_reference(port), reference(port)))

    # Write the edits
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.old} and {args.new}, module {args.module}\n")
        out.write(f"set eco_patch_instance {tcl_word(args.instance)}\n")
        out.write("set eco_patch_removed_registers {\n")
        for register in removed:
            out.write(f"  {tcl_word(prefix + layout_name(old.registers[register]))}\n")
        out.write("}\n")
        out.write("set eco_patch_added_registers {\n")
        for name, cell_type, connections in added_registers:
            out.write(f"  {{{tcl_word(name)} {cell_type} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_patch_cells {\n")
        for name, cell_type, connections in new_cells:
            out.write(f"  {{{tcl_word(name)} {cell_type} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_patch_rewires {\n")
        for inst, pin, ref in rewires:
            out.write(f"  {{{tcl_word(inst)} {pin} {{{ref}}}}}\n")
        out.write("}\n")
        out.write("set eco_patch_outputs {\n")
        for old_ref, new_ref in outputs:
            out.write(f"  {{{{{old_ref}}} {{{new_ref}}}}}\n")
        out.write("}\n")

    kinds = Counter(function_of(t) for _, t, _ in new_cells)
    print(f"eco patch {args.module}: old {len(old.cells)} cells, new {len(new.cells)} cells")
    print(f"old gates the layout no longer holds: {len(missing)}" + (f" ({', '.join(missing)})" if missing else ""))
    print(f"registers kept {len(kept)}, removed {len(removed)}, added {len(added)}")
    print(f"gates copied {len(new_cells)}, register inputs rewired {len(rewires)}, outputs rewired {len(outputs)}")
    print("copied gate kinds: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common(12)))


if __name__ == "__main__":
    main()
