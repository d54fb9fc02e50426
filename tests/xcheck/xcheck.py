import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import scan_shift  # noqa: E402

STDCELL_SEQ = os.path.join(scan_shift.STDCELL, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
PARTITIONS = ["vse_lane", "vse_merge"]


class XcheckError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise XcheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


# Icarus 13 cannot parse the implication operator of concurrent assertions, even with
# -gno-assertions, so the copies it reads have them taken out. They carry no function.
def without_concurrent_assertions(text):
    out = []
    index = 0
    pattern = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b", re.M)
    while True:
        found = pattern.search(text, index)
        if not found:
            out.append(text[index:])
            return "".join(out)
        out.append(text[index:found.start()])
        depth = 0
        position = text.index("(", found.end())
        while True:
            character = text[position]
            depth += character == "("
            depth -= character == ")"
            position += 1
            if depth == 0:
                break
        end = text.index(";", position) + 1
        out.append("\n" * text.count("\n", found.start(), end))
        index = end


def rtl_sources(rtl_dir, out):
    design = json.load(open(os.path.join(ROOT, "designs", "vse.json")))
    copies = []
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    for path in design["files"]:
        source = os.path.join(rtl_dir, os.path.relpath(path, "rtl"))
        if not os.path.exists(source):
            raise XcheckError(f"{source} is missing")
        copy = os.path.join(out, "rtl", os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(without_concurrent_assertions(open(source).read()))
        copies.append(copy)
    models = [os.path.join(rtl_dir, "models", name) for name in ("fakeram7_64x256.sv", "fakeregfile_128x64.sv")]
    return models + [STDCELL_SEQ] + copies


def netlist_sources(out):
    netlists = {}
    for level in PARTITIONS + ["vse"]:
        path = os.path.join(ROOT, "build", level, "1_synth.v")
        if not os.path.exists(path):
            raise XcheckError(f"{path} is missing")
        netlists[level] = path
    models = scan_shift.cell_models(scan_shift.masters(netlists.values()), out)
    macros = [os.path.join(ROOT, path) for path in scan_shift.MACRO_MODELS]
    return models + macros + list(netlists.values())


def main():
    parser = argparse.ArgumentParser(description="Four-state idle simulation of vse after both resets")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL to simulate")
    parser.add_argument("--netlist", action="store_true",
                        help="simulate build/vse/1_synth.v with the partitions' netlists in place of the RTL")
    parser.add_argument("--out", help="work folder (default build/xcheck/rtl or build/xcheck/netlist)")
    arguments = parser.parse_args()

    kind = "netlist" if arguments.netlist else "rtl"
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "xcheck", kind))
    os.makedirs(out, exist_ok=True)
    try:
        sources = netlist_sources(out) if arguments.netlist else rtl_sources(os.path.abspath(arguments.rtl), out)
        binary = os.path.join(out, "xcheck.vvp")
        run(["iverilog", "-g2012", "-gno-assertions", "-s", "vse_xcheck_tb", "-o", binary,
             os.path.join(HERE, "vse_xcheck_tb.sv")] + sources, os.path.join(out, "compile.log"))
        log = os.path.join(out, "xcheck.log")
        run(["vvp", "-n", binary], log)
    except XcheckError as error:
        print(f"XCHECK FAIL {kind}: {error}")
        return 1
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    passed = any(line.startswith("XCHECK PASS") for line in lines) and not any(
        line.startswith("XCHECK FAIL") for line in lines)
    print(f"XCHECK {'PASS' if passed else 'FAIL'} {kind}: log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
