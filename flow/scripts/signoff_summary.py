import argparse
import os
import re
import sys

RESULT = re.compile(r"(\S+) (PASS|OPEN|FAIL)(?: (.*))?")


def read_result(folder, item):
    path = os.path.join(folder, item + ".result")
    if not os.path.exists(path):
        return "FAIL", "no result file (the item did not run)"
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = RESULT.fullmatch(lines[0].strip()) if len(lines) == 1 else None
    if not found or found.group(1) != item:
        return "FAIL", f"no result line in {path}"
    return found.group(2), found.group(3) or ""


def main():
    parser = argparse.ArgumentParser(description="Table of the release items' results; fails unless every item passed")
    parser.add_argument("folder", help="folder of the items' .result and .log files")
    parser.add_argument("summary", help="file that receives the table")
    parser.add_argument("items", nargs="+")
    arguments = parser.parse_args()

    rows = []
    for item in arguments.items:
        verdict, figure = read_result(arguments.folder, item)
        log = os.path.join(arguments.folder, item + ".log")
        if verdict != "PASS" and os.path.exists(log):
            figure = f"{figure} (log {log})".lstrip()
        rows.append((item, verdict, figure))

    width = max(len(item) for item in arguments.items)
    lines = [f"{'item':<{width}}  result  key figure"]
    lines += [f"{item:<{width}}  {verdict:<6}  {figure}".rstrip() for item, verdict, figure in rows]
    failed = [item for item, verdict, _ in rows if verdict != "PASS"]
    lines.append(f"{len(rows) - len(failed)} of {len(rows)} items pass")
    lines.append("NOT SIGNED OFF" if failed else "SIGNED OFF")

    text = "\n".join(lines) + "\n"
    with open(arguments.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
