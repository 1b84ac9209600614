#!/usr/bin/env python3
"""Mask differences between two GDS files"""

import argparse
import collections
import os
import pathlib
import re
import shutil
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    # Rerun under $PYTHON_EXE when this interpreter has no klayout module. Compare the paths
    # unresolved, because a virtual environment's python is a link to an interpreter without it.
    python = shutil.which(os.environ.get("PYTHON_EXE", ""))
    if python and os.path.abspath(python) != os.path.abspath(sys.executable):
        os.execv(python, [python] + sys.argv)
    print(f"gds_masks: {sys.executable} cannot import klayout.db, run this with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

USAGE = """\
gds_masks.py --base BASE.gds --eco ECO.gds --top CELL [--report FILE] [--tech FILE.lyt]
       gds_masks.py --layers [--tech FILE.lyt]"""

NOTES = """\
Run it with python3 or $PYTHON_EXE, either of which must import klayout.db.
Every layer/datatype of the two files is classed as base or metal from the
KLayout technology (--tech, else $LAYER_TECH, else asap7.lyt of $PLATFORM_DIR
or $FLOW_HOME/platforms/asap7) and the layer properties file it names. Metal
is M1 and every via and metal that the technology's connectivity stacks above
it, with all their datatypes, and base is every other layer that the files
name. A metal mask is counted once for all its datatypes. An added, removed
or moved instance of a master that has no layout (an SRAM stand-in) counts as
a base difference of its own.

Exit 0 when no base layer differs, 1 when one does, and 2 on any error.
"""

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


# Technology

def find_tech(option):
    if option:
        return pathlib.Path(option)
    if os.environ.get("LAYER_TECH"):
        return pathlib.Path(os.environ["LAYER_TECH"])
    roots = []
    if os.environ.get("PLATFORM_DIR"):
        roots.append(pathlib.Path(os.environ["PLATFORM_DIR"]))
    if os.environ.get("FLOW_HOME"):
        roots.append(pathlib.Path(os.environ["FLOW_HOME"], "platforms", "asap7"))
    for root in roots:
        if (root / "KLayout" / "asap7.lyt").is_file():
            return root / "KLayout" / "asap7.lyt"
    raise Failure("no KLayout technology found: give --tech, or set LAYER_TECH, PLATFORM_DIR or FLOW_HOME")


def parse_number(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def layer_name(text):
    words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text).split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        purpose = words.pop().lower()
        return "_".join(words) if purpose == "drawing" else "_".join(words) + "." + purpose.upper()
    return "_".join(words)


def read_tech(lyt):
    try:
        tech = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {lyt}: {error}")

    # Collect names from the LEF/DEF layer map
    names = {}
    for mapping in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names[(int(layer), int(datatype))] = name.strip()

    # Collect names from the layer properties, which take precedence
    lyp_name = tech.findtext("layer-properties_file")
    if not lyp_name:
        raise Failure(f"{lyt} names no layer properties file")
    lyp = lyt.parent / lyp_name
    try:
        properties = ElementTree.parse(lyp).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {lyp}: {error}")
    for entry in properties.iter("properties"):
        number = parse_number((entry.findtext("source") or "").split("@")[0])
        name = layer_name(entry.findtext("name") or "")
        if number and name:
            names[number] = name
        elif number:
            names.setdefault(number, f"L{number[0]}D{number[1]}")

    # Follow the connectivity up from M1
    symbols = {}
    for symbol in tech.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'([^']*)'\s*", symbol.text or "")
        if match and parse_number(match.group(2)):
            symbols[match.group(1)] = parse_number(match.group(2))
    connections = [[part.strip() for part in (item.text or "").split(",")] for item in tech.iter("connection")]
    stack = ["M1"]
    grown = True
    while grown:
        grown = False
        for lower, via, upper in (item for item in connections if len(item) == 3):
            if lower in stack and upper not in stack:
                stack += [via, upper]
                grown = True
    metal_numbers = {symbols[name][0] for name in stack if name in symbols}
    if "M1" not in symbols or len(metal_numbers) < 3:
        raise Failure(f"{lyt} has no metal stack from M1 in its connectivity")

    classes = {number: ("metal" if number[0] in metal_numbers else "base") for number in names}
    return names, classes, lyp


# Layouts

class Side:
    def __init__(self, path, top_name):
        self.path = path
        started = time.time()
        say(f"reading {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except (RuntimeError, OSError) as error:
            raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
        top = self.layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
        self.top = top
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}

        # Gather the layers each cell draws, its children's included
        self.drawn = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            drawn = {number for number, index in self.layers.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                drawn |= self.drawn[child]
            self.drawn[cell_index] = frozenset(drawn)
        say(f"  {self.layout.cells()} cells, {len(self.layers)} layers, "
            f"{top.child_instances()} instances in {top_name}, {time.time() - started:.1f} s")

    def drawn_by(self, name):
        return self.drawn[self.cells[name].cell_index()]

    def shapes(self, cell, number):
        keys = collections.Counter()
        if number not in self.layers:
            return keys
        for shape in cell.shapes(self.layers[number]).each():
            if shape.is_box():
                keys[shape.box] += 1
            elif shape.is_polygon() or shape.is_simple_polygon():
                keys[shape.polygon] += 1
            elif shape.is_path():
                keys[shape.path] += 1
            elif shape.is_text():
                keys[shape.text] += 1
            elif shape.is_edge():
                keys[shape.edge] += 1
            else:
                keys[str(shape)] += 1
        return keys

    def instances(self, cell):
        # Key instances by master name and placement only, because instance names are no mask.
        keys = collections.Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            trans = array.complex_trans if array.is_complex() else array.trans
            grid = (array.a, array.b, array.na, array.nb) if array.is_regular_array() else None
            keys[(self.names[array.cell_index], trans, grid)] += 1
        return keys


def array_size(grid):
    return grid[2] * grid[3] if grid else 1


class Comparison:
    def __init__(self, base, eco):
        self.base = base
        self.eco = eco
        self.done = {}

    def cell(self, name):
        if name in self.done:
            return self.done[name]
        started = time.time()
        base_cell = self.base.cells[name]
        eco_cell = self.eco.cells[name]
        shapes = collections.Counter()
        instances = collections.Counter()

        # Compare own shapes layer by layer
        for number in sorted(set(self.base.layers) | set(self.eco.layers)):
            base_keys = self.base.shapes(base_cell, number)
            eco_keys = self.eco.shapes(eco_cell, number)
            if base_keys != eco_keys:
                shapes[number] += sum((base_keys - eco_keys).values()) + sum((eco_keys - base_keys).values())

        # Compare instances, then descend into matched masters
        base_keys = self.base.instances(base_cell)
        eco_keys = self.eco.instances(eco_cell)
        for key in base_keys.keys() | eco_keys.keys():
            master, _, grid = key
            size = array_size(grid)
            matched = min(base_keys[key], eco_keys[key])
            if matched:
                below_shapes, below_instances = self.cell(master)
                for number, count in below_shapes.items():
                    shapes[number] += count * matched * size
                for number, count in below_instances.items():
                    instances[number] += count * matched * size
            for side, keys in ((self.base, base_keys), (self.eco, eco_keys)):
                unmatched = (keys[key] - matched) * size
                if not unmatched:
                    continue
                # List a master without layout on its own, because its real layout is placed with it.
                drawn = side.drawn_by(master)
                if not drawn:
                    instances[("placement", master)] += unmatched
                for number in drawn:
                    instances[number] += unmatched

        result = (+shapes, +instances)
        self.done[name] = result
        if base_cell.child_instances() > 1000 or eco_cell.child_instances() > 1000:
            differing = len(set(shapes) | set(instances))
            verdict = f"differs in {differing} layers" if differing else "equal"
            say(f"  {name}: {verdict}, {time.time() - started:.1f} s")
        return result


# Command line

def main():
    parser = argparse.ArgumentParser(usage=USAGE, epilog=NOTES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", type=pathlib.Path)
    parser.add_argument("--eco", type=pathlib.Path)
    parser.add_argument("--top")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--tech")
    parser.add_argument("--layers", action="store_true")
    args = parser.parse_args()
    if not args.layers and not (args.base and args.eco and args.top):
        parser.error("--base, --eco and --top are needed")
    try:
        return compare(args)
    except Failure as error:
        # Overwrite an old report too, so that it can never be read as a pass.
        line = f"masks ERROR: {error}"
        say(line)
        if args.report:
            try:
                args.report.write_text(line + "\n")
            except OSError:
                pass
        return 2


def compare(args):
    started = time.time()

    # Class the layers
    lyt = find_tech(args.tech)
    names, classes, lyp = read_tech(lyt)
    metal = sorted(number for number in classes if classes[number] == "metal")
    base = sorted(number for number in classes if classes[number] == "base")
    say(f"layers from {lyt} and {lyp.name}: {len(metal)} metal, {len(base)} base")
    if args.layers:
        for number in base + metal:
            say(f"  {names[number]:<16} {f'{number[0]}/{number[1]}':<8} {classes[number]}")
        return 0

    # Read both files and check every layer has a class
    base_side = Side(args.base, args.top)
    eco_side = Side(args.eco, args.top)
    if abs(base_side.layout.dbu - eco_side.layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {base_side.layout.dbu} and {eco_side.layout.dbu}")
    unclassed = []
    for side in (base_side, eco_side):
        for number in sorted(side.layers):
            if number not in classes:
                unclassed.append(f"{number[0]}/{number[1]} in {side.path}")
    if unclassed:
        raise Failure("layers without a class: " + ", ".join(unclassed))

    # Compare from the top down
    say(f"comparing {args.top}")
    comparison = Comparison(base_side, eco_side)
    shapes, instances = comparison.cell(args.top)

    lines = [f"base {args.base}", f"eco  {args.eco}", f"top  {args.top}"]
    failed = []
    metal_masks = set()
    for number in sorted(set(shapes) | set(instances), key=lambda number: (isinstance(number[0], str), number)):
        if number[0] == "placement":
            name, gds, layer_class = f"{number[1]} placement", "-", "base"
        else:
            name, gds, layer_class = names[number], f"{number[0]}/{number[1]}", classes[number]
        lines.append(f"{name:<16} {gds:<8} {layer_class:<6} {shapes[number]:>8} shapes {instances[number]:>8} instances")
        if layer_class == "base":
            failed.append(name if gds == "-" else f"{name} {gds}")
        else:
            metal_masks.add(number[0])
    if failed:
        lines.append("masks FAIL: base layers differ: " + ", ".join(failed))
    else:
        lines.append(f"masks PASS: {len(metal_masks)} metal masks differ, no base layer differs")

    say(f"done in {time.time() - started:.1f} s")
    for line in lines[3:]:
        say(line)
    if args.report:
        try:
            args.report.write_text("\n".join(lines) + "\n")
        except OSError as error:
            raise Failure(f"cannot write {args.report}: {error.strerror}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
