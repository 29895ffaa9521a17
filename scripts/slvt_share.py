#!/usr/bin/env python3
"""SLVT share of the whole engine's standard cells."""

import argparse
import pathlib
import re
import sys

# Threshold flavour by the end of the cell name
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT"}

# LEF classes that are not logic: taps, end caps, fill and decap
SKIPPED_CLASSES = {"CORE WELLTAP", "ENDCAP", "CORE SPACER", "BLOCK", "PAD", "RING", "COVER"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "COPIES"),
                        help="a level's netlist and the number of times it is placed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell, memory and block")
    parser.add_argument("--limit", type=float, default=0.32, help="highest SLVT share of the standard cells")
    parser.add_argument("--out", required=True, help="result file")
    return parser.parse_args()


RESULT = {}


def fail(message):
    print(f"slvt_share: FAIL {message}", flush=True)
    if "out" in RESULT:
        pathlib.Path(RESULT["out"]).write_text(f"FAIL slvt_share not measured: {message}\n")
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name:
                classes[name] = " ".join(words[1:])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return classes


def count_cells(netlist, classes):
    """Standard cells by flavour, with the skipped cells by class."""
    text = pathlib.Path(netlist).read_text()
    flavours = {flavour: 0 for flavour in FLAVOURS.values()}
    skipped = {}
    unknown = set()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in statement.finditer(text):
        cell = match.group(1)
        if cell in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        if cell not in classes:
            unknown.add(cell)
            continue
        if classes[cell] in SKIPPED_CLASSES:
            skipped[classes[cell]] = skipped.get(classes[cell], 0) + 1
            continue
        flavour = next((flavour for suffix, flavour in FLAVOURS.items() if cell.endswith(suffix)), None)
        if flavour is None:
            unknown.add(cell)
            continue
        flavours[flavour] += 1
    if unknown:
        fail(f"{netlist}: {len(unknown)} cell types have no LEF class or flavour, such as {sorted(unknown)[0]}")
    if not sum(flavours.values()):
        fail(f"{netlist} holds no standard cells")
    return flavours, skipped


def main():
    arguments = parse_arguments()
    RESULT["out"] = arguments.out
    classes = read_classes(arguments.lef)
    print(f"slvt_share: {len(classes)} cell types read from {len(arguments.lef)} LEF files", flush=True)

    rows = []
    totals = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, netlist, copies in arguments.level:
        copies = int(copies)
        flavours, skipped = count_cells(netlist, classes)
        cells = sum(flavours.values())
        share = flavours["SLVT"] / cells
        print(f"slvt_share: {name}: {cells} cells, {flavours['SLVT']} SLVT ({share * 100:.2f} %), "
              f"{copies} placed; left out {', '.join(f'{count} {kind}' for kind, count in sorted(skipped.items()))}",
              flush=True)
        rows.append((name, netlist, copies, flavours, share))
        for flavour in totals:
            totals[flavour] += copies * flavours[flavour]

    cells = sum(totals.values())
    share = totals["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    lines = ["SLVT share of the engine's standard cells",
             "",
             "Standard cells are every instance but taps, fill, decap, memories and blocks (LEF classes "
             + ", ".join(sorted(SKIPPED_CLASSES)) + "); tie cells count.",
             "",
             f"{'level':<12}{'copies':>8}{'cells':>10}{'SLVT':>8}{'LVT':>8}{'RVT':>8}{'SLVT share':>12}  netlist"]
    for name, netlist, copies, flavours, level_share in rows:
        lines.append(f"{name:<12}{copies:>8}{sum(flavours.values()):>10}{flavours['SLVT']:>8}{flavours['LVT']:>8}"
                     f"{flavours['RVT']:>8}{level_share * 100:>11.2f}%  {netlist}")
    lines.append(f"{'engine':<12}{'':>8}{cells:>10}{totals['SLVT']:>8}{totals['LVT']:>8}{totals['RVT']:>8}"
                 f"{share * 100:>11.2f}%")
    lines += ["", f"{verdict} slvt_share {share * 100:.2f} % (at most {arguments.limit * 100:.0f} %)"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]), flush=True)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
