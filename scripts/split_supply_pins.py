#!/usr/bin/env python3
"""Cut a macro's supply pin shapes on one layer into pieces along their length.

usage: split_supply_pins.py IN.lef OUT.lef LAYER LENGTH_UM
"""
import re
import sys


def main():
    source, target, layer, length = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    if length <= 0:
        sys.exit("split_supply_pins: the piece length must be positive")
    out = []
    pin = None
    current_layer = None
    cut = 0
    for line in open(source):
        stripped = line.split()
        if stripped[:1] == ["PIN"]:
            pin = stripped[1]
        elif stripped[:1] == ["END"] and pin and stripped[1:2] == [pin]:
            pin = None
        elif stripped[:1] == ["LAYER"]:
            current_layer = stripped[1]
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if pin in ("VDD", "VSS") and current_layer == layer and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
            vertical = y1 - y0 >= x1 - x0
            start, end = (y0, y1) if vertical else (x0, x1)
            pieces = max(1, round((end - start) / length))
            step = (end - start) / pieces
            for k in range(pieces):
                a = start + k * step
                b = end if k == pieces - 1 else start + (k + 1) * step
                box = (x0, a, x1, b) if vertical else (a, y0, b, y1)
                out.append("%sRECT %.3f %.3f %.3f %.3f ;\n" % ((indent,) + box))
            cut += pieces - 1
            continue
        out.append(line)
    if cut == 0:
        sys.exit("split_supply_pins: no supply shape on %s was cut in %s" % (layer, source))
    open(target, "w").writelines(out)
    print("split_supply_pins: %d cuts on %s" % (cut, layer))


if __name__ == "__main__":
    main()
