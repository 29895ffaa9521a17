#!/usr/bin/env python3
"""Idle standard-cell power of the whole engine against its full load."""

import argparse
import json
import pathlib
import sys

# Windows of the testbench runs: two with the links quiet, one at full load
IDLE_WINDOWS = ("idle", "quiet")
LOAD_WINDOW = "load"
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "COPIES"),
                        help="a level's power reports, FOLDER/COPY_WINDOW.json, for copies named with commas")
    parser.add_argument("--activity", required=True, help="folder of the windows' activity summaries, WINDOW.json")
    parser.add_argument("--corner", required=True, help="library corner that every level's reports must be taken at (SS, TT)")
    parser.add_argument("--limit", type=float, default=0.15, help="highest idle share of full-load power")
    parser.add_argument("--out", required=True, help="result file")
    return parser.parse_args()


RESULT = {}


def fail(message):
    print(f"idle_power: FAIL {message}", flush=True)
    if "out" in RESULT:
        pathlib.Path(RESULT["out"]).write_text(f"FAIL idle_power not measured: {message}\n")
    sys.exit(1)


def standard_power(path):
    """Sequential, combinational and clock power in W; memories and blocks are left out."""
    if not pathlib.Path(path).is_file():
        fail(f"{path} does not exist")
    try:
        groups = json.loads(pathlib.Path(path).read_text())
        return sum(float(groups[group]["total"]) for group in STANDARD_GROUPS), float(groups["Macro"]["total"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} is not a power report with the groups {', '.join(STANDARD_GROUPS)} ({error})")


def report_corner(folder, corner):
    """Check that a level's power run read the corner's libraries, as its corner file says."""
    path = pathlib.Path(folder) / "corner"
    if not path.is_file():
        fail(f"{path} does not exist, so the corner of the reports in {folder} is unknown")
    words = path.read_text().split()
    if len(words) != 2:
        fail(f"{path} does not hold a corner and a library file")
    if words[0] != corner or f"_{corner}_" not in pathlib.Path(words[1]).name:
        fail(f"the reports in {folder} were taken at corner {words[0]} ({pathlib.Path(words[1]).name}), not at {corner}")
    return pathlib.Path(words[1]).name


def annotated_pins(path):
    """Pins that the power run took from the activity file, as its annotation report counts them."""
    if not pathlib.Path(path).is_file():
        fail(f"{path} does not exist")
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "saif":
            return int(words[1])
    fail(f"{path} gives no count of pins annotated from SAIF")


def main():
    arguments = parse_arguments()
    RESULT["out"] = arguments.out
    windows = IDLE_WINDOWS + (LOAD_WINDOW,)
    summaries = {}
    for window in windows:
        path = pathlib.Path(arguments.activity) / f"{window}.json"
        if not path.is_file():
            fail(f"{path} does not exist")
        summaries[window] = json.loads(path.read_text())
    rows = []
    totals = {window: 0.0 for window in windows}
    libraries = {}
    for level, folder, copies in arguments.level:
        libraries[level] = report_corner(folder, arguments.corner)
        for copy in copies.split(","):
            powers = {}
            for window in windows:
                # Every pin of the activity file must have been found in the netlist
                entry = summaries[window]["maps"].get(copy)
                if entry is None:
                    fail(f"the activity of window {window} has no map named {copy}")
                expected = sum(count[0] for count in entry["counts"].values())
                found = annotated_pins(pathlib.Path(folder) / f"{copy}_{window}.annotation.rpt")
                if found != expected:
                    fail(f"{level} {copy} {window}: the power run annotated {found} pins of the {expected} in its SAIF")
                powers[window], _ = standard_power(pathlib.Path(folder) / f"{copy}_{window}.json")
                totals[window] += powers[window]
            rows.append((level, copy, powers))
            print(f"idle_power: {level} {copy}: " + ", ".join(f"{window} {powers[window] * 1e3:.3f} mW" for window in windows),
                  flush=True)
    if totals[LOAD_WINDOW] <= 0.0:
        fail("the full-load power is zero")

    lines = [f"Idle standard-cell power of the engine at corner {arguments.corner}", "",
             f"Power is report_power at corner {arguments.corner} on each routed level with its SPEF, from the",
             "testbench's activity mapped onto the level's netlist. Memories and the partition blocks",
             "(group Macro) are left out; the groups Sequential, Combinational and Clock are added.",
             "Libraries: " + ", ".join(f"{level} {name} and the rest of its corner" for level, name in libraries.items()), ""]
    for window, summary in summaries.items():
        shares = ", ".join(f"{name} {entry['share'] * 100:.1f} %" for name, entry in summary["maps"].items())
        lines.append(f"window {window}: {summary['window_ns'][0]:.1f} to {summary['window_ns'][1]:.1f} ns "
                     f"({summary['cycles']} cycles) of {summary['vcd']}, {summary['window']}")
        lines.append(f"  activity sources annotated: {shares}")
    lines += ["", f"{'level':<12}{'copy':<8}" + "".join(f"{window + ' (mW)':>14}" for window in windows)]
    for level, copy, powers in rows:
        lines.append(f"{level:<12}{copy:<8}" + "".join(f"{powers[window] * 1e3:>14.3f}" for window in windows))
    lines.append(f"{'engine':<20}" + "".join(f"{totals[window] * 1e3:>14.3f}" for window in windows))
    lines.append("")
    ratios = {window: totals[window] / totals[LOAD_WINDOW] for window in IDLE_WINDOWS}
    for window in IDLE_WINDOWS:
        lines.append(f"{window} against load: {ratios[window] * 100:.2f} %")
    worst = max(ratios, key=ratios.get)
    verdict = "PASS" if ratios[worst] <= arguments.limit else "FAIL"
    lines += ["", f"{verdict} idle_power {ratios[worst] * 100:.2f} % of full load in the window {worst} "
              f"at corner {arguments.corner} (at most {arguments.limit * 100:.0f} %)"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[7:]), flush=True)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
