#!/usr/bin/env python3
"""Cluster abstract for the die, from the one that write_abstract_lef gives.

usage: cluster_abstract.py ABSTRACT.lef STRAPS.txt OUT.lef
"""
import re
import sys

OBSTRUCTED = ["M%d" % n for n in range(1, 8)]
SUPPLIES = ("VDD", "VSS")
RECT = re.compile(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def fail(message):
    sys.exit("cluster_abstract: " + message)


def read_straps(path):
    straps = {net: [] for net in SUPPLIES}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in straps or fields[1] != "M8":
            fail("%s line %d not read: %s" % (path, number, line.strip()))
        straps[fields[0]].append(tuple(float(value) for value in fields[2:]))
    for net, boxes in straps.items():
        if not boxes:
            fail("no M8 strap of %s in %s" % (net, path))
    return straps


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return None


def main():
    source, strap_file, target = sys.argv[1:4]
    straps = read_straps(strap_file)
    lines = open(source).read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if line.strip().startswith("SIZE ")), None)
    if not size:
        fail("no SIZE in " + source)
    width, height = float(size.group(1)), float(size.group(2))

    out = []
    pin = None
    layer = None
    in_port = False
    in_obs = False
    obstructed = set()
    signal_shapes = {}
    supply_layers = {net: set() for net in SUPPLIES}
    for line in lines:
        words = line.split()
        head = words[0] if words else ""
        indent = line[:len(line) - len(line.lstrip())]

        # pins and obstructions
        if head == "PIN":
            pin, layer = words[1], None
        elif head == "PORT":
            in_port = True
        elif head == "END" and in_port:
            in_port = False
            if pin in SUPPLIES and "M8" not in supply_layers[pin]:
                out.append(indent + "  LAYER M8 ;")
                out.extend("%s    RECT  %.3f %.3f %.3f %.3f ;" % ((indent,) + box) for box in straps[pin])
                supply_layers[pin].add("M8")
        elif head == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif head == "OBS":
            in_obs, layer = True, None
        elif head == "END" and in_obs:
            in_obs = False
        elif head == "LAYER":
            layer = words[1]

        # The supply pins keep their M9 straps and take the whole M8 straps in place of the
        # stubs that M1, M2 and M8 leave at the edges; obstructions stay below M8.
        dropped = (pin in SUPPLIES and layer not in (None, "M9")) or (in_obs and layer not in (None, *OBSTRUCTED))
        if dropped and head in ("LAYER", "RECT"):
            continue
        if in_obs and head == "LAYER":
            obstructed.add(layer)
        rect = RECT.match(line)
        if rect and pin:
            box = tuple(float(rect.group(n)) for n in range(1, 5))
            if pin in SUPPLIES:
                supply_layers[pin].add(layer)
            else:
                signal_shapes.setdefault(pin, []).append((layer, box))
        out.append(line)

    # checks
    expected = {"south": "M5", "north": "M5", "west": "M4"}
    for name, shapes in sorted(signal_shapes.items()):
        for layer, box in shapes:
            edge = edge_of(box, width, height)
            if expected.get(edge) != layer:
                fail("pin %s lies on %s off its edge (%s, %s)" % (name, layer, edge or "inside", box))
    if not signal_shapes:
        fail("no signal pin in " + source)
    for net, layers in supply_layers.items():
        if layers != {"M8", "M9"}:
            fail("%s has shapes on %s, not on M8 and M9" % (net, ", ".join(sorted(layers)) or "no layer"))
    if obstructed != set(OBSTRUCTED):
        fail("obstructions on %s, not on M1 to M7" % ", ".join(sorted(obstructed)))

    open(target, "w").write("\n".join(out) + "\n")
    print("cluster_abstract: %d signal pins, %d M8 straps of VDD and %d of VSS, obstructions on M1 to M7"
          % (len(signal_shapes), len(straps["VDD"]), len(straps["VSS"])))


if __name__ == "__main__":
    main()
