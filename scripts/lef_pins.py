#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one macro.

Each pin's direction, use, layers and shapes, and the macro's size, must be
equal; the obstructions may differ. Prints each difference and exits 1 on any.
"""

import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = " ".join(line.strip() for line in match.group(2).splitlines() if line.strip())
        pins[match.group(1)] = body
    return (size.group(1) if size else None), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py REFERENCE.lef OTHER.lef")
    reference_size, reference = read(sys.argv[1])
    other_size, other = read(sys.argv[2])
    faults = []
    if not reference:
        faults.append(f"{sys.argv[1]} holds no pin")
    if reference_size != other_size:
        faults.append(f"size {reference_size} against {other_size}")
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            faults.append(f"pin {name} missing from {sys.argv[2]}")
        elif name not in reference:
            faults.append(f"pin {name} not in {sys.argv[1]}")
        elif reference[name] != other[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"{len(reference)} pins of {sys.argv[1]}, {len(faults)} differences in {sys.argv[2]}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
