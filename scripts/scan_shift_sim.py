#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = [os.path.join(ROOT, "tests", "models", name)
          for name in ("asap7_scan_cells.v", "asap7_icg.v", "fakeram_256x128.v")]
EXTRA_BITS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-30:]), end="")
        sys.exit(f"{command[0]} failed, see {log}")


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    openroad = os.environ.get("OPENROAD", "openroad")
    run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4", script],
        os.path.join(work, "write_netlist.log"))


# chain lengths and flop names by scan port bit
def read_chains(path):
    chains = {}
    port = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\d+)$", line.strip())
            if match:
                port = int(match.group(1))
                chains[port] = (int(match.group(2)), [])
            elif port is not None and line.startswith("  "):
                chains[port][1].append(line.strip().replace("\\", ""))
    if not chains:
        sys.exit(f"no chains listed in {path}")
    for port, (length, flops) in chains.items():
        if length != len(flops):
            sys.exit(f"chain {port} lists {len(flops)} flops for a length of {length}")
    return chains


def netlist_cells(netlist):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                connected = not match.group(3).strip().startswith(")")
                cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def top_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    ports.append((match.group(1), match.group(5), width))
    return ports


# A hardened block is replaced by a stand-in that passes each scan_in bit to its
# scan_out bit through one inverting register, as one scan flop would, and drives its
# other outputs low. Its pins come from the block's LEF.
def write_block_stand_in(path, name, lef):
    pins = {}
    inside = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                inside = words[1]
            elif inside and words[:1] == ["DIRECTION"]:
                match = re.match(r"(\w+)(\[(\d+)\])?$", inside)
                if not match:
                    sys.exit(f"{lef}: pin {inside} has an unexpected name")
                base = match.group(1)
                index = int(match.group(3)) if match.group(3) else None
                entry = pins.setdefault(base, {"direction": words[1].lower(), "bits": set()})
                if index is not None:
                    entry["bits"].add(index)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == inside:
                inside = None
    for needed in ("clk", "scan_in", "scan_out"):
        if needed not in pins:
            sys.exit(f"{lef}: no {needed} pin")
    if pins["scan_in"]["bits"] != pins["scan_out"]["bits"]:
        sys.exit(f"{lef}: scan_in and scan_out bits differ")
    lines = [f"module {name} ({', '.join(sorted(pins))});"]
    for base, entry in sorted(pins.items()):
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        kind = "reg " if base == "scan_out" else ""
        lines.append(f"  {entry['direction']} {kind}{width}{base};")
    for base, entry in sorted(pins.items()):
        if entry["direction"] == "output" and base != "scan_out":
            lines.append(f"  assign {base} = '0;")
    lines.append("  always @(posedge clk)")
    lines.append("    scan_out <= ~scan_in;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Reconnect the scan input of the middle flop of a chain to the scan input of the flop
# before it, so that the chain skips one flop.
def break_chain(netlist, broken, flops):
    middle = len(flops) // 2
    wanted = {flops[middle - 1]: "before", flops[middle]: "middle"}
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
        if match.group(1) in wanted:
            si = re.search(r"\.SI\(([^()]*)\)", match.group(2))
            found[wanted[match.group(1)]] = (match.start(2) + si.start(1), match.start(2) + si.end(1), si.group(1))
    if len(found) != 2:
        sys.exit(f"flops {flops[middle - 1]} and {flops[middle]} not found in {netlist}")
    start, end, _ = found["middle"]
    text = text[:start] + found["before"][2] + text[end:]
    with open(broken, "w") as handle:
        handle.write(text)
    return flops[middle]


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# combinational cells from the Liberty functions of the slow corner
def liberty_models(names):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    wanted = set(names)
    models = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell \((\w+)\)", text, re.M):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = []
            for pin in re.finditer(r"^\s*pin \((\w+)\)\s*\{(.*?)^\s{4}\}", body, re.M | re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2)).group(1)
                function = re.search(r'\bfunction : "([^"]*)";', pin.group(2))
                pins.append((pin.group(1), direction, function.group(1) if function else None))
            models[name] = pins
    return models


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unsupported function {function}")
    return text


def write_cell_models(path, models):
    with open(path, "w") as handle:
        for name, pins in sorted(models.items()):
            handle.write(f"module {name} ({', '.join(pin for pin, _, _ in pins)});\n")
            for pin, direction, _ in pins:
                handle.write(f"  {direction} {pin};\n")
            for pin, direction, function in pins:
                if direction == "output":
                    if function is None:
                        raise ValueError(f"{name}/{pin} has no function")
                    handle.write(f"  assign {pin} = {expression(function)};\n")
            handle.write("endmodule\n\n")


def write_testbench(path, top, ports, chains_by_port, seed):
    generator = random.Random(seed)
    scan_ports = sorted(chains_by_port)
    lengths = [chains_by_port[port] for port in scan_ports]
    patterns = []
    for length in lengths:
        bits = [generator.randint(0, 1) for _ in range(length + EXTRA_BITS)]
        patterns.append(bits)
    cycles = max(lengths) + EXTRA_BITS
    chains = len(lengths)

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        declaration = f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};"
        lines.append(declaration)
        connections.append(f".{name}({name})")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{chains}];")
    lines.append(f"  int port [{chains}];")
    lines.append(f"  int length [{chains}];")
    lines.append(f"  int errors [{chains}];")
    lines.append(f"  int checked [{chains}];")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for chain, (length, bits) in enumerate(zip(lengths, patterns)):
        value = "".join(str(bit) for bit in reversed(bits)).rjust(cycles, "0")
        lines.append(f"    pattern[{chain}] = {cycles}'b{value};")
        lines.append(f"    port[{chain}] = {scan_ports[chain]};")
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    checked[{chain}] = 0;")
    for direction, name, width in ports:
        if direction == "input" and name not in ("clk", "rst_n", "scan_en"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    clk = 0;",
        "    rst_n = 1;",
        "    scan_en = 1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {chains}; chain++)",
        "        scan_in[port[chain]] = cycle < length[chain] + " + str(EXTRA_BITS) + " ? pattern[chain][cycle] : 1'b0;",
        "      #5 clk = 1;",
        "      #1;",
        "      // bit k, applied before edge k, leaves the chain after edge k + length - 1",
        f"      for (int chain = 0; chain < {chains}; chain++) begin",
        "        automatic int bit_index = cycle - length[chain] + 1;",
        f"        if (bit_index >= 0 && bit_index <= {EXTRA_BITS}) begin",
        "          automatic logic expected = pattern[chain][bit_index] ^ length[chain][0];",
        "          checked[chain]++;",
        "          if (scan_out[port[chain]] !== expected) begin",
        "            if (errors[chain] == 0)",
        '              $display("chain %0d: bit %0d expected %b after %0d cycles, got %b", port[chain], bit_index, expected, length[chain], scan_out[port[chain]]);',
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "      #4 clk = 0;",
        "    end",
        f"    for (int chain = 0; chain < {chains}; chain++)",
        '      $display("CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d", port[chain], length[chain], checked[chain], errors[chain]);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--build", default=os.path.join("build", "llr_slice"))
    parser.add_argument("--top", default="llr_slice")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the stitched database")
    parser.add_argument("--work", help="simulation folder (default BUILD/scan_sim)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", nargs=2, metavar=("NAME", "LEF"),
                        help="replace the hardened block NAME by a one-stage stand-in built from LEF; "
                             "every other scan_in bit of the top is then checked as a chain of length 1")
    parser.add_argument("--break-chain", type=int, metavar="PORT",
                        help="skip one flop of this chain; the run passes only if exactly this chain fails")
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join(args.build, "scan_sim"))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # netlist
    netlist = args.netlist
    if netlist is None:
        netlist = os.path.join(work, f"{args.top}.v")
        write_netlist(os.path.abspath(os.path.join(args.build, "4_stitched.odb")), netlist, work)
    netlist = os.path.abspath(netlist)
    chains = read_chains(os.path.join(args.build, "reports", "scan_chains.txt"))
    broken_flop = None
    if args.break_chain is not None:
        if args.break_chain not in chains:
            sys.exit(f"chain {args.break_chain} is not listed")
        broken = os.path.join(work, f"{args.top}_broken.v")
        broken_flop = break_chain(netlist, broken, chains[args.break_chain][1])
        print(f"chain {args.break_chain}: scan input of {broken_flop} moved one flop back")
        netlist = broken
    written = time.time()

    # cell models
    cells = netlist_cells(netlist)
    models = list(MODELS)
    if args.block:
        stand_in = os.path.join(work, "block_stand_in.v")
        write_block_stand_in(stand_in, *args.block)
        models.append(stand_in)
    hand_written = defined_modules(models)
    generated = liberty_models(name for name in cells if name not in hand_written)
    empty = [name for name, connected in cells.items()
             if name not in hand_written and name not in generated and not connected]
    missing = sorted(set(cells) - hand_written - set(generated) - set(empty))
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    cell_models = os.path.join(work, "cell_models.v")
    write_cell_models(cell_models, generated)
    with open(cell_models, "a") as handle:
        for name in sorted(empty):
            handle.write(f"module {name} ();\nendmodule\n\n")

    # testbench
    ports = top_ports(netlist, args.top)
    if not ports:
        sys.exit(f"module {args.top} not found in {netlist}")
    lengths = {port: length for port, (length, _) in chains.items()}
    if args.block:
        width = sum(width for direction, name, width in ports if name == "scan_in")
        for port in range(width):
            lengths.setdefault(port, 1)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, args.top, ports, lengths, args.seed)

    # build and run
    verilator = os.environ.get("VERILATOR", "verilator")
    objects = os.path.join(work, "obj")
    run([verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "0", "--x-initial", "0", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
         "-j", "4", "--build-jobs", "4", "-CFLAGS", "-O1", "--Mdir", objects,
         testbench, netlist, cell_models] + models,
        os.path.join(work, "verilator.log"))
    built = time.time()
    result = subprocess.run([os.path.join(objects, "Vscan_shift_tb")], capture_output=True, text=True)
    finished = time.time()
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    passed = 0
    reported = {}
    for line in result.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) ERRORS (\d+)", line)
        if match:
            reported[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("chain "):
            print(line)
    failures = []
    for chain, length in sorted(lengths.items()):
        if chain not in reported:
            print(f"chain {chain}: no result")
            failures.append(chain)
            continue
        _, checked, errors = reported[chain]
        ok = errors == 0 and checked == EXTRA_BITS + 1 and result.returncode == 0
        print(f"chain {chain} length {length}: {'PASS' if ok else 'FAIL'} ({checked} bits checked, {errors} wrong)")
        passed += ok
        if not ok:
            failures.append(chain)
    print(f"{passed} passed, {len(failures)} failed")
    print(f"time: netlist {written - started:.0f} s, build {built - written:.0f} s, "
          f"simulation {finished - built:.1f} s")
    if args.break_chain is not None:
        if failures == [args.break_chain]:
            print(f"broken chain {args.break_chain} failed as it must, every other chain passed")
            return 0
        print(f"broken chain {args.break_chain}: expected it alone to fail, failed {failures}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
