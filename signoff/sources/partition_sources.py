"""Writes a partition's [power] sources from the top's landing pads on one instance.

python3 signoff/sources/partition_sources.py build/sources/pads.tsv u_lane0
"""
import collections
import sys

pads, instance = sys.argv[1], sys.argv[2]
per_line = 13
rows = collections.defaultdict(list)
for line in open(pads):
    name, master, net, x, y = line.split()
    if name == instance:
        rows[(net, float(y))].append(float(x))
if not rows:
    sys.exit(f"no landing pad on {instance} in {pads}")
print("[power]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for (row_net, y), xs in sorted(rows.items()):
        if row_net != net:
            continue
        xs.sort()
        for start in range(0, len(xs), per_line):
            print("  " + " ".join(f'["M6", {x:g}, {y:g}],' for x in xs[start:start + per_line]))
    print("]")
