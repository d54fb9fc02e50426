import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
OUT = os.path.join(ROOT, "build", "formal", "qbus_pred_part")

RTL_FILES = ["vse_pkg.sv", "vse_clock_gate.sv", "vse_sequencer.sv", "vse_reg_file.sv", "vse_qbus_driver.sv"]
OWN_FILES = ["clock_gate_cell.sv", "pred_part_equiv.sv", "pred_part_equiv.sby"]
TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "yices-smt2"]

# LOAD CONDITION AND ITS COPIES
LOAD = "    if (piece_valid) begin\n      pred_part <= piece_part;\n    end\n"
COPIES = {
    "pred_part_inverted.sv": "    if (!piece_valid) begin\n      pred_part <= piece_part;\n    end\n",
    "pred_part_stuck.sv": "    if (1'b0) begin\n      pred_part <= piece_part;\n    end\n",
}

# Each task, the status that it must end with, and the copy that it reads.
TASKS = [
    ("prove", "PASS", "pred_part_inverted.sv"),
    ("bmc", "FAIL", "pred_part_stuck.sv"),
]

# sby stops each task after the timeout in its file (300 s). This limit only catches a
# tool that hangs.
WALL_SECONDS = 420


class FormalError(Exception):
    pass


def write_copies():
    source = os.path.join(ROOT, "rtl", "vse_qbus_driver.sv")
    text = open(source).read()
    header = re.compile(r"^module vse_qbus_driver$", re.M)
    if len(header.findall(text)) != 1:
        raise FormalError(f"'module vse_qbus_driver' is not found exactly once in {source}")
    load_pattern = re.compile("^" + re.escape(LOAD), re.M)
    found = list(load_pattern.finditer(text))
    if len(found) != 1:
        raise FormalError(f"the pred_part load is not found exactly once in {source}:\n{LOAD}")
    line = text.count("\n", 0, found[0].start()) + 1
    renamed = header.sub("module vse_qbus_driver_mutant", text)
    for name, load in COPIES.items():
        copy = load_pattern.sub(lambda match: load, renamed)
        if len(re.findall("^" + re.escape(load), copy, re.M)) != 1 or load_pattern.search(copy):
            raise FormalError(f"{name}: the substitution did not take")
        with open(os.path.join(OUT, name), "w") as handle:
            handle.write(copy)
    return line


def run_task(task, expected):
    workdir = os.path.join(OUT, f"pred_part_equiv_{task}")
    log = os.path.join(OUT, f"{task}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sby", "-f", "-j", "1", "pred_part_equiv.sby", task], cwd=OUT,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=WALL_SECONDS)
        except subprocess.TimeoutExpired:
            raise FormalError(f"{task}: sby still running after {WALL_SECONDS} s, see {log}")
    seconds = time.monotonic() - start
    text = open(log).read()

    # Ports of the harness that do not match the RTL's widths are resized with only a warning.
    design_log = os.path.join(workdir, "model", "design.log")
    if os.path.exists(design_log) and "Resizing cell port" in open(design_log).read():
        raise FormalError(f"{task}: a port width of pred_part_equiv.sv differs from the RTL, see {design_log}")

    status_file = os.path.join(workdir, "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "none"
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    if status != expected or not done or done.group(1) != expected or result.returncode != 0:
        raise FormalError(f"{task}: status {status}, sby exit {result.returncode}, expected {expected}, see {log}")
    if task == "bmc":
        failed = re.search(r"failed assertion .* at (pred_part_equiv\.sv:\S+) step (\d+)", text)
        if not failed or "counterexample trace" not in text:
            raise FormalError(f"bmc: no counterexample on a comparison of pred_part_equiv.sv, see {log}")
        return f"{status} in {seconds:.0f} s, {failed.group(1)} fails at step {failed.group(2)}"
    return f"{status} in {seconds:.0f} s"


def main():
    try:
        missing = [tool for tool in TOOLS if shutil.which(tool) is None]
        if missing:
            raise FormalError(f"missing {' '.join(missing)}")
        shutil.rmtree(OUT, ignore_errors=True)
        os.makedirs(OUT)
        for name in RTL_FILES:
            shutil.copy(os.path.join(ROOT, "rtl", name), OUT)
        for name in OWN_FILES:
            shutil.copy(os.path.join(HERE, name), OUT)
        line = write_copies()
        print(f"pred_part load at rtl/vse_qbus_driver.sv:{line}")
        for task, expected, copy in TASKS:
            print(f"{task} ({copy}): {run_task(task, expected)}")
    except FormalError as error:
        print(f"FORMAL FAIL qbus_pred_part: {error}")
        return 1
    print(f"FORMAL PASS qbus_pred_part: {OUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
