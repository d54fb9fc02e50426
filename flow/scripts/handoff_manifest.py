import argparse
import hashlib
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


# Each run of the flow works on a copy of flow/scripts taken at its start
# (flow/backend.mk), so the commits whose scripts match that copy are the
# ones whose flow made the database.
def flow_commits(scripts):
    copies = {path.name: git("hash-object", str(path)).strip() for path in sorted(scripts.glob("*.tcl"))}
    if not copies:
        return []
    found = []
    for commit in git("rev-list", "HEAD").split():
        listing = git("ls-tree", commit, "flow/scripts/")
        blobs = {line.split("\t")[1].split("/")[-1]: line.split()[2] for line in listing.splitlines()}
        if all(blobs.get(name) == blob for name, blob in copies.items()):
            found.append(git("log", "-1", "--format=%h", commit).strip())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--stepping", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--scripts", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--checks", nargs="*", default=[])
arguments = parser.parse_args()

level = arguments.level
stepping = arguments.stepping
folder = pathlib.Path(arguments.folder)
database = pathlib.Path(arguments.database)
source = database.parent
mode_note = "10 ps hold uncertainty and a 100 ps data transition limit" if stepping == "B" \
    else "5 ps hold uncertainty and a 150 ps data transition limit"

# FILES
files = [
    (f"{level}.gds", f"layout, a copy of {source}/6_final.gds"),
    (f"{level}.lef", "abstract: pins, and obstructions on every layer that the block occupies"
        + (", with every third M6 track left open for the top's buses" if level != "vse" else "")),
]
for corner, name in (("SS", "0.63 V, 100 C"), ("TT", "typical"), ("FF", "0.77 V, 25 C")):
    files.append((f"{level}_{corner}.lib", f"timing view at {corner} ({name}), written in a session of its own with only that corner, "
                  "from the flow's mode of the SDC without a driving cell on the clock ports. Its arcs carry no OCV derate, and its "
                  "output tables hold the port net's own wire and pins and assume no load on the other outputs"))
files += [
    (f"{level}.v", "final netlist without power pins"),
    (f"{level}.pg.v", "final netlist with VDD and VSS connections"),
    (f"{level}.spef", f"parasitics extracted from the final database by the flow ({source}/6_final.spef). The kit has one set of extraction rules, so this one file serves SS, TT and FF"),
    (f"{level}_func.sdc", f"functional mode (scan_en held at 0), stepping {stepping}: {mode_note}, port delays from the registers' mean clock arrival as a reference pin, written at SS"),
    (f"{level}_shift.sdc", f"scan shift mode (scan_en held at 1, 100 MHz), stepping {stepping}: {mode_note}, written at SS"),
]
missing = [name for name, _ in files if not (folder / name).is_file()]
if missing:
    sys.exit(f"handoff_manifest: {folder} lacks {', '.join(missing)}")

commits = flow_commits(pathlib.Path(arguments.scripts))
if commits:
    made_by = commits[0] if len(commits) == 1 else f"{commits[-1]} to {commits[0]} (the same flow scripts)"
else:
    made_by = f"unknown: no commit of this branch has the scripts of {arguments.scripts}"
head = git("rev-parse", "--short", "HEAD").strip()
if git("status", "--porcelain", "--untracked-files=no").strip():
    head += " with uncommitted changes"

lines = [
    f"{level}, stepping {stepping}",
    "",
    f"database  {database}",
    f"sha256    {sha256(database)}",
    f"made by   the flow of commit {made_by}",
    f"hand-off  written by commit {head}",
    "",
    "FILES",
]
width = max(len(name) for name, _ in files)
for name, text in files:
    lines.append(f"{name:<{width}}  {text}")

lines += ["", "CHECKS"]
for report in arguments.checks:
    summary = [line for line in pathlib.Path(report).read_text().splitlines() if line.startswith("check_")]
    if not summary:
        sys.exit(f"handoff_manifest: no summary line in {report}")
    lines += summary[-1:]

(folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"{folder}/MANIFEST.txt: {len(files)} files, made by the flow of commit {made_by}")
