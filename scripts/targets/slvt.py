#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

LIMIT = 32.0
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Every standard cell of the level counts, ties and clock cells included. Macros and
# partitions are not standard cells, and fill, decap and tap cells carry no logic.
def check(args):
    lines = []
    failures = []
    block = database.read_block(args.db)
    counts = {name: 0 for name in THRESHOLDS.values()}
    areas = {name: 0.0 for name in THRESHOLDS.values()}
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if database.is_physical_only(master):
            left_out += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if not match:
            failures.append(f"no threshold voltage in the name of {master.getName()} ({inst.getName()})")
            continue
        threshold = THRESHOLDS[match.group(1)]
        counts[threshold] += 1
        areas[threshold] += database.master_area(block, master)

    total = sum(counts.values())
    if total == 0:
        raise database.CheckError(f"no standard cells in {args.db}")
    total_area = sum(areas.values())
    for name in THRESHOLDS.values():
        lines.append(f"{name:<5} {counts[name]:7d} cells {100.0 * counts[name] / total:5.1f}%  "
                     f"{areas[name]:9.1f} um2 {100.0 * areas[name] / total_area:5.1f}%")
    lines.append(f"all   {total:7d} cells, {left_out} fill, decap and tap cells left out")
    share = 100.0 * counts["SLVT"] / total
    lines.append(f"SLVT {share:.2f}% of cells, limit {LIMIT:.0f}%")
    if share > LIMIT:
        failures.append(f"SLVT is {share:.2f}% of cells, above {LIMIT:.0f}%")
    return lines, failures


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("llr_slice", "llr_cluster"))
    parser.add_argument("--db", required=True)
    return parser.parse_args()


if __name__ == "__main__":
    arguments = parse()
    if database.odb is None:
        sys.exit(database.relaunch(__file__))
    sys.exit(database.main(f"slvt {arguments.level}", check, arguments))
