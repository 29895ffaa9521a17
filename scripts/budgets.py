#!/usr/bin/env python3
"""Partition port budgets against flat timing"""

import argparse
import datetime
import pathlib
import subprocess
import sys

LABELS = {
    "bcast": "broadcast", "write": "write command", "read": "read command", "sum": "sum command",
    "notice_in": "notice answer", "notice_out": "notice", "return": "return", "free": "free slot",
    "freed": "freed tag", "done": "lane done", "control": "control", "ft_rx": "feedthrough rx",
    "ft_tx": "feedthrough tx", "link_rx": "link rx", "link_tx": "link tx", "scan": "scan", "id": "partition id",
}
MODE_TITLES = {"func": "Functional mode", "shift": "Scan shift mode"}
MODE_WORDS = {"func": "functional", "shift": "shift"}
BEGIN = ".. Begin of the table that scripts/budgets.py writes. Edit the script, not the table."
END = ".. End of the table that scripts/budgets.py writes."
MEAN = "@mean"

# Stand-ins for the commands of a partition SDC, so that tclsh reads it as
# the timer would and prints the clock and every port delay. The sign-off's
# helper is not sourced, since only its reference matters here.
SDC_READER = r"""
proc refuse {message} {
  puts stderr $message
  exit 2
}

proc get_ports {args} {
  set filter ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-filter"} {
      set filter [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      refuse "get_ports: option $word is not read here"
    } else {
      lappend patterns {*}$word
    }
  }
  set direction ""
  if {$filter ne "" && ![regexp {^direction == (input|output)$} $filter -> direction]} {
    refuse "get_ports: filter '$filter' is not read here"
  }
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach port $::ports {
      lassign $port name side
      regsub {\[[0-9]+\]$} $name {} bus
      if {([string match $pattern $name] || [string match $pattern $bus]) && ($direction eq "" || $side eq $direction)} {
        lappend found $name
        set matched 1
      }
    }
    if {!$matched} {
      refuse "get_ports $pattern matches no port of the partition"
    }
  }
  return [lsort -unique $found]
}

proc all_inputs {} {
  lmap port $::ports {expr {[lindex $port 1] eq "input" ? [lindex $port 0] : [continue]}}
}

proc all_outputs {} {
  lmap port $::ports {expr {[lindex $port 1] eq "output" ? [lindex $port 0] : [continue]}}
}

proc get_clocks {args} {
  concat {*}$args
}

proc get_lib_cells {args} {
  concat {*}$args
}

foreach command {set_timing_derate set_case_analysis set_driving_cell set_load} {
  proc $command {args} {}
}

proc create_clock {args} {
  set name ""
  set period ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -name {set name [lindex $args [incr index]]}
      -period {set period [lindex $args [incr index]]}
      -waveform {incr index}
    }
  }
  puts [join [list clock $name $period] \t]
}

proc set_clock_uncertainty {args} {
  set checks {setup hold}
  set value ""
  set clocks {}
  foreach word $args {
    if {$word in {-setup -hold}} {
      set checks [string range $word 1 end]
    } elseif {$value eq ""} {
      set value $word
    } else {
      lappend clocks {*}$word
    }
  }
  foreach check $checks {
    puts [join [concat uncertainty $check $value $clocks] \t]
  }
}

rename source source_file
proc source {file} {
  if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
    return
  }
  uplevel 1 [list source_file $file]
}

proc at_mean_arrival {clock} {
  list -clock $clock -reference_pin @mean
}

proc record_delay {kind arguments} {
  set clock -
  set reference -
  set sides {max min}
  set value ""
  set ports {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      set clock [lindex $arguments [incr index]]
    } elseif {$word eq "-reference_pin"} {
      set reference [lindex $arguments [incr index]]
    } elseif {$word in {-max -min}} {
      set sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      refuse "$kind: option $word is not read here"
    } elseif {$value eq ""} {
      set value $word
    } else {
      lappend ports {*}$word
    }
  }
  foreach side $sides {
    puts [join [concat delay $kind $side $value $clock $reference $ports] \t]
  }
}

proc set_input_delay {args} {
  record_delay input $args
}

proc set_output_delay {args} {
  record_delay output $args
}
"""


class InputError(Exception):
    pass


def progress(message):
    print(f"budgets: {message}", flush=True)


def figure(text):
    return None if text == "-" else float(text)


def read_ports(path, mode, corner):
    """One flat session's port figures; an unknown or short line is a fault."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    run = {"inputs": [], "references": {}, "pins": {}, "groups": {}, "period": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "run":
                run["mode"], run["corner"], run["stage"], run["wires"], run["clocks"] = fields[1:6]
            elif kind == "input":
                run["inputs"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif kind == "clock":
                if fields[1] != "clk":
                    raise ValueError("not clk")
                run["period"] = float(fields[2])
            elif kind == "reference":
                if fields[1] == "none":
                    raise InputError(f"{path}:{number}: no reference, {fields[2]}")
                run["references"][fields[1]] = (int(fields[3]), float(fields[4]))
            elif kind == "pin":
                copy, name, direction, group, state = fields[1:6]
                if direction not in ("input", "output") or state not in ("timed", "constant", "no_arrival",
                                                                         "no_capture"):
                    raise ValueError("unknown direction or state")
                run["pins"][(copy, name)] = {"direction": direction, "group": group, "state": state,
                                             "late": figure(fields[6]), "early": figure(fields[7])}
            elif kind == "group":
                run["groups"][(fields[1], fields[2], fields[3])] = (int(fields[4]), int(fields[5]), int(fields[6]))
            else:
                raise ValueError("unknown kind")
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: unparsed line: {line}") from None
    if "mode" not in run:
        raise InputError(f"{path} has no run line")
    if (run["mode"], run["corner"]) != (mode, corner):
        raise InputError(f"{path} holds {run['mode']} at {run['corner']}, not {mode} at {corner}")
    if run["wires"] != "extracted" or run["clocks"] != "propagated":
        raise InputError(f"{path}: top at {run['stage']} with {run['wires']} wires and {run['clocks']} clocks, "
                         "an estimate")
    if run["period"] is None or not run["references"] or not run["pins"]:
        raise InputError(f"{path} lacks its clock, references or pins")

    # Hold the group lines to the pins, to catch a file cut short
    tally = {}
    for (copy, _), pin in run["pins"].items():
        counts = tally.setdefault((copy, pin["group"], pin["direction"]), [0, 0, 0])
        counts[0] += 1
        counts[1] += pin["state"] == "timed"
        counts[2] += pin["state"] == "constant"
    if {key: tuple(value) for key, value in tally.items()} != run["groups"]:
        raise InputError(f"{path}: the group lines do not count the pin lines")
    if {copy for copy, _ in run["pins"]} != set(run["references"]):
        raise InputError(f"{path}: the pins' copies are not those with a reference")
    return run


def read_budgets(sdc, ports):
    """The clock and port delays of a partition SDC, as its last line for each port sets them."""
    if not sdc.is_file():
        raise InputError(f"{sdc} is missing")
    port_list = " ".join("{" + f"{name} {direction}" + "}" for name, direction in sorted(ports.items()))
    script = f"set ports [list {port_list}]\n{SDC_READER}\nsource_file {{{sdc.resolve()}}}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60,
                                cwd=sdc.resolve().parent)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"{sdc}: tclsh failed ({error})") from None
    if result.returncode:
        raise InputError(f"{sdc}: {result.stderr.strip() or 'tclsh exited ' + str(result.returncode)}")
    clock = {}
    budgets = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and fields[1] == "clk":
                clock["period"] = float(fields[2])
            elif fields[0] == "uncertainty" and "clk" in fields[3:]:
                clock[fields[1]] = float(fields[2])
            elif fields[0] == "delay":
                kind, side, value, clock_name, reference = fields[1:6]
                for name in fields[6:]:
                    if ports.get(name) != kind:
                        raise InputError(f"{sdc}: {kind} delay on {name}, which is not an {kind} of the partition")
                    budgets[(name, side)] = (float(value), clock_name, reference)
            elif fields[0] != "clock":
                raise ValueError("unknown line")
        except (ValueError, IndexError):
            raise InputError(f"{sdc}: unparsed line from its reading: {line}") from None
    for key in ("period", "setup", "hold"):
        if key not in clock:
            raise InputError(f"{sdc} sets no {key} for clk")
    return clock, budgets


def pin_margin(direction, side, value, budget, clock):
    """The top's figure in the budget's terms, and the margin that it leaves."""
    if direction == "input":
        used = value
    elif side == "max":
        used = clock["period"] - clock["setup"] - value
    else:
        used = clock["hold"] - value
    return used, (budget - used if side == "max" else used - budget)


def compare(mode, runs, clock, budgets, faults):
    """Worst margin of each group and direction, over all four copies."""
    rows = {}
    for side, run in (("max", runs["late"]), ("min", runs["early"])):
        if run["period"] != clock["period"]:
            faults.append(f"{mode}: flat timing ran clk at {run['period']} ps, the SDC at {clock['period']} ps")
        for (copy, name), pin in run["pins"].items():
            key = (pin["group"], pin["direction"])
            row = rows.setdefault(key, {"pins": set(), "constant": set(), "max": None, "min": None,
                                        "budgets_max": set(), "budgets_min": set()})
            row["pins"].add(name)
            if pin["state"] == "constant":
                row["constant"].add(name)
                continue
            where = f"{mode} {side}: {copy}/{name}"
            value = pin["late"] if side == "max" else pin["early"]
            if pin["state"] != "timed" or value is None:
                faults.append(f"{where} has no figure ({pin['state']})")
                continue
            if (name, side) not in budgets:
                faults.append(f"{where} has no {side} budget in the SDC")
                continue
            budget, budget_clock, reference = budgets[(name, side)]
            if budget_clock != "clk" or reference != MEAN:
                faults.append(f"{where}: the budget counts from {budget_clock} {reference}, "
                              "not from the mean arrival of clk")
                continue
            used, margin = pin_margin(pin["direction"], side, value, budget, clock)
            row[f"budgets_{side}"].add(budget)
            if row[side] is None or margin < row[side]["margin"]:
                row[side] = {"margin": margin, "used": used, "budget": budget, "copy": copy, "pin": name}
    return rows


def copy_label(copy):
    return copy.rsplit("_", 1)[-1].upper()


def budget_text(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def git_state(root):
    """The commit, and whether tracked files other than this page differ from it."""
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=7", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no",
                                  "--", ".", ":(exclude)doc/budgets.rst"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return commit + (" with uncommitted changes" if changed else "")


def block_lines(arguments, modes, results, stamp, negatives):
    """The generated part of the page."""
    first = next(iter(results.values()))["runs"]["late"]
    files = " and ".join(f"``{path}``" for path in arguments.sdc_paths.values())
    lines = [BEGIN, "",
             f"These tables were written by ``scripts/budgets.py`` from flat timing of {arguments.run} "
             f"(top at {first['stage']}, {first['wires']} wires), run on {stamp} and read at commit "
             f"{git_state(pathlib.Path(__file__).resolve().parent.parent)}, against {files}. "
             f"Times are in ps, max at {arguments.late} and min at {arguments.early}, and each row names the copy "
             "and the pin with the least margin.", ""]
    header = ["bus", "pins", "max budget", "max used", "where", "margin", "min budget", "min used", "where", "margin"]
    for mode in modes:
        rows = []
        for (group, direction), row in results[mode]["rows"].items():
            label = LABELS.get(group, group)
            cells = [label, "in" if direction == "input" else "out"]
            if len(row["constant"]) == len(row["pins"]):
                rows.append(cells + ["constant"] + ["-"] * 7)
                continue
            for side in ("max", "min"):
                worst = row[side]
                if worst is None:
                    cells += [budget_text(row[f"budgets_{side}"]), "none", "-", "-"]
                else:
                    cells += [budget_text(row[f"budgets_{side}"]), f"{worst['used']:.1f}",
                              f"{copy_label(worst['copy'])} ``{worst['pin']}``", f"{worst['margin']:+.1f}"]
            rows.append(cells)
        lines += [MODE_TITLES.get(mode, mode), "~" * len(MODE_TITLES.get(mode, mode)), ""]
        lines += list_table(header, rows)
        lines.append("")
    constants = sorted({name for mode in modes for row in results[mode]["rows"].values() for name in row["constant"]})
    if constants:
        lines += [f"These pins hold a constant in every copy and have no figure: "
                  f"{', '.join(f'``{name}``' for name in constants)}.", ""]
    checks = sum(1 for mode in modes for row in results[mode]["rows"].values() for side in ("max", "min")
                 if row[side] is not None)
    if negatives:
        lines.append(f"{len(negatives)} of the {checks} margins are negative.")
    else:
        lines.append(f"All {checks} margins are zero or more.")
    lines += ["", END]
    return lines


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the flat sessions' MODE_CORNER.ports.tsv")
    parser.add_argument("--sdc", required=True, help="partition SDC of each mode, as func=FILE,shift=FILE")
    parser.add_argument("--late", default="SS", help="corner of the max figures")
    parser.add_argument("--early", default="FF", help="corner of the min figures")
    parser.add_argument("--run", required=True, help="name of the flat run, for the page")
    parser.add_argument("--doc", required=True, help="page that holds the generated block")
    parser.add_argument("--out", help="page to write, by default the one read")
    arguments = parser.parse_args()
    arguments.sdc_paths = {}
    for item in arguments.sdc.split(","):
        mode, _, path = item.partition("=")
        if not mode or not path:
            parser.error(f"--sdc item '{item}' is not MODE=FILE")
        arguments.sdc_paths[mode] = path
    return arguments


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.folder)
    results = {}
    faults = []
    try:
        inputs = None
        for mode, sdc in arguments.sdc_paths.items():
            runs = {}
            for role, corner in (("late", arguments.late), ("early", arguments.early)):
                path = folder / f"{mode}_{corner}.ports.tsv"
                progress(f"reading {path}")
                runs[role] = read_ports(path, mode, corner)
                files = runs[role]["inputs"]
                if inputs is None:
                    inputs = files
                elif files != inputs:
                    raise InputError(f"{path} was timed on other inputs than {mode}'s first file")
            if {key: pin["direction"] for key, pin in runs["late"]["pins"].items()} != \
                    {key: pin["direction"] for key, pin in runs["early"]["pins"].items()}:
                raise InputError(f"{mode}: the two corners list different pins")
            # The figures leave out the clock pin, which the SDC names too
            ports = {name: pin["direction"] for (_, name), pin in runs["late"]["pins"].items()}
            ports["clk"] = "input"
            progress(f"reading the budgets of {sdc}")
            clock, budgets = read_budgets(pathlib.Path(sdc), ports)
            rows = compare(mode, runs, clock, budgets, faults)
            results[mode] = {"runs": runs, "rows": rows}
    except InputError as error:
        faults.append(str(error))
    if faults:
        for fault in faults[:20]:
            progress(f"FAIL {fault}")
        if len(faults) > 20:
            progress(f"FAIL and {len(faults) - 20} more")
        progress(f"FAIL {len(faults)} faults, the page is not written")
        return 1

    # List every bus whose margin is negative
    negatives = []
    for mode, result in results.items():
        for (group, direction), row in result["rows"].items():
            for side in ("max", "min"):
                worst = row[side]
                if worst is not None and worst["margin"] < 0:
                    negatives.append(
                        f"{MODE_WORDS.get(mode, mode)}, {LABELS.get(group, group)} "
                        f"{'in' if direction == 'input' else 'out'}, {side}: {copy_label(worst['copy'])}'s "
                        f"``{worst['pin']}`` at {worst['used']:.1f} against {worst['budget']:.1f} "
                        f"({worst['margin']:+.1f})")
    for line in negatives:
        progress(f"negative margin: {line}")

    # Replace the block between its markers
    page = pathlib.Path(arguments.doc)
    text = page.read_text() if page.is_file() else ""
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        progress(f"FAIL {page} does not hold the generated block's two markers once each")
        return 1
    mtime = (folder / f"{next(iter(arguments.sdc_paths))}_{arguments.late}.ports.tsv").stat().st_mtime
    stamp = datetime.datetime.fromtimestamp(mtime, datetime.timezone.utc).strftime("%Y-%m-%d")
    block = "\n".join(block_lines(arguments, list(results), results, stamp, negatives))
    before, rest = text.split(BEGIN, 1)
    after = rest.split(END, 1)[1]
    out = pathlib.Path(arguments.out or arguments.doc)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(before + block + after)
    print(block)
    progress(f"wrote {out}")
    if negatives:
        progress(f"FAIL {len(negatives)} margins are negative")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
