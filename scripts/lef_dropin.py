#!/usr/bin/env python3
"""Fails unless a macro LEF has the outline, pins, directions, uses and pin shapes of another."""
import re
import sys


def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL lef drop-in: cannot read {path}: {error}")
    macro = {"size": None, "pins": {}}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4:
                sys.exit(f"FAIL lef drop-in: {path}:{number}: cannot parse {line.strip()}")
            pin["shapes"].append((layer, tuple(float(value) for value in numbers)))
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"FAIL lef drop-in: {path} has no SIZE or no PIN")
    for shapes in (pin["shapes"] for pin in macro["pins"].values()):
        shapes.sort()
    return macro


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_dropin.py RELEASED.lef NEW.lef")
    released, new = (read_macro(path) for path in sys.argv[1:])
    faults = []
    if released["size"] != new["size"]:
        faults.append(f"outline {new['size']} against {released['size']}")
    for name in sorted(set(released["pins"]) | set(new["pins"])):
        if name not in new["pins"] or name not in released["pins"]:
            faults.append(f"pin {name} is in one file only")
            continue
        for key in ("direction", "use", "shapes"):
            if released["pins"][name][key] != new["pins"][name][key]:
                faults.append(f"pin {name} differs in {key}")
    if faults:
        print(f"FAIL lef drop-in: {len(faults)} differences, such as {'; '.join(faults[:5])}")
        sys.exit(1)
    print(f"PASS lef drop-in: outline {new['size'][0]} x {new['size'][1]} um and all {len(new['pins'])} pins "
          "with their directions, uses, layers and shapes equal")


if __name__ == "__main__":
    main()
