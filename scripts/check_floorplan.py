#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    odb = None

TARGET_UTILIZATION = 53.0
SCAN_CHAINS = 4

# reach of the scan_out budget on the fastest repeated wire
CHAIN_END_UM = 80


def settings(path, name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path}: no setting {name}")
    return match.group(1)


def pin_groups(path):
    text = open(path).read()
    match = re.search(r"set pin_order \{(.*?)\}", text, re.S)
    if not match:
        raise ValueError(f"{path}: no pin_order")
    return match.group(1).split()


def base_name(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# scan inputs and output ports that a net reaches, through buffers
def scan_loads(net):
    inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB")):
                outputs = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet()]
                pending += outputs
    return inputs, ports


def check(args):
    failures = []
    lines = []

    def fail(message):
        failures.append(message)

    for path in (args.db, args.floorplan, args.setup, args.slice_limits, args.cluster_limits):
        if not os.path.isfile(path):
            print(f"check_floorplan: missing input {path}")
            return 1

    halo_um = float(settings(args.floorplan, "macro_halo"))
    groups = pin_groups(args.floorplan)
    slice_layer = settings(args.setup, "slice_max_layer")
    cluster_layer = settings(args.setup, "cluster_max_layer")
    with open(args.slice_limits, "rb") as handle:
        slice_limits = tomllib.load(handle)
    with open(args.cluster_limits, "rb") as handle:
        cluster_limits = tomllib.load(handle)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_floorplan: {args.db} holds no design")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())

    # utilization
    cell_area = 0
    macro_area = 0
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macros.append(inst)
        else:
            cell_area += area
            cells.append(inst)
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * (cell_area + macro_area) / core_area
    lines.append(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core_area:.0f} um2), target {TARGET_UTILIZATION:.0f} +/- {args.tolerance:.1f}")
    if abs(utilization - TARGET_UTILIZATION) > args.tolerance:
        fail(f"utilization {utilization:.1f}% is outside {TARGET_UTILIZATION:.0f} +/- {args.tolerance:.1f}%")

    # macros: one upright row along the west edge, pins east, a channel east of each
    macros.sort(key=lambda inst: inst.getBBox().xMin())
    if len(macros) != 4 or any(m.getMaster().getName() != "fakeram_256x128" for m in macros):
        fail(f"expected 4 fakeram_256x128 macros, found {[m.getMaster().getName() for m in macros]}")
    channel_um = float(settings(args.floorplan, "channel_width"))
    halo = int(round(halo_um * dbu))
    edge = core[0]
    for inst in macros:
        outline = box(inst.getBBox())
        orient = inst.getOrient()
        gap = (outline[0] - edge) / dbu
        lines.append(f"macro {inst.getName()} {orient} at x {outline[0] / dbu:.3f} y {outline[1] / dbu:.3f}, "
                     f"{gap:.3f} um from the edge or the macro to the west")
        if orient != "MY":
            fail(f"{inst.getName()} is {orient}, expected MY (pins east)")
        if edge == core[0] and gap != 0:
            fail(f"{inst.getName()} is {gap:.3f} um off the west edge")
        if edge != core[0] and gap < channel_um:
            fail(f"{inst.getName()} leaves a channel of {gap:.3f} um, under {channel_um:.2f} um")
        if outline[1] - core[1] < halo or core[3] - outline[3] < halo:
            fail(f"{inst.getName()} leaves no band above or below it")
        edge = outline[2]
        keepout = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
        intruders = [c.getName() for c in cells if overlaps(box(c.getBBox()), keepout)
                     and not c.getMaster().getName().startswith("TAPCELL")]
        if intruders:
            fail(f"{len(intruders)} cells inside the keep-out of {inst.getName()}, e.g. {intruders[0]}")

    # M4 to M5 vias per macro and net
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        counts = {inst.getName(): 0 for inst in macros}
        if net is None:
            fail(f"no net {net_name}")
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getBlockVia() or shape.getTechVia()
                if via.getBottomLayer().getName() != "M4" or via.getTopLayer().getName() != "M5":
                    continue
                x = (shape.xMin() + shape.xMax()) // 2
                y = (shape.yMin() + shape.yMax()) // 2
                for inst in macros:
                    outline = box(inst.getBBox())
                    if outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]:
                        counts[inst.getName()] += 1
        for name, count in counts.items():
            lines.append(f"M4-M5 vias {name} {net_name}: {count}")
            if count == 0:
                fail(f"{name} has no M4-M5 via on {net_name}")

    # pins: east edge, M4, planned order
    order = {name: index for index, name in enumerate(groups)}
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
            if slice_layer not in {layer.getName() for layer in layers}:
                fail(f"supply pin {bterm.getName()} has no {slice_layer} straps")
            for layer in layers:
                if layer.getRoutingLevel() > tech.findLayer(slice_layer).getRoutingLevel():
                    fail(f"supply pin {bterm.getName()} on {layer.getName()}")
            continue
        name = bterm.getName()
        base, bit = base_name(name)
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            fail(f"pin {name} is not placed")
            continue
        shape = shapes[0]
        if shape.getTechLayer().getName() != "M4":
            fail(f"pin {name} is on {shape.getTechLayer().getName()}, not M4")
        if shape.xMax() != die[2]:
            fail(f"pin {name} is not on the east edge")
        if base not in order:
            fail(f"pin {name} has no place in the pin order")
            continue
        pins.append(((shape.yMin() + shape.yMax()) // 2, order[base], bit, name))
    pins.sort()
    placed = [(group, bit) for _, group, bit, _ in pins]
    if placed != sorted(placed):
        first = next(i for i in range(len(placed) - 1) if placed[i] > placed[i + 1])
        fail(f"pin order broken at {pins[first][3]} and {pins[first + 1][3]}")
    lines.append(f"pins on the east edge: {len(pins)}")

    # scan flops
    plain = [i.getName() for i in cells if i.getMaster().getName().startswith("DFF")]
    scan = [i for i in cells if i.getMaster().getName().startswith("SDFH")]
    tied = []
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        drivers = [] if net is None else [it for it in net.getITerms() if it.isOutputSignal()]
        if net is None or any(d.getInst().getMaster().getName().startswith("TIE") for d in drivers):
            tied.append(inst.getName())
    lines.append(f"scan flops {len(scan)}, plain flops {len(plain)}, scan inputs tied or open {len(tied)}")
    if plain:
        fail(f"{len(plain)} plain flops, e.g. {plain[0]}")
    if not scan:
        fail("no scan flops")
    if tied:
        fail(f"{len(tied)} scan inputs tied or open, e.g. {tied[0]}")

    # chains, walked from each scan_in bit
    bits = sorted(bit for base, bit in (base_name(b.getName()) for b in block.getBTerms()) if base == "scan_in")
    chains = {}
    on_chain = {}
    for bit in bits:
        net = block.findBTerm(f"scan_in[{bit}]").getNet()
        flops = []
        ends = []
        while net is not None:
            inputs, ends = scan_loads(net)
            if len(inputs) > 1:
                fail(f"chain {bit}: net {net.getName()} feeds {len(inputs)} scan inputs")
                break
            if not inputs:
                break
            flop = inputs[0]
            if flop.getName() in on_chain:
                fail(f"chain {bit}: {flop.getName()} is already on chain {on_chain[flop.getName()]}")
                break
            on_chain[flop.getName()] = bit
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
        if not flops:
            fail(f"scan_in[{bit}] reaches no scan flop")
            continue
        chains[bit] = flops
        pin = block.findBTerm(f"scan_out[{bit}]")
        if pin is None or pin.getName() not in ends:
            fail(f"chain {bit} ends at {flops[-1].getName()}, which reaches {' '.join(ends) or 'no scan_out port'}")
            continue
        shapes = [shape for bpin in pin.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            fail(f"pin {pin.getName()} is not placed")
            continue
        end = flops[-1].getBBox()
        distance = (abs((end.xMin() + end.xMax() - shapes[0].xMin() - shapes[0].xMax()) / 2)
                    + abs((end.yMin() + end.yMax() - shapes[0].yMin() - shapes[0].yMax()) / 2)) / dbu
        lines.append(f"chain {bit}: {len(flops)} flops, last {flops[-1].getName()} {distance:.1f} um from {pin.getName()}")
        if distance > CHAIN_END_UM:
            fail(f"chain {bit} ends {distance:.1f} um from {pin.getName()}, over {CHAIN_END_UM:.0f} um")

    lengths = [len(flops) for flops in chains.values()]
    lines.append(f"scan chains {len(chains)}, target {SCAN_CHAINS}, "
                 + (f"{min(lengths)} to {max(lengths)} flops" if lengths else "no flops"))
    if len(chains) != SCAN_CHAINS or len(bits) != SCAN_CHAINS:
        fail(f"{len(chains)} scan chains on {len(bits)} scan_in bits, the target is {SCAN_CHAINS}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {' '.join(map(str, lengths))} differ by more than one flop")
    if scan and len(on_chain) != len(scan):
        fail(f"{len(scan) - len(on_chain)} scan flops on no chain")

    # routing layers
    for level, limits, layer in (("slice", slice_limits, slice_layer), ("cluster", cluster_limits, cluster_layer)):
        wanted = limits.get("routing", {}).get("top_layer")
        lines.append(f"{level} top routing layer: flow {layer}, limit {wanted}")
        if wanted != layer:
            fail(f"{level} flow routes to {layer}, the limit is {wanted}")
    top_level = tech.findLayer(slice_layer).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = ([shape.getTechLayer()] if not shape.isVia() else
                          [(shape.getBlockVia() or shape.getTechVia()).getTopLayer()])
                if layers[0].getRoutingLevel() > top_level:
                    fail(f"{net.getName()} has supply wiring on {layers[0].getName()}")
                    break

    print("\n".join(lines))
    for message in dict.fromkeys(failures):
        print(f"FAIL {message}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/llr_slice/4_stitched.odb")
    parser.add_argument("--floorplan", default="flow/llr_slice/floorplan.tcl")
    parser.add_argument("--setup", default="flow/lib/setup.tcl")
    parser.add_argument("--slice-limits", default="signoff/llr_slice.limits.toml")
    parser.add_argument("--cluster-limits", default="signoff/llr_cluster.limits.toml")
    parser.add_argument("--tolerance", type=float, default=3.0)
    args = parser.parse_args()
    if odb is None:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)
    try:
        return check(args)
    except Exception as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
