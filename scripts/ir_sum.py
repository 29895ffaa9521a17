#!/usr/bin/env python3
"""Static IR drop of both levels added, rail by rail."""

import argparse
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                        help="a level's sign-off report (report.json of a whole run)")
    parser.add_argument("--limit", type=float, default=3.0, help="highest summed drop of a rail in % of the supply")
    parser.add_argument("--out", required=True, help="result file")
    return parser.parse_args()


RESULT = {}


def fail(message):
    print(f"ir_sum: FAIL {message}", flush=True)
    if "out" in RESULT:
        pathlib.Path(RESULT["out"]).write_text(f"FAIL ir_sum not measured: {message}\n")
    sys.exit(1)


def level_drops(level, path):
    """The drop of each rail in %, as the sign-off's ir check gives it."""
    if not pathlib.Path(path).is_file():
        fail(f"{level}: {path} does not exist")
    try:
        report = json.loads(pathlib.Path(path).read_text())
        check = report["checks"]["ir"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{level}: {path} has no ir check ({error})")
    if check.get("status") not in {"pass", "fail"}:
        fail(f"{level}: the ir check in {path} is '{check.get('status')}', with no figure to add")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"^\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not figure:
            fail(f"{level}: {path}: item {item['name']} gives no drop in %: '{item.get('text')}'")
        drops[match.group(1)] = (float(figure.group(1)), item.get("status"), item.get("text"))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{level}: {path} has no drop figure for {', '.join(missing)}")
    return report.get("name", level), report.get("verdict", "?"), drops


def main():
    arguments = parse_arguments()
    RESULT["out"] = arguments.out
    levels = []
    for level, path in arguments.report:
        name, verdict, drops = level_drops(level, path)
        levels.append((level, path, verdict, drops))
        print(f"ir_sum: {level}: " + ", ".join(f"{rail} {drops[rail][0]:.4f} %" for rail in RAILS)
              + f" from {path}", flush=True)

    lines = ["Static IR drop of the levels added", "",
             f"{'level':<12}" + "".join(f"{rail + ' (%)':>12}" for rail in RAILS) + "  report"]
    for level, path, verdict, drops in levels:
        lines.append(f"{level:<12}" + "".join(f"{drops[rail][0]:>12.4f}" for rail in RAILS) + f"  {path}")
    sums = {rail: sum(drops[rail][0] for _, _, _, drops in levels) for rail in RAILS}
    lines.append(f"{'sum':<12}" + "".join(f"{sums[rail]:>12.4f}" for rail in RAILS))
    lines.append("")
    lines.append("The figures are the sign-off's own, as each level's ir check gives them:")
    for level, path, verdict, drops in levels:
        for rail in RAILS:
            lines.append(f"  {level} drop/{rail}: {drops[rail][2]} ({drops[rail][1]})")
    lines.append("")
    worst = max(sums.values())
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    lines.append(f"{verdict} ir_sum " + ", ".join(f"{rail} {sums[rail]:.3f} %" for rail in RAILS)
                 + f" (at most {arguments.limit:g} % each)")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]), flush=True)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
