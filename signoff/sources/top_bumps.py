"""Writes the top's [power] sources for the assumed bump plan.

16 um bumps, VDD and VSS alternating every 25 um along rows 50 um apart, centred on the die;
a feed point every 4 um along each M9 strap of the bump's own rail under the bump. The die
and strap figures are those of flow/floorplan/vse.tcl and flow/pdn/vse.tcl.
python3 signoff/sources/top_bumps.py
"""
die_width, die_height = 335.664, 191.7
straps = {"VDD": [2.0 + 11.52 * i for i in range(29)], "VSS": [7.76 + 11.52 * i for i in range(29)]}
columns = [die_width / 2 + 25 * k for k in range(-6, 7)]
rows = [die_height / 2 + 50 * (m - 1.5) for m in range(4)]
points = {"VDD": [], "VSS": []}
for m, y in enumerate(rows):
    for k, x in enumerate(columns):
        net = "VDD" if (k + m) % 2 == 0 else "VSS"
        under = [s for s in straps[net] if x - 8 <= s - 0.8 and s + 0.8 <= x + 8]
        points[net].append([(s, round(y + dy, 3)) for s in under for dy in (-6, -2, 2, 6)])
print("[power]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for row in points[net]:
        if row:
            print("  " + " ".join(f'["M9", {px:g}, {py:g}],' for px, py in row))
    print("]")
