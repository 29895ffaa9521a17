#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import datetime
import pathlib
import subprocess
import sys


def number(text):
    return None if text in ("none", "-") else float(text)


def read_run(path):
    """Read one session's figures; an unknown or short line is a fault."""
    run = {"inputs": [], "buses": {}, "arrivals": [], "portskew": [], "busskew": [], "crossings": [], "faults": []}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "run":
                run["mode"], run["corner"], run["stage"], run["wires"], run["clocks"] = fields[1:6]
            elif kind == "input":
                run["inputs"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif kind == "constraints":
                run["constraints_clean"] = fields[1] == "1"
            elif kind == "unread_inputs":
                run["unread_inputs"] = fields[2:2 + int(fields[1])]
                if len(run["unread_inputs"]) != int(fields[1]):
                    raise ValueError("short list")
            elif kind == "unannotated":
                run["unannotated"] = tuple(int(value) for value in fields[1:4])
            elif kind in ("setup", "hold"):
                run[kind] = (float(fields[1]), float(fields[2]), int(fields[3]))
            elif kind == "bus":
                run["buses"][fields[1]] = {
                    "inputs": int(fields[2]), "outputs": int(fields[3]),
                    "setup": number(fields[4]), "setup_copy": fields[5], "setup_path": (fields[6], fields[7]),
                    "hold": number(fields[8]), "hold_copy": fields[9], "hold_path": (fields[10], fields[11]),
                }
            elif kind == "arrival":
                run["arrivals"].append((fields[1], fields[2], int(fields[3]), float(fields[4]),
                                        float(fields[5]), float(fields[6])))
            elif kind in ("portskew", "busskew"):
                run[kind].append({"group": fields[1], "clock": fields[2], "registers": int(fields[3]),
                                  "offset": float(fields[4]), "register": fields[5], "limit": float(fields[6])})
            elif kind == "skew":
                run["skew_missing"] = fields[2]
            elif kind == "crossing":
                run["crossings"].append({"launch": fields[1], "capture": fields[2], "check": fields[3],
                                         "slack": number(fields[4]), "start": fields[5], "end": fields[6]})
            else:
                raise ValueError("unknown kind")
        except (ValueError, IndexError):
            run["faults"].append(f"{path.name}:{line_number}: unparsed line: {line}")
    return run


def judge(run):
    """List every miss of one run."""
    faults = list(run["faults"])
    for key in ("mode", "setup", "hold", "unannotated", "constraints_clean", "unread_inputs"):
        if key not in run:
            faults.append(f"the figures lack '{key}'")
    if faults:
        return faults
    if run["wires"] != "extracted" or run["clocks"] != "propagated":
        faults.append(f"top at {run['stage']} with {run['wires']} wires and {run['clocks']} clocks: "
                      "an estimate, not flat sign-off")
    if not run["constraints_clean"]:
        faults.append("the constraint check found untimed ports or endpoints (see the report)")
    loaded, constant, _ = run["unannotated"]
    if loaded:
        faults.append(f"{loaded} loaded nets have no parasitics")
    if constant:
        faults.append(f"{constant} loaded nets from tie cells have no parasitics")
    for check in ("setup", "hold"):
        worst, total, failing = run[check]
        if worst < 0:
            faults.append(f"{check} slack {worst:.1f} ps, TNS {total:.1f} ps, {failing} failing endpoints")
    if not run["buses"]:
        faults.append("no bus was timed")
    if not run["crossings"]:
        faults.append("the figures lack the paths between clk and axi_clk")
    for bus, figures in run["buses"].items():
        for check in ("setup", "hold"):
            if figures[check] is None:
                faults.append(f"no timed {check} path through bus {bus}")
    if "skew_missing" in run:
        faults.append(f"port-register skew not measured: {run['skew_missing']}")
    elif not run["portskew"]:
        faults.append("no port register was found")
    for kind, label in (("portskew", "port registers"), ("busskew", "bus registers")):
        for item in run[kind]:
            if abs(item["offset"]) > item["limit"]:
                faults.append(f"{label} {item['group']} ({item['clock']}): {item['register']} is "
                              f"{item['offset']:+.1f} ps from the mean, limit {item['limit']:.1f}")
    return faults


def table(header, rows):
    """Lay out a simple reStructuredText table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack(value):
    return "none" if value is None else f"{value:.1f}"


def git_state(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=12", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git failed)"
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat timing sessions and judge them.")
    parser.add_argument("--folder", required=True, help="folder of the sessions' MODE_CORNER.tsv files")
    parser.add_argument("--runs", required=True, help="expected runs, such as func_SS,func_FF")
    parser.add_argument("--out", required=True, help="summary file to write")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    names = args.runs.split(",")
    runs = {}
    misses = []
    for name in names:
        path = folder / f"{name}.tsv"
        print(f"flat summary: reading {path}")
        if not path.is_file():
            misses.append(f"{name}: no figures ({path} is missing)")
            continue
        runs[name] = read_run(path)
        misses.extend(f"{name}: {fault}" for fault in judge(runs[name]))

    lines = ["Flat timing", "===========", ""]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    stages = sorted({run.get("stage", "?") for run in runs.values()})
    wires = sorted({run.get("wires", "?") for run in runs.values()})
    clocks = sorted({run.get("clocks", "?") for run in runs.values()})
    lines.append(f"Run {now}, commit {git_state(pathlib.Path(__file__).resolve().parent.parent)}, "
                 f"top at {', '.join(stages)} with {', '.join(wires)} wires and {', '.join(clocks)} clocks.")
    lines.append("")
    if runs:
        first = next(iter(runs.values()))
        for role, path, size, mtime in first["inputs"]:
            stamp = datetime.datetime.fromtimestamp(mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
            lines.append(f"- {role}: {path} ({size} bytes, {stamp} UTC)")
        lines.append("")

    rows = []
    for name, run in runs.items():
        if "setup" not in run or "hold" not in run or "unannotated" not in run:
            continue
        rows.append([run["mode"], run["corner"], f"{run['setup'][0]:.1f}", f"{run['setup'][1]:.1f}", run["setup"][2],
                     f"{run['hold'][0]:.1f}", f"{run['hold'][1]:.1f}", run["hold"][2],
                     f"{run['unannotated'][0]}/{run['unannotated'][1]}",
                     "clean" if run.get("constraints_clean") else "faults"])
    lines.append("Slack in ps, with failing endpoints, and loaded nets without parasitics (other/tie):")
    lines.append("")
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
                    "no RC", "constraints"], rows)
    lines.append("")

    unread = sorted({name for run in runs.values() for name in run.get("unread_inputs", [])})
    if unread:
        lines.append(f"Input ports that no cell reads, so nothing times them ({len(unread)}): {', '.join(unread)}.")
        lines.append("")

    buses = []
    for run in runs.values():
        for bus in run["buses"]:
            if bus not in buses:
                buses.append(bus)
    rows = []
    for bus in buses:
        row = [bus]
        sizes = None
        for name in runs:
            figures = runs[name]["buses"].get(bus)
            if figures is None:
                row.append("missing")
                continue
            sizes = f"{figures['inputs']}/{figures['outputs']}"
            row.append(f"{slack(figures['setup'])} / {slack(figures['hold'])}")
        rows.append([row[0], sizes or "?"] + row[1:])
    lines.append("Worst slack through each partition bus, setup / hold in ps (bits in/out of each copy):")
    lines.append("")
    lines += table(["bus", "in/out"] + list(runs), rows)
    lines.append("")

    lines.append("Worst path through each bus:")
    lines.append("")
    for bus in buses:
        for check in ("setup", "hold"):
            worst = None
            for name, run in runs.items():
                figures = run["buses"].get(bus)
                if figures and figures[check] is not None and (worst is None or figures[check] < worst[1][check]):
                    worst = (name, figures)
            if worst:
                name, figures = worst
                start, end = figures[f"{check}_path"]
                lines.append(f"- {bus} {check} {figures[check]:.1f} ps in {name} ({figures[f'{check}_copy']}): "
                             f"{start} to {end}")
    lines.append("")

    for kind, label in (("portskew", "Port registers of the top"), ("busskew", "Registers at both ends of each bus")):
        rows = {}
        for name, run in runs.items():
            for item in run[kind]:
                key = (item["group"], item["clock"])
                rows.setdefault(key, {"registers": item["registers"], "limits": []})
                if item["limit"] not in rows[key]["limits"]:
                    rows[key]["limits"].append(item["limit"])
                rows[key][name] = f"{item['offset']:+.1f}"
        if not rows:
            continue
        lines.append(f"{label}: worst clock arrival against the clock's mean over both levels, in ps "
                     "(limit 5% of the period or 30 ps, whichever is larger, by mode):")
        lines.append("")
        lines += table(["group", "clock", "registers", "limit"] + list(runs),
                       [[group, clock, item["registers"], " or ".join(f"{limit:.1f}" for limit in item["limits"])]
                        + [item.get(name, "-") for name in runs]
                        for (group, clock), item in rows.items()])
        lines.append("")

    arrival_rows = []
    for name, run in runs.items():
        for clock, level, count, mean, low, high in run["arrivals"]:
            arrival_rows.append([name, clock, level, count, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}"])
    if arrival_rows:
        lines.append("Clock arrival at the registers by level, in ps:")
        lines.append("")
        lines += table(["run", "clock", "level", "registers", "mean", "least", "most"], arrival_rows)
        lines.append("")
    else:
        lines.append("Clock arrival was not measured, because the clocks are ideal at the top.")
        lines.append("")

    crossing_rows = []
    for name, run in runs.items():
        for item in run["crossings"]:
            crossing_rows.append([name, f"{item['launch']} to {item['capture']}", item["check"], slack(item["slack"]),
                                  item["start"], item["end"]])
    if crossing_rows:
        lines.append("Worst paths between clk and axi_clk, register to register, slack in ps:")
        lines.append("")
        lines += table(["run", "clocks", "check", "slack", "from", "to"], crossing_rows)
        lines.append("")

    offset_rows = []
    for name, run in runs.items():
        means = {(clock, level): (mean, low, high) for clock, level, _, mean, low, high in run["arrivals"]}
        if ("clk", "all") in means and ("axi_clk", "all") in means:
            core = means[("clk", "all")][0]
            mean, low, high = means[("axi_clk", "all")]
            offset_rows.append([name, f"{core:.1f}", f"{mean:.1f}", f"{mean - core:+.1f}", f"{low - core:+.1f}",
                                f"{high - core:+.1f}"])
    if offset_rows:
        lines.append("Clock arrival at the axi_clk registers against the mean of clk over both levels, in ps:")
        lines.append("")
        lines += table(["run", "clk mean", "axi_clk mean", "mean offset", "least offset", "most offset"], offset_rows)
        lines.append("")

    lines.append("Misses:")
    lines.append("")
    lines += [f"- {miss}" for miss in misses] or ["- none"]
    lines.append("")
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"Verdict: {verdict}")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    print(f"flat summary: written to {args.out}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
