import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeregfile_128x64.sv"]
PARTITIONS = {"vse": ["vse_lane", "vse_merge"]}

# Chains of the top that run through a partition, as the specification numbers them
TOP_PARTITION_CHAINS = {0: "vse_lane", 1: "vse_lane", 2: "vse_lane", 3: "vse_lane", 4: "vse_merge"}

FILL = "01101001"
GAP = 8


class ScanError(Exception):
    pass


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


# NETLISTS
# With a stepping, each level's final database of that stepping and nothing else: stepping
# A's top is its closure ECO (vse_a), stepping B's levels are their ECOs (<level>_b).
def final_database(level, stepping):
    folder = level + "_b" if stepping == "B" else "vse_a" if level == "vse" else level
    path = os.path.join(ROOT, "build", folder, "6_final.odb")
    if not os.path.exists(path):
        raise ScanError(f"{level} has no final database of stepping {stepping} (build/{folder}/6_final.odb)")
    return path


def level_database(level, stepping=None):
    if stepping:
        return final_database(level, stepping)
    for stage in ("6_final.odb", "5_place.odb"):
        path = os.path.join(ROOT, "build", level, stage)
        if os.path.exists(path):
            return path
    raise ScanError(f"{level} has no placed database (build/{level}/5_place.odb)")


def write_netlist(level, out, stepping=None):
    odb = level_database(level, stepping)
    netlist = os.path.join(out, f"{level}.v")
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
        env = dict(os.environ, ODB=odb, NETLIST=netlist)
        run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")],
            os.path.join(out, f"write_{level}.log"), env=env)
    return netlist


def module_ports(netlist, module):
    text = open(netlist).read()
    found = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ScanError(f"{netlist} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                                found.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def masters(netlists):
    used = set()
    for netlist in netlists:
        for name in re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", open(netlist).read(), re.M):
            used.add(name)
    return used


# CELL MODELS
# The kit gives Verilog for RVT only. The other flavours have the same function, so their
# modules are renamed copies. The UDPs are written once. Flops and latches get 10 ps from
# clock to output: with none, Verilator lets a flop behind a clock gate or a clock buffer
# take the value that a flop on the ungated clock loaded at the same edge, and a chain
# then shifts through two stages at once.
def cell_models(used, out):
    texts = {}
    for name in CELL_FILES:
        path = os.path.join(STDCELL, name)
        if not os.path.exists(path):
            raise ScanError(f"cell model {path} is missing")
        texts[name] = open(path).read()
    primitives = {}
    for text in texts.values():
        for block in re.findall(r"^primitive\s+\w+.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    files = [os.path.join(out, "cells_primitives.v")]
    with open(files[0], "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    defined = set()
    for flavour in sorted({name.rsplit("_", 1)[1] for name in used}):
        path = os.path.join(out, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            for name, text in texts.items():
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, text, flags=re.M)
                if "_SEQ_" in name:
                    text = re.sub(r"^(\s+)buf \(", r"\1buf #(0.01) (", text, flags=re.M)
                handle.write(text)
                defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))
        files.append(path)
    missing = sorted(used - defined)
    if missing:
        raise ScanError("no model for " + ", ".join(missing))
    return files


# CHAINS
def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"in": fields[2], "out": fields[3], "clock": fields[4],
                               "length": int(fields[5]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(fields[0])
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}: chain {number} names {len(chain['flops'])} flops, "
                            f"its header {chain['length']}")
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def scan_flop_count(netlist, module):
    text = open(netlist).read()
    found = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ScanError(f"{netlist} has no module {module}")
    body = found.group(1)
    return len(re.findall(r"^\s*SDF\w+_ASAP7_75t_[A-Z]+\s", body, re.M))


def level_chains(level, netlists):
    chains_file = os.path.join(ROOT, "build", level, "scan_chains.txt")
    if not os.path.exists(chains_file):
        raise ScanError(f"{chains_file} is missing")
    own = read_chains(chains_file)
    own_flops = scan_flop_count(netlists[level], level)
    listed = sum(chain["length"] for chain in own.values())
    if listed != own_flops:
        raise ScanError(f"{level}: the chains hold {listed} flops, the netlist has {own_flops} scan flops")
    expected = {}
    if level in PARTITIONS:
        for number, partition in TOP_PARTITION_CHAINS.items():
            inner = read_chains(os.path.join(ROOT, "build", partition, "scan_chains.txt"))
            expected[number] = {"in": f"scan_in[{number}]", "out": f"scan_out[{number}]",
                                "clock": "clk", "length": inner[0]["length"]}
    expected.update(own)
    return expected


# BENCH
def port_bit(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def write_wrapper(level, ports, chains, path):
    order = sorted(chains)
    inputs = {}
    outputs = {}
    for index, number in enumerate(order):
        name, bit = port_bit(chains[number]["in"])
        inputs.setdefault(name, {})[bit] = index
        name, bit = port_bit(chains[number]["out"])
        outputs.setdefault(name, {})[bit] = index
    clocks = {chain["clock"] for chain in chains.values()}
    lines = ["module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic scan_en,",
             f"  input  logic [{len(order) - 1}:0] scan_in,",
             f"  output logic [{len(order) - 1}:0] scan_out",
             ");", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        if name in clocks:
            value = "clk"
        elif name == "scan_en":
            value = "scan_en"
        elif name in inputs:
            parts = [f"scan_in[{inputs[name][bit]}]" if bit in inputs[name] else "1'b0"
                     for bit in (range(bits - 1, -1, -1) if width else [None])]
            value = parts[0] if not width else "{" + ", ".join(parts) + "}"
        elif name in outputs:
            lines.append(f"  wire [{bits - 1}:0] {name}_bits;")
            for bit, index in outputs[name].items():
                lines.append(f"  assign scan_out[{index}] = {name}_bits[{bit if width else 0}];")
            value = f"{name}_bits"
        elif direction == "input":
            value = f"{bits}'b0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    for name in clocks | {"scan_en"}:
        if name not in ports:
            raise ScanError(f"{level} has no port {name}")
    lines += ["", f"  {level} level (", ",\n".join(connections), "  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return order


def shift_sequence(longest, index, chains):
    """Fill every chain with 0110 1001, then send a walking one through it with zeros around.

    Chain index gets the fill rotated by index and its one 3 * index cycles later, so that
    no two chains see the same sequence."""
    fill = [int(FILL[(i + index) % len(FILL)]) for i in range(longest + len(FILL))]
    walk = [0] * (GAP + 3 * index) + [1] + [0] * (3 * (chains - 1 - index) + longest + GAP)
    return fill + walk


# CHECK
def measured_length(sent, seen, longest):
    """Lengths d at which every output from d on is the input d cycles before, inverted for odd d."""
    fits = []
    for d in range(1, longest + 1):
        if all(seen[t] == sent[t - d] ^ (d & 1) for t in range(d, len(seen))):
            fits.append(d)
    return fits


def check_chain(number, chain, sent, seen):
    length = chain["length"]
    fits = measured_length(sent, seen, len(seen) - GAP - 1)
    if fits == [length]:
        return True, (f"chain {number}: {length} flops, {chain['in']} to {chain['out']} on "
                      f"{chain['clock']}, pattern and walking one as expected")
    if not fits:
        mismatches = [t for t in range(length, len(seen)) if seen[t] != sent[t - length] ^ (length & 1)]
        return False, (f"chain {number}: no chain length explains its output; for the expected "
                       f"{length} flops, {len(mismatches)} of {len(seen) - length} bits differ, "
                       f"first after {mismatches[0]} edges")
    return False, f"chain {number}: expected {length} flops, output fits a chain of {', '.join(map(str, fits))}"


def simulate_verilator(out, order, cycles, wrapper, sources, pattern, log, threads):
    binary = os.path.join(out, "obj", "scan_shift")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               f"-GCHAINS={len(order)}", f"-GCYCLES={cycles}", "-j", str(threads),
               "--Mdir", os.path.join(out, "obj"), "-o", "scan_shift",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               os.path.join(HERE, "scan_shift_tb.sv"), wrapper] + sources
    # Unoptimized C++: the shift takes seconds either way, and the compile is the run.
    run(command, os.path.join(out, "compile.log"))
    run([binary, f"+pattern={pattern}"], log)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's stitched chains")
    parser.add_argument("level", choices=["vse_lane", "vse_merge", "vse"])
    parser.add_argument("--netlist", help="netlist of the level, in place of the one from its database")
    parser.add_argument("--stepping", choices=["A", "B"],
                        help="shift the final netlists of this stepping (default the latest database of each level)")
    parser.add_argument("--out", help="work folder (default build/scan/LEVEL, or LEVEL_a and LEVEL_b with a stepping)")
    parser.add_argument("--threads", type=int, default=2, help="compile threads")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    arguments = parser.parse_args()

    level = arguments.level
    folder = level + ("_" + arguments.stepping.lower() if arguments.stepping else "")
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "scan", folder))
    os.makedirs(out, exist_ok=True)
    try:
        netlists = {}
        for name in PARTITIONS.get(level, []) + [level]:
            netlists[name] = write_netlist(name, out, arguments.stepping)
        if arguments.netlist:
            netlists[level] = os.path.abspath(arguments.netlist)
        chains = level_chains(level, netlists)
        used = masters(netlists.values())
        models = cell_models(used, out)

        wrapper = os.path.join(out, "scan_shift_dut.sv")
        order = write_wrapper(level, module_ports(netlists[level], level), chains, wrapper)
        longest = max(chain["length"] for chain in chains.values())
        sequences = [shift_sequence(longest, index, len(order)) for index in range(len(order))]
        cycles = len(sequences[0])
        pattern = os.path.join(out, "pattern.mem")
        with open(pattern, "w") as handle:
            for t in range(cycles):
                bits = [str(sequences[index][t]) for index in reversed(range(len(order)))]
                handle.write("".join(bits) + "\n")

        sources = models + [os.path.join(ROOT, path) for path in MACRO_MODELS] + list(netlists.values())
        log = os.path.join(out, "shift.log")
        if arguments.simulator == "icarus":
            binary = os.path.join(out, "scan_shift.vvp")
            run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-P", f"scan_shift_tb.CHAINS={len(order)}",
                 "-P", f"scan_shift_tb.CYCLES={cycles}", "-o", binary, os.path.join(HERE, "scan_shift_tb.sv"),
                 wrapper] + sources, os.path.join(out, "compile.log"))
            run(["vvp", "-n", binary, f"+pattern={pattern}"], log)
        else:
            simulate_verilator(out, order, cycles, wrapper, sources, pattern, log, arguments.threads)

        rows = [line.split()[1] for line in open(log) if line.startswith("SCAN ")]
        rows = [row for row in rows if row != "END"]
        if len(rows) != cycles:
            raise ScanError(f"{log}: {len(rows)} output samples, expected {cycles}")
        passed = True
        for index, number in enumerate(order):
            column = len(order) - 1 - index
            seen = [1 if row[column] == "1" else 0 if row[column] == "0" else -1 for row in rows]
            ok, text = check_chain(number, chains[number], sequences[index], seen)
            passed &= ok
            print(("pass " if ok else "FAIL ") + text)
    except ScanError as error:
        print(f"FAIL {level}: {error}")
        return 1
    verdict = "PASS" if passed else "FAIL"
    stepping = f" stepping {arguments.stepping}" if arguments.stepping else ""
    print(f"SCAN SHIFT {verdict} {level}{stepping}: {len(order)} chains, netlist {netlists[level]}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
