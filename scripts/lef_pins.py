#!/usr/bin/env python3
"""Print the outline and every pin shape of a block's LEF abstract, one sorted line each."""
import sys


def pin_lines(path):
    lines = []
    pin = None
    direction = ""
    layer = ""
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                lines.append(f"SIZE {words[1]} {words[3]}")
            elif words[0] == "PIN":
                pin = words[1]
                direction = ""
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                lines.append(f"PIN {pin} {direction} {layer} " + " ".join(words[1:5]))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not any(line.startswith("PIN ") for line in lines):
        sys.exit(f"lef_pins: no pin shapes in {path}")
    return sorted(lines)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: lef_pins.py BLOCK.lef")
    print("\n".join(pin_lines(sys.argv[1])))
