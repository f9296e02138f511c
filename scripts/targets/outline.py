#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database
from check_floorplan import TARGET_UTILIZATION

# Each side of the slice is snapped to 2.16 um (a row and M4 track multiple), and twice
# the height carries twice that rounding.
SNAP = 2.16
ASPECT = 2.0


def dimensions(label, outline):
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    return width, height, f"{label:<6} {width:9.3f} x {height:8.3f} um  {width * height:11.1f} um2"


def check(args):
    lines = []
    failures = []
    block = database.read_block(args.db)
    die_width, die_height, text = dimensions("die", database.box(block, block.getDieArea()))
    lines.append(text)
    core_width, core_height, text = dimensions("core", database.box(block, block.getCoreArea()))
    lines.append(text)
    if core_width <= 0 or core_height <= 0:
        raise database.CheckError("the database has no core rows")

    # utilization of cells, taps and macros over the core
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    left_out = 0
    placed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = database.master_area(block, master)
        if master.isBlock():
            macro_area += area
            if not master.getName().startswith("fakeram"):
                placed[master] = placed.get(master, 0) + 1
        elif master.getType() == "CORE_WELLTAP":
            tap_area += area
        elif database.is_physical_only(master):
            left_out += 1
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + tap_area + macro_area) / (core_width * core_height)
    lines.append(f"cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
                 f"{left_out} fill and decap cells left out")
    lines.append(f"utilization {utilization:.2f}%")

    # the partition itself
    if args.level == "llr_slice":
        lines.append(f"utilization target {TARGET_UTILIZATION:.0f} +/- {args.tolerance:.1f} points")
        if abs(utilization - TARGET_UTILIZATION) > args.tolerance:
            failures.append(f"utilization {utilization:.2f}% is outside {TARGET_UTILIZATION:.0f} +/- "
                            f"{args.tolerance:.1f}%")
        error = die_width - ASPECT * die_height
        lines.append(f"die aspect {die_width / die_height:.4f}, width - 2 x height = {error:+.3f} um, "
                     f"allowed +/- {2 * SNAP:.2f} um")
        if abs(error) > 2 * SNAP:
            failures.append(f"die {die_width:.3f} x {die_height:.3f} um is not 2:1 "
                            f"(width - 2 x height = {error:+.3f} um)")

    # partitions placed in this level
    # The 53% target belongs to the partition, so at the top only the placed outlines are held to 2:1.
    dbu = block.getDbUnitsPerMicron()
    for master, count in placed.items():
        name = master.getName()
        width = master.getWidth() / dbu
        height = master.getHeight() / dbu
        error = width - ASPECT * height
        lines.append(f"partition {name}: {count} placed, {width:.3f} x {height:.3f} um, "
                     f"width - 2 x height = {error:+.3f} um")
        if abs(error) > 2 * SNAP:
            failures.append(f"partition {name} ({width:.3f} x {height:.3f} um) is not 2:1")
    if args.level == "llr_cluster" and not placed:
        failures.append("no partition placed in the cluster")
    return lines, failures


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("llr_slice", "llr_cluster"))
    parser.add_argument("--db", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    return parser.parse_args()


if __name__ == "__main__":
    arguments = parse()
    if database.odb is None:
        sys.exit(database.relaunch(__file__))
    sys.exit(database.main(f"outline {arguments.level}", check, arguments))
