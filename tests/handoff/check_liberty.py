import bisect
import os
import re
import subprocess
import sys
import tempfile

level = os.environ["LEVEL"]
corner = os.environ["CORNER"]
view = os.environ["VIEW"]
name = f"check_liberty {level} {os.environ['STEPPING']} {corner}"

# Agreement asked of the view, in ps. The view is written by the same timer
# on the same netlist and parasitics, so only rounding may part them.
INPUT_TOLERANCE = 0.5
OUTPUT_TOLERANCE = 0.5
INPUT_SAMPLE = 20
OUTPUT_SAMPLE = 12
# The top's resets have a bound of their own and no hold check.
SKIPPED = {"rst_n", "reg_rst_n"}


def fail(message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


# VIEW
pins = {}
pin = timing = group = None
with open(view) as handle:
    for line in handle:
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = pins.setdefault(match[1], {"direction": None, "arcs": []})
        elif pin is not None and (match := re.match(r"\s*direction : (\w+);", line)):
            pin["direction"] = match[1]
        elif pin is not None and re.match(r"\s*timing\(\)", line):
            timing = {"groups": {}}
            pin["arcs"].append(timing)
        elif timing is not None and (match := re.match(r'\s*related_pin : "([^"]+)";', line)):
            timing["related"] = match[1]
        elif timing is not None and (match := re.match(r"\s*timing_type : (\w+);", line)):
            timing["type"] = match[1]
        elif timing is not None and (match := re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)):
            group = timing["groups"].setdefault(match[1], {})
        elif group is not None and (match := re.match(r'\s*index_1\("([^"]*)"\);', line)):
            group["index"] = numbers(match[1])
        elif group is not None and (match := re.match(r'\s*values\((.*)\);', line)):
            rows = re.findall(r'"([^"]*)"', match[1])
            if len(rows) != 1:
                fail(f"a table of {len(rows)} rows in {view}, only scalars and one row are read: {line.strip()}")
            group["values"] = numbers(rows[0])
            group = None


def arc(pin, kind):
    found = [timing for timing in pins[pin]["arcs"] if timing.get("type") == kind]
    return found[0] if len(found) == 1 else None


inputs = sorted(pin for pin, data in pins.items()
                if data["direction"] == "input" and pin not in SKIPPED and arc(pin, "setup_rising") and arc(pin, "hold_rising")
                and arc(pin, "setup_rising")["related"] == "clk" and arc(pin, "hold_rising")["related"] == "clk")
outputs = sorted(pin for pin, data in pins.items()
                 if data["direction"] == "output" and arc(pin, "rising_edge") and arc(pin, "rising_edge")["related"] == "clk")
if len(inputs) < INPUT_SAMPLE or len(outputs) < OUTPUT_SAMPLE:
    fail(f"{len(inputs)} inputs and {len(outputs)} outputs with arcs from clk in {view}")


# SAMPLE
# Evenly spaced in name order, and the worst of each kind.
def spread(names, count):
    return [names[round(i * (len(names) - 1) / (count - 1))] for i in range(count)]


def scalar(pin, kind, group):
    return arc(pin, kind)["groups"][group]["values"][0]


def table(pin, group):
    return arc(pin, "rising_edge")["groups"][group]


sample_inputs = spread(inputs, INPUT_SAMPLE)
sample_inputs.append(max(inputs, key=lambda pin: scalar(pin, "setup_rising", "rise_constraint")))
sample_inputs.append(max(inputs, key=lambda pin: scalar(pin, "hold_rising", "rise_constraint")))
sample_outputs = spread(outputs, OUTPUT_SAMPLE)
sample_outputs.append(max(outputs, key=lambda pin: table(pin, "cell_rise")["values"][0]))
sample_inputs = sorted(set(sample_inputs))
sample_outputs = sorted(set(sample_outputs))

def braced(text):
    return "{" + text + "}"


# FLAT TIMING
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as samples:
    samples.write("set inputs {" + " ".join(braced(f"{braced(pin)} clk") for pin in sample_inputs) + "}\n")
    samples.write("set outputs {" + " ".join(braced(f"{braced(pin)} clk") for pin in sample_outputs) + "}\n")
environment = dict(os.environ, SAMPLES=samples.name, SDC_VIEWS="1")
command = os.environ["STA"].split() + ["-no_init", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "flat_arcs.tcl")]
run = subprocess.run(command, env=environment, capture_output=True, text=True)
os.unlink(samples.name)
if run.returncode != 0:
    print(run.stdout[-3000:], run.stderr[-3000:])
    fail(f"sta ended with {run.returncode}")

flat = {}
period = None
for line in run.stdout.splitlines():
    words = line.split()
    if words[:1] == ["period"]:
        period = float(words[1])
    elif words[:1] in (["derated"], ["nominal"]) and words[1:2] == ["input"]:
        if words[-1] == "none":
            fail(f"flat timing found no path at {' '.join(words[:-1])}")
        flat[tuple(words[:-1])] = float(words[-1])
    elif words[:1] in (["derated"], ["nominal"]) and words[1:2] == ["output"]:
        if "none" in words:
            fail(f"flat timing found no path or load at {' '.join(words[:4])}")
        flat[tuple(words[:4])] = [float(value) for value in words[4:]]
if period is None:
    fail("sta printed no clock period")


def flat_figure(*key):
    if key not in flat:
        fail(f"no flat figure for {' '.join(key)}")
    return flat[key]


# COMPARE
# The view against flat timing without derates; the derated flat figures
# show what the SDC's derates add on top of the view. A clock-to-output table
# holds the port net's own wire and pins, so it is read at the load outside
# the block plus that net's load; the flat run has no load outside. A parent
# that reads the table at its own load alone is early by the net's share,
# given for the SDC's 3 fF.
OUTSIDE_LOAD = 3.0


def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


misses = []
worst = {"input": 0.0, "output": 0.0}
derate = {"input": 0.0, "output": 0.0}
early = 0.0


def compare(group, kind, pin, edge, view_value, flat_value, derated_value, net_share=None):
    global early
    difference = view_value - flat_value
    tolerance = INPUT_TOLERANCE if group == "input" else OUTPUT_TOLERANCE
    worst[group] = max(worst[group], abs(difference))
    derate[group] = max(derate[group], derated_value - flat_value)
    marker = ""
    if abs(difference) > tolerance:
        marker = "  over"
        misses.append(f"{kind} {pin} {edge} {difference:+.2f} ps")
    extra = ""
    if net_share is not None:
        early = max(early, net_share)
        extra = f"{net_share:.2f}"
    print(f"{kind:<16} {pin:<22} {edge:<5} {view_value:>9.2f} {flat_value:>9.2f} {difference:>10.2f} {derated_value:>10.2f} {extra:>14}{marker}")


print(f"{'arc':<16} {'port':<22} {'edge':<5} {'view ps':>9} {'flat ps':>9} {'difference':>10} {'derated ps':>10} {'net share ps':>14}")
for pin in sample_inputs:
    for edge, group in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
        compare("input", "setup", pin, edge, scalar(pin, "setup_rising", group),
                period - flat_figure("nominal", "input", pin, edge, "max"),
                period - flat_figure("derated", "input", pin, edge, "max"))
        compare("input", "hold", pin, edge, scalar(pin, "hold_rising", group),
                -flat_figure("nominal", "input", pin, edge, "min"),
                -flat_figure("derated", "input", pin, edge, "min"))
for pin in sample_outputs:
    for edge in ("rise", "fall"):
        data = table(pin, f"cell_{edge}")
        arrival, load = flat_figure("nominal", "output", pin, edge)
        derated = flat_figure("derated", "output", pin, edge)[0]
        share = (interpolate(data["index"], data["values"], OUTSIDE_LOAD + load)
                 - interpolate(data["index"], data["values"], OUTSIDE_LOAD))
        compare("output", "clock to output", pin, edge, interpolate(data["index"], data["values"], load), arrival, derated, share)

summary = (f"{len(sample_inputs)} inputs (setup and hold) within {worst['input']:.2f} ps and "
           f"{len(sample_outputs)} outputs (clock to output) within {worst['output']:.2f} ps of flat timing "
           f"on the netlist and SPEF without derates; read at {OUTSIDE_LOAD:.0f} fF without the port net's own load, outputs are up to {early:.1f} ps early; "
           f"the SDC's derates add up to {derate['input']:.1f} ps (inputs) and {derate['output']:.1f} ps (outputs)")
if misses:
    fail(f"{len(misses)} arcs off, the first {misses[0]}; {summary}")
print(f"{name}: PASS, {summary}")
