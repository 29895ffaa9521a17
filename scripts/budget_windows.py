#!/usr/bin/env python3
"""Room on both sides of each partition budget: the top's use and the partition's own slack.

For every pin group and side it gives the worst figure that the top uses
over the four copies (from flat timing, as scripts/budgets.py reads it) and
the furthest the budget could move before the partition's own paths behind
the pins would miss: a max budget plus the partition's worst setup slack
behind the group's pins, and a min budget less its worst hold slack. The
budget must lie between the two, and its distance to each is the room left.
The partition's slacks come from flow/lib/port_slack.tcl, one file a mode
and corner. The script rewrites the block between its two markers in the
page, and refuses a file that is missing, cut short or holds an unparsed
line.
"""

import argparse
import datetime
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import budgets  # noqa: E402

BEGIN = ".. Begin of the table that scripts/budget_windows.py writes. Edit the script, not the table."
END = ".. End of the table that scripts/budget_windows.py writes."


def read_slack(path, mode, corner):
    """A port_slack.tcl file: the worst slack behind each port, None for a port without paths."""
    if not path.is_file():
        raise budgets.InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise budgets.InputError(f"{path} is cut short")
    slack = {}
    run = None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "run":
                run = fields[1:3]
            elif fields[0] == "port" and len(fields) == 4:
                slack[fields[1]] = None if fields[3] == "none" else float(fields[3])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise budgets.InputError(f"{path}:{number}: unparsed line: {line}") from None
    if run != [mode, corner]:
        raise budgets.InputError(f"{path} holds {run}, not {mode} at {corner}")
    return slack


def windows(mode, runs, clock, sdc_budgets, slack, faults):
    """Per group and side: the top's worst use, the budget, and the partition's limit."""
    rows = {}
    for side, run, corner in (("max", runs["late"], "late"), ("min", runs["early"], "early")):
        for (copy, name), pin in run["pins"].items():
            if pin["state"] == "constant":
                continue
            key = (pin["group"], pin["direction"])
            row = rows.setdefault(key, {})
            value = pin["late"] if side == "max" else pin["early"]
            if pin["state"] != "timed" or value is None or (name, side) not in sdc_budgets:
                faults.append(f"{mode} {side}: {copy}/{name} has no figure or budget")
                continue
            budget = sdc_budgets[(name, side)][0]
            used, _ = budgets.pin_margin(pin["direction"], side, value, budget, clock)
            entry = row.setdefault(side, {"used": None, "where": "", "limit": None, "limit_pin": "",
                                          "budgets": set(), "top_room": None, "part_room": None})
            entry["budgets"].add(budget)
            if entry["used"] is None or (used > entry["used"] if side == "max" else used < entry["used"]):
                entry["used"], entry["where"] = used, f"{budgets.copy_label(copy)} ``{name}``"
            # Each room is taken pin by pin, against the pin's own budget
            top_room = budget - used if side == "max" else used - budget
            if entry["top_room"] is None or top_room < entry["top_room"]:
                entry["top_room"] = top_room
            own = slack[corner].get(name, "missing")
            if own == "missing":
                faults.append(f"{mode} {side}: {name} is not in the partition's slack file")
                continue
            if own is None:
                continue
            limit = budget + own if side == "max" else budget - own
            if entry["limit"] is None or (limit < entry["limit"] if side == "max" else limit > entry["limit"]):
                entry["limit"], entry["limit_pin"] = limit, f"``{name}``"
            if entry["part_room"] is None or own < entry["part_room"]:
                entry["part_room"] = own
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="folder of flat timing's MODE_CORNER.ports.tsv")
    parser.add_argument("--slack", required=True, help="folder of port_slack.tcl's MODE_CORNER.tsv")
    parser.add_argument("--sdc", required=True, help="partition SDC of each mode, as func=FILE,shift=FILE")
    parser.add_argument("--run", required=True, help="name of the runs, for the page")
    parser.add_argument("--doc", required=True, help="page that holds the generated block")
    arguments = parser.parse_args()
    folder, slack_folder = pathlib.Path(arguments.folder), pathlib.Path(arguments.slack)
    faults, results = [], {}
    try:
        for item in arguments.sdc.split(","):
            mode, _, sdc = item.partition("=")
            runs = {"late": budgets.read_ports(folder / f"{mode}_SS.ports.tsv", mode, "SS"),
                    "early": budgets.read_ports(folder / f"{mode}_FF.ports.tsv", mode, "FF")}
            ports = {name: pin["direction"] for (_, name), pin in runs["late"]["pins"].items()}
            ports["clk"] = "input"
            clock, sdc_budgets = budgets.read_budgets(pathlib.Path(sdc), ports)
            slack = {"late": read_slack(slack_folder / f"{mode}_SS.tsv", mode, "SS"),
                     "early": read_slack(slack_folder / f"{mode}_FF.tsv", mode, "FF")}
            results[mode] = windows(mode, runs, clock, sdc_budgets, slack, faults)
    except budgets.InputError as error:
        faults.append(str(error))
    if faults:
        for fault in faults[:20]:
            budgets.progress(f"FAIL {fault}")
        budgets.progress(f"FAIL {len(faults)} faults, the page is not written")
        return 1

    stamp = datetime.date.today().isoformat()
    lines = [BEGIN, "",
             f"These tables were written by ``scripts/budget_windows.py`` from {arguments.run}, on {stamp} at "
             f"commit {budgets.git_state(pathlib.Path(__file__).resolve().parent.parent)}. Times are in ps. "
             "*Top* is the worst figure of the four copies, *partition* the furthest the budget could move "
             "before the partition's own paths behind the pins would miss, and each room is the least, pin by "
             "pin, between a pin's own budget and the top's figure or the partition's limit, negative where "
             "the budget lies outside. Where a group's pins have two budgets, the two columns of figures "
             "belong to different pins.", ""]
    header = ["bus", "pins", "side", "top", "where", "budget", "partition", "where", "room to top",
              "room to partition"]
    short = 0
    for mode, rows in results.items():
        table = []
        for (group, direction), row in rows.items():
            for side in ("max", "min"):
                entry = row.get(side)
                if entry is None or entry["used"] is None:
                    continue
                budget = budgets.budget_text(entry["budgets"])
                top_room = entry["top_room"]
                if entry["limit"] is None:
                    limit, where, part_room = "no path", "-", "-"
                else:
                    limit, where = f"{entry['limit']:.1f}", entry["limit_pin"]
                    part_room = f"{entry['part_room']:+.1f}"
                    short += entry["part_room"] < 0
                short += top_room < 0
                table.append([budgets.LABELS.get(group, group), "in" if direction == "input" else "out", side,
                              f"{entry['used']:.1f}", entry["where"], budget, limit, where, f"{top_room:+.1f}",
                              part_room])
        title = budgets.MODE_TITLES.get(mode, mode)
        lines += [title, "~" * len(title), ""] + budgets.list_table(header, table) + [""]
    lines.append(f"{short} of the rooms are negative." if short else "Every room is zero or more.")
    lines += ["", END]

    page = pathlib.Path(arguments.doc)
    text = page.read_text() if page.is_file() else ""
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        budgets.progress(f"FAIL {page} does not hold the generated block's two markers once each")
        return 1
    head, rest = text.split(BEGIN)
    tail = rest.split(END)[1]
    page.write_text(head + "\n".join(lines) + tail)
    budgets.progress(f"{page} written, {short} negative rooms")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
