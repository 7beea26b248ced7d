import argparse
import csv
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Failure(Exception):
    pass


# CHAIN MAP
# The flow's scan_chains.tsv: chain, position, instance, clock, inverted. A chain's length is its row count, and
# its positions must run from 0 without a gap.
def read_chain_map(path):
    if not os.path.exists(path):
        raise Failure(f"no chain map {path}")
    positions = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:3] != ["chain", "position", "instance"]:
            raise Failure(f"{path}: the header is {header}, not chain, position, instance, ...")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header) or not row[0].isdigit() or not row[1].isdigit():
                raise Failure(f"{path} line {number}: cannot read {row}")
            positions.setdefault(int(row[0]), []).append(int(row[1]))
    if not positions:
        raise Failure(f"{path} maps no chain")
    lengths = {}
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            raise Failure(f"{path}: the positions of chain {chain} do not run from 0 to {len(found) - 1}")
        lengths[chain] = len(found)
    return lengths


# NETLIST
def read_ports(path, module):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+\\?{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width)
    if not ports:
        raise Failure(f"{path}: module {module} declares no port")
    return ports


def read_masters(paths):
    masters = {}
    modules = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.)", re.M)
    for path in paths:
        text = open(path).read()
        modules.update(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", text, re.M))
        for master, _, first in instance.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connected = masters.get(master, False) or first != ")"
            masters[master] = connected
    return {m: c for m, c in masters.items() if m not in modules}


# CELL MODELS
# The platform's cell models are RVT only and hold primitives that the simulator rejects, so the models are
# built from each flavour's Liberty at run time. Liberty gives no function for the clock gate, which gets its own
# model below.
def build_cell_models(platform, flavours, folder):
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            found = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            found = [f for f in found if not f.endswith("_FAKE.lib")]
            if len(found) != 1:
                raise Failure(f"expected one {group} {FLAVOURS[flavour]} typical Liberty in {platform}, found {found}")
            libraries.append(found[0])
    output = os.path.join(folder, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries) + f"write_verilog -noattr {output}\n"
    with open(os.path.join(folder, "cells.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", os.path.join(folder, "cells.ys")], os.path.join(folder, "cells.log"), "cell models")
    return output


def clock_gate_model(name):
    return (
        f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
        "  reg open_latch;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK)\n"
        "      open_latch = ENA | SE;\n"
        "  assign GCLK = CLK & open_latch;\n"
        "endmodule\n"
    )


def run(command, log, what, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{what} failed ({command[0]} exit {result.returncode}), log {log}:\n" + "\n".join(tail))


# HARNESS
# Clocks follow the bench's shift clock, the named controls and resets are held high, every other input low.
def write_harness(path, level, ports, chains, clocks, high):
    lines = [
        "module scan_shift_dut (",
        "  input clock,",
        f"  input [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {level} dut (",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name in high:
            connections.append(f"    .{name}({width}'b{'1' * width})")
        else:
            connections.append(f"    .{name}({width}'b0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's final netlist, then those of its blocks")
    parser.add_argument("--chains", required=True, help="the level's chain map from the flow")
    parser.add_argument("--slice-chains", help="the slice's chain map; chains 8s to 8s+7 of the level run through slice s")
    parser.add_argument("--slices", type=int, default=0)
    parser.add_argument("--clock", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--high", nargs="*", default=[], help="scan controls and resets held high")
    parser.add_argument("--models", nargs="*", default=[], help="models of the SRAMs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        for path in args.netlist + args.models:
            if not os.path.exists(path):
                raise Failure(f"{path} does not exist")
        os.makedirs(args.out, exist_ok=True)

        # chain lengths
        lengths = read_chain_map(args.chains)
        if args.slice_chains:
            per_slice = read_chain_map(args.slice_chains)
            count = len(per_slice)
            if sorted(per_slice) != list(range(count)):
                raise Failure(f"{args.slice_chains} does not hold chains 0 to {count - 1}")
            # A slice chain can pass top flops on its way, which the level's map lists under the same chain.
            for index in range(args.slices):
                for chain, length in per_slice.items():
                    lengths[index * count + chain] = lengths.get(index * count + chain, 0) + length

        ports = read_ports(args.netlist[0], args.level)
        for name in ("scan_in", "scan_out", *args.clock, *args.high):
            if name not in ports:
                raise Failure(f"{args.level} has no port {name}")
        chains = ports["scan_in"][1]
        if ports["scan_out"][1] != chains:
            raise Failure(f"scan_in has {chains} bits and scan_out {ports['scan_out'][1]}")
        if sorted(lengths) != list(range(chains)):
            unmapped = sorted(set(range(chains)) - set(lengths))
            extra = sorted(set(lengths) - set(range(chains)))
            raise Failure(f"the maps do not cover scan_in[{chains - 1}:0]: unmapped {unmapped}, beyond the ports {extra}")

        # models
        masters = read_masters(args.netlist)
        flavours = sorted({m.rsplit("_", 1)[1] for m in masters if re.search(r"_ASAP7_75t_(SL|L|R)$", m)})
        cells = build_cell_models(args.platform, flavours, args.out)
        defined = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", open(cells).read(), re.M))
        for model in args.models:
            defined.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
        extra = []
        for master, connected in sorted(masters.items()):
            if master in defined:
                continue
            if master.startswith("ICG"):
                extra.append(clock_gate_model(master))
            elif not connected:
                extra.append(f"module {master};\nendmodule\n")
            else:
                raise Failure(f"no model for {master}")
        extra_models = os.path.join(args.out, "extra_cells.v")
        with open(extra_models, "w") as handle:
            handle.write("\n".join(extra))

        # bench
        harness = os.path.join(args.out, "scan_shift_dut.v")
        write_harness(harness, args.level, ports, chains, set(args.clock), set(args.high))
        lengths_file = os.path.join(args.out, "lengths.txt")
        with open(lengths_file, "w") as handle:
            handle.write("\n".join(str(lengths[chain]) for chain in range(chains)) + "\n")
        print(f"SCAN {args.level}: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
              f"{sum(lengths.values())} in all")

        build = os.path.join(args.out, "obj")
        command = [
            "verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
            "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", "-Mdir", build, "-o", "scan_shift_sim",
            os.path.join(HERE, "scan_shift_tb.sv"), harness, cells, extra_models, *args.models, *args.netlist,
        ]
        run(command, os.path.join(args.out, "build.log"), "the bench's build")

        simulation = os.path.join(args.out, "simulation.log")
        run([os.path.join(build, "scan_shift_sim"), "+verilator+rand+reset+2", f"+lengths={lengths_file}"],
            simulation, "the simulation")
        lines = [line for line in open(simulation).read().splitlines() if line.startswith("SCAN")]
        for line in lines:
            if line.startswith("SCAN FAIL") or line.startswith("SCAN PASS"):
                print(line)
        if not any(line.startswith("SCAN PASS") for line in lines):
            if not any(line.startswith("SCAN FAIL") for line in lines):
                raise Failure(f"the simulation gave no verdict, log {simulation}")
            return 1
        return 0
    except (Failure, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
