import argparse
import json
import os
import sys

SHARES = {"vse_lane": 1.0, "vse_merge": 1.0, "vse": 2.0}
TOTAL = 3.0
TOP = "vse"


def drop_pct(report_dir, level):
    path = os.path.join(report_dir, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"]["ir_drop_pct"]), None
    except FileNotFoundError:
        return None, f"no report {path}"
    except (KeyError, TypeError, ValueError) as error:
        return None, f"no figure ir_drop_pct in {path} ({error!r})"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each level against its share of the limit")
    parser.add_argument("report_dir", nargs="?", default="build/signoff")
    parser.add_argument("--stepping", choices=["A", "B"], default="A",
                        help="B reads the stepping B runs (vse_lane_b, vse_merge_b, vse_b)")
    arguments = parser.parse_args()
    report_dir = arguments.report_dir
    suffix = "_b" if arguments.stepping == "B" else ""
    failed = False
    drops = {}
    for level, share in SHARES.items():
        drop, problem = drop_pct(report_dir, level + suffix)
        if problem:
            print(f"ir_share {level}{suffix}: FAIL, {problem}")
            failed = True
            continue
        drops[level] = drop
        verdict = "PASS" if drop <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_share {level}{suffix}: {drop:.2f}% static drop, share {share:.1f}%, {verdict}")

    # Drops of a partition and of the top add on the same rail.
    for level in SHARES:
        if level == TOP:
            continue
        if level not in drops or TOP not in drops:
            print(f"ir_share {level}{suffix} + {TOP}{suffix}: FAIL, a figure is missing")
            failed = True
            continue
        total = drops[level] + drops[TOP]
        verdict = "PASS" if total <= TOTAL else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_share {level}{suffix} + {TOP}{suffix}: {total:.2f}%, limit {TOTAL:.1f}%, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
