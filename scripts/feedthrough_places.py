#!/usr/bin/env python3
"""Places of the link feedthrough's registers."""

import argparse
import pathlib
import re
import statistics
import sys

# Each register is named by the signal that it drives. The one whose name
# starts with ft_ or link_ serves the link pin link_NAME on the outer edge and
# the spine-edge pin ft_NAME.
GROUPS = [
    ("rx beat", re.compile(r"ft_rx_(valid|vc|data)$"), 67),
    ("rx credit and ready", re.compile(r"link_rx_(credit|ready)$"), 4),
    ("tx beat", re.compile(r"link_tx_(valid|vc|data)$"), 67),
    ("tx credit and ready", re.compile(r"ft_tx_(credit|ready)$"), 4),
]
REGISTER_NAME = re.compile(r"^(?P<signal>(ft|link)_[a-z_]+)(?P<bit>\[\d+\])?(\$.*)?$")
CLOCK_GATE_NAME = re.compile(r"^(?P<gate>u_[a-z]+_gate)\.")


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--instance", default="u_feedthrough", help="instance of the link feedthrough")
    parser.add_argument("--edge", choices=("outer", "spine", "both"), default="both",
                        help="the edge near which every register must lie, or both edges")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest distance in um of a register's centre from that edge, or from either")
    parser.add_argument("--out", help="the table as reStructuredText (else printed only)")
    return parser.parse_args()


def progress(message):
    print(f"feedthrough_places: {message}", flush=True)


# Cell sizes from the LEF

def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise InputError(f"{path} is missing")
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    if not sizes:
        raise InputError("the LEF files give no cell size")
    return sizes


# Components and pins from the DEF

def read_def(path, instance, sizes):
    if not pathlib.Path(path).is_file():
        raise InputError(f"{path} is missing")
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    components = section(text, "COMPONENTS", path)
    pins = section(text, "PINS", path)

    # Centres of the feedthrough's cells
    prefix = instance + "."
    cells = {}
    for entry in components.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if not name.startswith(prefix):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise InputError(f"{path}: {name} is not placed")
        master = words[2]
        if master not in sizes:
            raise InputError(f"{path}: {name} is a {master}, which no LEF gives")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(2)) / scale + width / 2
        y = int(place.group(3)) / scale + height / 2
        cells[name[len(prefix):]] = (master, x, y)
    if not cells:
        raise InputError(f"{path}: holds no cell of {instance}")

    # Places of the signal pins
    places = {}
    for entry in pins.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            places[name.group(1).replace("\\", "")] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
    return die, cells, places


def section(text, keyword, path):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: has no complete {keyword} section")
    return match.group(1)


# Edges from the pins

def edge_of(places, names, die, kind):
    """The die edge on which every named pin lies: its axis and coordinate."""
    points = [places[name] for name in names]
    west, south, east, north = die
    for axis, value in ((0, west), (0, east), (1, south), (1, north)):
        if all(abs(point[axis] - value) < 0.5 for point in points):
            return axis, value
    raise InputError(f"the {kind} pins do not lie on one edge of the die")


def measure(die, cells, places):
    registers = []
    for name, (master, x, y) in sorted(cells.items()):
        match = REGISTER_NAME.match(name)
        if not match:
            if CLOCK_GATE_NAME.match(name):
                continue
            raise InputError(f"cell {name} ({master}) is neither a register nor a clock gate of the feedthrough")
        signal = match.group("signal")
        bit = match.group("bit") or ""
        group = next((label for label, pattern, _ in GROUPS if pattern.match(signal)), None)
        if group is None:
            raise InputError(f"register {name} belongs to no group")
        stem = signal.split("_", 1)[1]
        link_pin = f"link_{stem}{bit}"
        spine_pin = f"ft_{stem}{bit}"
        for pin in (link_pin, spine_pin):
            if pin not in places:
                raise InputError(f"register {name} serves pin {pin}, which the DEF does not place")
        registers.append({"name": name, "group": group, "x": x, "y": y,
                          "link_pin": link_pin, "spine_pin": spine_pin})

    # Count each group against the RTL's widths
    for label, _, count in GROUPS:
        found = sum(1 for register in registers if register["group"] == label)
        if found != count:
            raise InputError(f"the {label} group has {found} registers, where the feedthrough has {count}")

    outer = edge_of(places, [register["link_pin"] for register in registers], die, "link")
    spine = edge_of(places, [register["spine_pin"] for register in registers], die, "spine-edge")
    for register in registers:
        point = (register["x"], register["y"])
        register["outer"] = abs(point[outer[0]] - outer[1])
        register["spine"] = abs(point[spine[0]] - spine[1])
        register["to_link_pin"] = manhattan(point, places[register["link_pin"]])
        register["to_spine_pin"] = manhattan(point, places[register["spine_pin"]])
    return registers, abs(outer[1] - spine[1])


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Table by group

COLUMNS = [
    ("outer", "from outer edge"),
    ("spine", "from spine edge"),
    ("to_link_pin", "to link pin"),
    ("to_spine_pin", "to spine pin"),
]


def table(registers, crossing):
    rows = [["group", "registers"] + [title for _, title in COLUMNS]]
    for label, _, _ in GROUPS:
        members = [register for register in registers if register["group"] == label]
        row = [label, str(len(members))]
        for key, _ in COLUMNS:
            values = [register[key] for register in members]
            row.append(f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append(f"Distances in um from each register's centre, least / median / most, "
                 f"across a partition {crossing:.1f} um wide. A pin distance is taken along both axes.")
    return "\n".join(lines)


def main():
    arguments = parse_arguments()
    try:
        progress(f"reading {arguments.def_path}")
        sizes = read_sizes(arguments.lef)
        die, cells, places = read_def(arguments.def_path, arguments.instance, sizes)
        registers, crossing = measure(die, cells, places)
    except InputError as error:
        print(f"feedthrough_places: FAIL {error}", flush=True)
        return 1

    # Print the table, and write it if asked
    text = table(registers, crossing)
    print(text, flush=True)
    if arguments.out:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text(text + "\n")

    # Hold every register to its edge, or to both
    edges = ("outer", "spine") if arguments.edge == "both" else (arguments.edge,)
    failed = False
    for edge in edges:
        for label, _, _ in GROUPS:
            far = [register for register in registers if register["group"] == label and register[edge] > arguments.limit]
            if far:
                worst = max(far, key=lambda register: register[edge])
                print(f"feedthrough_places: FAIL {len(far)} {label} registers lie more than "
                      f"{arguments.limit:.1f} um from the {edge} edge "
                      f"(worst {worst['name']} at {worst[edge]:.1f} um)", flush=True)
                failed = True
    if failed:
        return 1
    where = "both edges" if arguments.edge == "both" else f"the {arguments.edge} edge"
    progress(f"PASS all {len(registers)} registers lie within {arguments.limit:.1f} um of {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
