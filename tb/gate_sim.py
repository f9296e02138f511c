#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OWN_MODELS = [os.path.join(ROOT, "tests", "models", name)
              for name in ("asap7_scan_cells.v", "asap7_icg.v", "fakeram_256x128.v")]
KIT_LOGIC = ("AO", "OA", "SIMPLE", "INVBUF")
KIT_REWRITES = ("dff.v", "empty.v")
SLICES = [f"u_slice{index}" for index in range(8)]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "always", "initial"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
REQUIRED = {"latency": ("fwd_latency_cycles", "nak_latency_cycles"), "workload": ("port_rate_gbps",)}
SUMMARY = None


def fail(message):
    if SUMMARY:
        with open(SUMMARY, "w") as handle:
            handle.write(f"gl-final FAIL: {message}\n")
    print(f"gl-final FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    defined = []
    instances = Counter()
    names_by_cell = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                defined.append(match.group(1))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(1)] += 1
                names_by_cell.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    return defined, instances, names_by_cell


def modules_in(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S)}


# A model of another threshold voltage serves under the wanted name, since the three
# threshold voltages of a cell share one function.
def find_model(name, sources):
    match = KIT_NAME.match(name)
    for label, modules in sources:
        if name in modules:
            return modules[name], label
        if match:
            for vt in ("R", "L", "SL"):
                other = f"{match.group(1)}_ASAP7_75t_{vt}"
                if other in modules:
                    text = re.sub(rf"\b{re.escape(other)}\b", name, modules[other])
                    return text, f"{label} ({other})"
    return None, None


def command_models(args):
    # netlist structure
    cluster_defined, cluster_cells, cluster_names = read_netlist(args.cluster)
    slice_defined, slice_cells, _ = read_netlist(args.slice)
    if "llr_cluster" not in cluster_defined:
        fail(f"{args.cluster} defines no module llr_cluster")
    if "llr_slice" in cluster_defined:
        fail(f"{args.cluster} defines llr_slice itself; the slice netlist must supply it")
    if "llr_slice" not in slice_defined:
        fail(f"{args.slice} defines no module llr_slice")
    if "llr_cluster" in slice_defined:
        fail(f"{args.slice} defines llr_cluster; it is not a slice netlist")
    copies = sorted(cluster_names.get("llr_slice", []))
    missing = [name for name in SLICES if name not in copies]
    extra = [name for name in copies if name not in SLICES]
    if missing or extra or len(copies) != len(SLICES):
        fail(f"{args.cluster} instantiates llr_slice as {', '.join(copies) or 'nothing'}; "
             f"expected {', '.join(SLICES)}")
    defined = set(cluster_defined) | set(slice_defined)

    # model sources
    kit_logic = []
    for group in KIT_LOGIC:
        found = sorted(glob.glob(os.path.join(args.kit, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            fail(f"no {group} cell models in {args.kit}")
        kit_logic.append(found[-1])
    for path in [os.path.join(args.kit, name) for name in KIT_REWRITES] + OWN_MODELS:
        if not os.path.isfile(path):
            fail(f"missing cell models {path}")

    # The kit's own flops and clock gates are left out: under Verilator their primitive
    # tables update the output at once, so a flop whose clock passes a buffer more takes
    # the value that its driver took on the same edge. The kit's RAM model ORs a write
    # into the old word, so the wait buffer's own model stands in for it.
    sources = [(os.path.relpath(path, ROOT), modules_in(path)) for path in OWN_MODELS]
    sources += [(f"kit {name}", modules_in(os.path.join(args.kit, name))) for name in KIT_REWRITES]
    sources += [(f"kit {os.path.basename(path)}", modules_in(path)) for path in kit_logic]

    # models of the cells used
    texts = []
    rows = []
    unknown = []
    for cell in sorted(set(cluster_cells) | set(slice_cells)):
        if cell in defined:
            continue
        text, origin = find_model(cell, sources)
        if text is None:
            unknown.append(cell)
            continue
        texts.append(text)
        rows.append(f"{cell:28s} {cluster_cells.get(cell, 0):7d} {slice_cells.get(cell, 0):7d}  {origin}")
    if unknown:
        fail(f"no model for {', '.join(unknown)}")

    top_count = sum(count for cell, count in cluster_cells.items() if cell not in defined)
    slice_count = sum(count for cell, count in slice_cells.items() if cell not in defined)
    total = top_count + len(SLICES) * slice_count
    # The models are rewritten only when they change, so that a new summary step alone
    # does not rebuild the simulation.
    text = "\n\n".join(texts) + "\n"
    old = None
    if os.path.isfile(args.out):
        with open(args.out) as handle:
            old = handle.read()
    if text != old:
        with open(args.out + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".tmp", args.out)
    with open(args.cells, "w") as handle:
        handle.write(f"{'cell':28s} {'top':>7s} {'slice':>7s}  model\n")
        handle.write("\n".join(rows) + "\n")
        handle.write(f"cells {top_count} top + {len(SLICES)} x {slice_count} slice = {total}\n")
    print(f"cells {top_count} top + {len(SLICES)} x {slice_count} slice = {total}, {len(rows)} kinds")
    return 0


def command_run(args):
    lines = [f"cluster netlist     {args.cluster}", f"slice netlist       {args.slice}"]
    if os.path.isfile(args.cells):
        with open(args.cells) as handle:
            lines += [line.strip() for line in handle if line.startswith("cells ")]
    if os.path.isfile(args.build_seconds):
        with open(args.build_seconds) as handle:
            lines.append(f"build               {handle.read().strip()}")
    lines.append(f"seed                {args.seed}, registers start from random values")

    # runs
    figures = {}
    results = []
    for test in args.tests:
        log = os.path.join(args.dir, f"{test}.log")
        command = [args.binary, f"+test={test}", f"+period_ns={args.period}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        print(f"gl-final: {test} run, log in {log}", flush=True)
        started = time.time()
        with open(log, "w") as handle:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=args.limit).returncode
            except subprocess.TimeoutExpired:
                code = None
        seconds = time.time() - started
        with open(log) as handle:
            output = handle.read().splitlines()
        meaningful = [line for line in output if line.strip() and not line.startswith("- ")]
        last = meaningful[-1] if meaningful else "no output"
        found = {}
        for line in output:
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                found[match.group(1)] = match.group(2)
        absent = [name for name in REQUIRED[test] if name not in found]
        passed = code == 0 and last == "BENCH PASS" and not absent
        reason = f"stopped after {args.limit:.0f} s" if code is None else last
        if absent:
            reason += f"; no {', '.join(absent)}"
        results.append(passed)
        lines.append(f"{test:19s} {'PASS' if passed else 'FAIL'}  {seconds:8.1f} s  {reason}")
        for name in REQUIRED[test]:
            if name in found:
                figures[name] = found[name]

    # figures
    for test, names in REQUIRED.items():
        for name in names:
            lines.append(f"FIGURE {name} {figures.get(name, 'missing')}")
    overall = bool(results) and all(results) and all(
        name in figures for names in REQUIRED.values() for name in names)
    lines.append(f"gl-final {'PASS' if overall else 'FAIL'}")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if overall else 1


def main():
    parser = argparse.ArgumentParser(description="gate-level simulation of the cluster with its eight slices")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="check the netlists and write the models of their cells")
    models.add_argument("--cluster", required=True)
    models.add_argument("--slice", required=True)
    models.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    models.add_argument("--out", required=True)
    models.add_argument("--cells", required=True, help="cell counts by kind")
    models.add_argument("--summary", help="where a rejection is written")

    run = commands.add_parser("run", help="run the bench tests and write the summary")
    run.add_argument("--binary", required=True)
    run.add_argument("--dir", required=True)
    run.add_argument("--cluster", required=True)
    run.add_argument("--slice", required=True)
    run.add_argument("--cells", required=True)
    run.add_argument("--build-seconds", required=True)
    run.add_argument("--summary", required=True)
    run.add_argument("--period", default="0.889")
    run.add_argument("--seed", default="1")
    run.add_argument("--limit", type=float, default=3600, help="seconds a run may take")
    run.add_argument("--tests", nargs="+", choices=sorted(REQUIRED), required=True)

    args = parser.parse_args()
    if args.command == "models":
        global SUMMARY
        SUMMARY = args.summary
        return command_models(args)
    return command_run(args)


if __name__ == "__main__":
    sys.exit(main())
