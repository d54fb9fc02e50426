import gzip
import json
import re
import sys
from collections import defaultdict

stat_path, synchronizers_path, output_path, *liberty_paths = sys.argv[1:]

# CELL AREAS
area = {}
for path in liberty_paths:
    liberty = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for cell, value in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([0-9.]+)", liberty):
        area[cell] = float(value)

stat = json.load(open(stat_path))

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF)")

# COUNTS BY MODULE
units = defaultdict(lambda: defaultdict(float))
blocks = defaultdict(int)
for name, module in stat["modules"].items():
    unit = name.lstrip("\\").split("$")[0]
    units[unit]["instances"] += 1
    for cell, count in module["num_cells_by_type"].items():
        if CELL.search(cell):
            units[unit]["cells"] += count
            units[unit]["logic"] += 0 if BUFFER_OR_TIE.match(cell) else count
            units[unit]["flops"] += count if FLOP.match(cell) else 0
            units[unit]["area"] += count * area[cell]
        elif "\\" + cell not in stat["modules"]:
            blocks[cell] += count

top = next(name.lstrip("\\") for name in stat["modules"] if "$" not in name)
total = {key: sum(unit[key] for unit in units.values()) for key in ("cells", "logic", "flops", "area")}
synchronizer_flops = len(open(synchronizers_path).read().split())
scan_flops = total["flops"] - synchronizer_flops
scan_area = scan_flops * (area["SDFHx1_ASAP7_75t_R"] - area["DFFHQNx1_ASAP7_75t_R"])

# REPORT
lines = [f"Cells of {top} at synthesis: RVT, before the scan swap and repair", ""]
lines.append(f"{'module':<24}{'instances':>10}{'cells':>10}{'no buf/tie':>12}{'flops':>8}{'area um2':>11}")
for unit in sorted(units, key=lambda name: (name != top, -units[name]["cells"], name)):
    values = units[unit]
    lines.append(f"{unit:<24}{values['instances']:>10.0f}{values['cells']:>10.0f}"
                 f"{values['logic']:>12.0f}{values['flops']:>8.0f}{values['area']:>11.1f}")
lines.append(f"{'total':<24}{'':>10}{total['cells']:>10.0f}{total['logic']:>12.0f}"
             f"{total['flops']:>8.0f}{total['area']:>11.1f}")
lines.append("")
lines.append("Counts and areas are standard cells of each module without its submodules.")
lines.append("Black boxes: " + (", ".join(f"{count} {cell}" for cell, count in sorted(blocks.items())) or "none") + ".")
lines.append(f"The scan swap turns {scan_flops:.0f} flops into SDFHx1 and leaves {synchronizer_flops} "
             f"synchronizer flops plain: {scan_area:+.1f} um2, {total['area'] + scan_area:.1f} um2 in all.")
open(output_path, "w").write("\n".join(lines) + "\n")
