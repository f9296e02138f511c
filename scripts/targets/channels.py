#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

LIMIT = 10.0


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# Nearest block east of each block (axis 0) or north of it (axis 1) that shares some of its
# extent across that axis, as (gap, first, second).
def facing_pairs(blocks, axis):
    other = 1 - axis
    pairs = []
    for first_name, first in blocks:
        nearest = None
        for second_name, second in blocks:
            if second_name == first_name:
                continue
            if overlap(first[other], first[other + 2], second[other], second[other + 2]) <= 0:
                continue
            if overlap(first[axis], first[axis + 2], second[axis], second[axis + 2]) > 0:
                raise database.CheckError(f"{first_name} overlaps {second_name}")
            gap = second[axis] - first[axis + 2]
            if gap >= 0 and (nearest is None or gap < nearest[0]):
                nearest = (gap, first_name, second_name)
        if nearest is not None:
            pairs.append(nearest)
    return pairs


def check(args):
    lines = []
    failures = []
    block = database.read_block(args.db)
    core = database.box(block, block.getCoreArea())

    blocks = []
    orients = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            raise database.CheckError(f"{inst.getName()} is not placed")
        blocks.append((inst.getName(), database.box(block, inst.getBBox())))
        orients[inst.getName()] = inst.getOrient()
    blocks.sort()
    if len(blocks) < 2:
        raise database.CheckError(f"{len(blocks)} blocks in the design, no channel to measure")
    outlines = dict(blocks)

    # The limit holds for plain channels between partitions, so at the slice the routing
    # channels between its macros are reported only. The cluster's spine column, between the
    # west column in R0 and the mirrored east column, holds logic and is no plain channel.
    def logic_region(axis, first, second):
        if args.level == "llr_slice":
            return True
        return axis == 0 and orients[first] == "R0" and orients[second] == "MY"

    lines.append(f"{len(blocks)} blocks, channel limit {LIMIT:.1f} um")
    for axis, direction in ((0, "east"), (1, "north")):
        for gap, first, second in sorted(facing_pairs(blocks, axis), key=lambda pair: pair[1:]):
            if logic_region(axis, first, second):
                kind = "macro channel" if args.level == "llr_slice" else "spine column"
                lines.append(f"{kind:<12} {gap:8.3f} um  {first} to {second} ({direction})")
                continue
            lines.append(f"{'channel':<12} {gap:8.3f} um  {first} to {second} ({direction})")
            if gap > LIMIT:
                failures.append(f"channel of {gap:.3f} um from {first} to {second}")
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
    sys.exit(database.main(f"channels {arguments.level}", check, arguments))
