#!/usr/bin/env python3
"""Write the partition's slow view held to its port budgets, for the top's flow.

The partition's slow view (from the router's timing model of the routed
partition) gives each output the clock-to-output that the partition has
reached, and each input the setup time that its own paths need. Where the
partition meets a budget with slack, the top's flow reads that slack as room
of its own, and its repair stops short of the budget. This script adds the
partition's own worst setup slack behind each port (from the same session
that wrote the view, under the partition's budgets) to the late
clock-to-output tables of each output and to the setup tables of each
input. The top's flow then sees every pin at the budget's edge, or later
where the view is already later, and is held to the budgets.

Only the late (max) side changes. The early arcs (the groups with an
sdf_cond), the hold tables, the clock pin and the transition tables are
copied as they are. A port with negative slack, or none, is left as it is.

The held view is for the top's layout flow and synthesis alone: sign-off,
flat timing and the hand-off read the partition's real views.

Usage:
  held_view.py --lib buffer_partition_SS.lib --slack port_slack_SS.tsv --out held.lib

Stops without writing when the slack file is cut short or holds an unparsed
line, when it names a port that the view lacks, when a port with slack has
no arc to lift, or when a table cannot be read.
"""

import argparse
import os
import re
import sys

PIN_RE = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*(input|output|inout)\s*;')
TIMING_RE = re.compile(r'^\s*timing\(\)\s*\{')
TYPE_RE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE_RE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(')
LIBRARY_RE = re.compile(r'^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
NUMBER_RE = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def fail(message):
    print(f"held view: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_slack(path):
    """Worst setup slack by port from the views session's file."""
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or not lines[0].startswith('run\t'):
        fail(f"{path} has no run line")
    header = lines[0].split('\t')
    if len(header) < 4 or header[3] != 'max':
        fail(f"{path} does not hold max (setup) slack: {lines[0]!r}")
    if lines[-1] != 'end':
        fail(f"{path} is cut short (no end line)")
    slack = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split('\t')
        if len(fields) != 4 or fields[0] != 'port' or fields[2] not in ('input', 'output'):
            fail(f"{path} line {number} cannot be read: {line!r}")
        name, direction, value = fields[1], fields[2], fields[3]
        if value == 'none':
            slack[name] = (direction, None)
            continue
        try:
            slack[name] = (direction, float(value))
        except ValueError:
            fail(f"{path} line {number} has no slack: {line!r}")
    if not slack:
        fail(f"{path} lists no port")
    return slack


def lift_values(lines, amount, where):
    """Add amount to every number of a table's values(...) lines."""
    out = []
    inside = False
    seen = False
    for line in lines:
        if 'values(' in line:
            inside = True
            seen = True
        if inside:
            head, sep, body = line.partition('values(') if 'values(' in line else ('', '', line)
            def shift(match):
                return f"{float(match.group(0)) + amount:.2f}".rstrip('0').rstrip('.')
            parts = body.split('"')
            for index in range(1, len(parts), 2):
                parts[index] = NUMBER_RE.sub(shift, parts[index])
            line = head + sep + '"'.join(parts)
            if ');' in body:
                inside = False
        out.append(line)
    if not seen or inside:
        fail(f"the table of {where} cannot be read")
    return out


def hold_group(group, pin, direction, amount):
    """Lift one timing() group's late tables; return its lines and whether it was lifted."""
    kind = None
    early = False
    for line in group:
        match = TYPE_RE.match(line)
        if match:
            kind = match.group(1)
        if re.match(r'^\s*sdf_cond\s*:', line):
            early = True
    if direction == 'output' and kind == 'rising_edge' and not early:
        tables = ('cell_rise', 'cell_fall')
    elif direction == 'input' and kind == 'setup_rising':
        tables = ('rise_constraint', 'fall_constraint')
    else:
        return group, False
    out = []
    index = 0
    lifted = 0
    while index < len(group):
        line = group[index]
        match = TABLE_RE.match(line)
        if match and match.group(1) in tables:
            end = index
            while not group[end].strip() == '}':
                end += 1
                if end >= len(group):
                    fail(f"the {match.group(1)} table of {pin} has no end")
            out.extend(lift_values(group[index:end + 1], amount, f"{pin} {match.group(1)}"))
            lifted += 1
            index = end + 1
            continue
        out.append(line)
        index += 1
    if lifted != 2:
        fail(f"{pin}: {kind} arc has {lifted} of its two late tables")
    return out, True


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lib', required=True, help="the partition's slow view")
    parser.add_argument('--slack', required=True, help="worst setup slack by port, from the session that wrote the view")
    parser.add_argument('--out', required=True, help='the held view to write')
    args = parser.parse_args()

    slack = read_slack(args.slack)
    try:
        lines = open(args.lib).read().split('\n')
    except OSError as error:
        fail(f"{args.lib} cannot be read: {error}")

    out = [f"/* Written by scripts/held_view.py from {os.path.basename(args.lib)} and "
           f"{os.path.basename(args.slack)}: each port's late arcs lifted by the partition's "
           f"own setup slack behind it. For the top's layout flow alone. */"]
    pin = None
    direction = None
    depth = 0
    pin_depth = None
    lifted = {}
    seen_pins = set()
    library_named = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if not library_named:
            match = LIBRARY_RE.match(line)
            if match:
                line = f"library ({match.group(1)}_held) {{"
                library_named = True
        match = PIN_RE.match(line)
        if match:
            pin = match.group(1)
            direction = None
            pin_depth = depth
            seen_pins.add(pin)
        match = DIRECTION_RE.match(line)
        if match and pin is not None and depth == pin_depth + 1:
            direction = match.group(1)
        if TIMING_RE.match(line) and pin is not None:
            start_depth = depth
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count('{') - lines[index].count('}')
                if depth == start_depth:
                    break
                index += 1
                if index >= len(lines):
                    fail(f"the timing group of {pin} has no end")
            entry = slack.get(pin)
            amount = entry[1] if entry and entry[1] is not None and entry[1] > 0 else 0.0
            if amount > 0:
                if direction is None:
                    fail(f"{pin} has no direction ahead of its timing groups")
                if entry[0] != direction:
                    fail(f"{pin} is an {direction} in the view and an {entry[0]} in {args.slack}")
                group, done = hold_group(group, pin, direction, amount)
                if done:
                    lifted[pin] = lifted.get(pin, 0) + 1
            out.extend(group)
            index += 1
            continue
        depth += line.count('{') - line.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        out.append(line)
        index += 1

    if not library_named:
        fail(f"{args.lib} has no library group")
    if depth != 0:
        fail(f"{args.lib} ends inside a group")
    missing = sorted(name for name in slack if name not in seen_pins)
    if missing:
        fail(f"{args.slack} names {len(missing)} ports that the view lacks, such as {missing[0]}")
    unlifted = sorted(name for name, (kind, value) in slack.items()
                      if value is not None and value > 0 and name not in lifted)
    if unlifted:
        fail(f"{len(unlifted)} ports with slack have no late arc to lift, such as {unlifted[0]}")
    for name, count in lifted.items():
        if count != 1:
            fail(f"{name} has {count} late arcs; one was expected")

    with open(args.out + '.tmp', 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    os.replace(args.out + '.tmp', args.out)
    amounts = sorted(value for name, (kind, value) in slack.items() if name in lifted)
    print(f"held view: {args.out} written, {len(lifted)} ports lifted by "
          f"{amounts[0]:.1f} to {amounts[-1]:.1f} ps, "
          f"{sum(1 for kind, value in slack.values() if value is None or value <= 0)} left as they were")


if __name__ == '__main__':
    main()
