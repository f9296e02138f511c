#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from scan_shift_sim import defined_modules, netlist_cells, top_ports

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODEL = os.path.join(ROOT, "tests", "models", "fakeram_256x128.v")

# Outputs that must be known from a few cycles into reset onwards: every valid, request and
# reset indication that a receiver acts on without a qualifier.
CONTROL = {
    "llr_slice": ["txl_ack_valid", "txl_nak_valid", "txl_sync_req", "eg_valid", "cfg_rsp_valid"],
    "llr_cluster": ["txl_ack_valid", "txl_nak_valid", "txl_sync_req", "up_valid", "up_reset"],
}

# Outputs read only with their valid, which may come from data registers without reset. scan_out
# shows the tail of a chain, which is a data register in general, and matters only in shift.
DATA = {
    "llr_slice": ["txl_ack_seq", "txl_nak_seq", "eg_first", "eg_last", "eg_cfg", "eg_uplinks",
                  "eg_data", "cfg_rsp_rdata", "scan_out"],
    "llr_cluster": ["txl_ack_seq", "txl_nak_seq", "up_first", "up_last", "up_port", "up_data",
                    "scan_out"],
}

RESET_CYCLES = 16
SETTLE_CYCLES = 8


def kit_models():
    folders = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell"),
               os.path.join(os.environ.get("PDK_ROOT", ""), "asap7", "verilog")]
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
        if paths:
            empty = os.path.join(folder, "empty.v")
            return paths + ([empty] if os.path.isfile(empty) else [])
    raise RuntimeError("no ASAP7 Verilog cell models under $FLOW_HOME/platforms/asap7 or $PDK_ROOT/asap7")


def module_pins(paths):
    pins = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    name = match.group(1)
                    pins[name] = []
                    continue
                match = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
                if name and match:
                    pins[name] += [(match.group(1), pin.strip()) for pin in match.group(2).split(",")]
                if re.match(r"\s*endmodule", line):
                    name = None
    return pins


# The kit models one threshold voltage only, and the logic is the same in all three, so an
# LVT or SLVT cell is a wrapper of the RVT model.
def write_wrappers(path, cells, models):
    pins = module_pins(models)
    missing = []
    with open(path, "w") as handle:
        for cell in sorted(cells):
            match = re.match(r"(\w+_ASAP7_75t_)(L|SL)$", cell)
            if not match or match.group(1) + "R" not in pins:
                missing.append(cell)
                continue
            model = match.group(1) + "R"
            names = [pin for _, pin in pins[model]]
            handle.write(f"module {cell} ({', '.join(names)});\n")
            for direction, pin in pins[model]:
                handle.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in names)
            handle.write(f"  {model} model ({connections});\n" if names else f"  {model} model ();\n")
            handle.write("endmodule\n\n")
    return missing


def write_testbench(path, level, ports, run_cycles):
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;"]
    for direction, name, width in ports:
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name == "clk" else "0"
            lines.append(f"  reg {range_text}{name} = {value};")
        else:
            lines.append(f"  wire {range_text}{name};")
    connections = ", ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {level} dut ({connections});", "",
              "  always #1 clk = ~clk;", "",
              "  integer cycle = 0;"]
    for name in CONTROL[level]:
        lines += [f"  integer unknown_{name} = 0;", f"  integer first_{name} = -1;",
                  f"  integer active_{name} = 0;"]
    lines += ["", "  always @(negedge clk) begin",
              "    cycle = cycle + 1;",
              f"    if (cycle == {RESET_CYCLES})",
              "      rst_n = 1'b1;",
              f"    if (cycle >= {SETTLE_CYCLES}) begin"]
    for name in CONTROL[level]:
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f"        unknown_{name} = unknown_{name} + 1;",
                  f"        if (first_{name} < 0)",
                  f"          first_{name} = cycle;",
                  "      end",
                  f"      if (|{name})",
                  f"        active_{name} = active_{name} + 1;"]
    lines += ["    end",
              f"    if (cycle == {RESET_CYCLES + run_cycles}) begin"]
    for name in CONTROL[level]:
        lines.append(f'      $display("RESULT {name} %0d %0d %0d %b", '
                     f"unknown_{name}, first_{name}, active_{name}, {name});")
    lines += ["      $finish;", "    end", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def check(args):
    lines = []
    failures = []
    for path in args.netlist:
        if not os.path.isfile(path):
            raise RuntimeError(f"missing netlist {path}")
    models = kit_models() + [SRAM_MODEL]
    os.makedirs(args.work, exist_ok=True)

    # outputs by kind
    ports = top_ports(args.netlist[-1], args.level)
    if not ports:
        raise RuntimeError(f"no module {args.level} with ports in {args.netlist[-1]}")
    outputs = [name for direction, name, _ in ports if direction == "output"]
    for name in outputs:
        if name not in CONTROL[args.level] and name not in DATA[args.level]:
            failures.append(f"output {name} is listed neither as control nor as data")
    for name in CONTROL[args.level]:
        if name not in outputs:
            failures.append(f"control output {name} is not a port of {args.level}")
    if failures:
        return lines, failures

    # cell models
    cells = set()
    for path in args.netlist:
        cells.update(netlist_cells(path))
    wrappers = os.path.join(args.work, "threshold_wrappers.v")
    missing = write_wrappers(wrappers, cells - defined_modules(models + args.netlist), models)
    if missing:
        raise RuntimeError(f"no model for {len(missing)} cells, e.g. {', '.join(missing[:5])}")

    # simulation
    testbench = os.path.join(args.work, "reset_sim_tb.v")
    write_testbench(testbench, args.level, ports, args.cycles)
    binary = os.path.join(args.work, "reset_sim.vvp")
    compile_log = os.path.join(args.work, "iverilog.log")
    if run(["iverilog", "-o", binary, "-s", "reset_sim_tb", testbench, wrappers] + models + args.netlist,
           compile_log, args.timeout) != 0:
        raise RuntimeError(f"iverilog failed, see {compile_log}")
    sim_log = os.path.join(args.work, "vvp.log")
    status = run(["vvp", "-n", binary], sim_log, args.timeout)
    os.remove(binary)
    if status != 0:
        raise RuntimeError(f"vvp failed, see {sim_log}")

    results = {}
    with open(sim_log) as handle:
        for line in handle:
            match = re.match(r"RESULT (\w+) (\d+) (-?\d+) (\d+) (\S+)$", line.strip())
            if match:
                results[match.group(1)] = match.groups()[1:]
    lines.append(f"{args.level}: reset for {RESET_CYCLES} cycles, then {args.cycles} cycles with idle inputs, "
                 f"outputs checked from cycle {SETTLE_CYCLES}")
    lines.append(f"{'control output':<16} {'unknown':>7} {'first':>6} {'active':>7}  last value")
    for name in CONTROL[args.level]:
        if name not in results:
            failures.append(f"no result for {name} in {sim_log}")
            continue
        unknown, first, active, value = results[name]
        lines.append(f"{name:<16} {unknown:>7} {first:>6} {active:>7}  {value}")
        if int(unknown) > 0:
            failures.append(f"{name} is unknown in {unknown} cycles, first in cycle {first}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=tuple(CONTROL))
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlists in order, the level's own last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    name = f"reset_sim {args.level}"
    try:
        lines, failures = check(args)
    except Exception as error:
        print(f"{name}: cannot check: {error}")
        print(f"{name}: FAIL")
        return 1
    print("\n".join(lines))
    for message in failures:
        print(f"FAIL {message}")
    print(f"{name}: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
