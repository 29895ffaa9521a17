#!/usr/bin/env python3
"""Map a testbench dump's activity onto routed netlists as SAIF."""

import argparse
import json
import pathlib
import re
import sys

# Cells whose outputs are sources of activity in a netlist
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Q": False, "QN": True}

# Ports of the engine that carry link and AXI4-Lite traffic
TRAFFIC_PORTS = re.compile(r"^([xyz][pm]_(rx|tx)_(valid|credit)|axi_(aw|w|b|ar|r)valid)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="dump of the testbench run")
    parser.add_argument("--log", help="the run's log, for its FIGURE lines")
    parser.add_argument("--figures", nargs=2, metavar=("START", "END"),
                        help="FIGURE names in the log that give the window in ns")
    parser.add_argument("--quiet", metavar="SCOPE",
                        help="take the first quiet stretch of the engine at SCOPE as the window")
    parser.add_argument("--quiet-cycles", type=int, default=300,
                        help="cycles that the quiet window must last after settling")
    parser.add_argument("--settle-cycles", type=int, default=100,
                        help="cycles left out at the start of a quiet stretch")
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--map", nargs=4, action="append", required=True,
                        metavar=("NAME", "SCOPE", "NETLIST", "SAIF"),
                        help="one netlist placed at SCOPE of the dump, written to SAIF")
    parser.add_argument("--min-share", type=float, default=0.95,
                        help="least share of activity sources that must be annotated")
    parser.add_argument("--summary", required=True, help="JSON summary of windows and annotation")
    return parser.parse_args()


def fail(message):
    print(f"map_activity: FAIL {message}", flush=True)
    sys.exit(1)


# Netlist

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports with their widths, and every instance with its cell and pin names."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{path} holds no module")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        direction, msb, lsb, name = match.groups()
        ports[plain(name)] = (direction, None if msb is None else (int(msb), int(lsb)))
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        pins = re.findall(r"\.(\w+)\s*\(", body)
        instances.append((cell, plain(name), pins))
    if not instances:
        fail(f"{path} holds no instances")
    return module.group(1), ports, instances


def bus_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Dump

class Dump:
    """Variables of a VCD file, with the scope path of each."""

    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.packed = 0
        self.scale_ps = None
        scopes = []
        with open(path) as dump:
            for line in dump:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(dump).strip()
                    self.scale_ps = timescale_ps(text.replace("$end", "").strip())
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    bounds = None
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = [int(value) for value in words[5][1:-1].split(":")]
                        if len(bounds) == 1:
                            bounds = [bounds[0], bounds[0]]
                    full = ".".join(scopes + [name])
                    self.variables[full] = (code, width, bounds)
                elif words[0] == "$enddefinitions":
                    break
        if self.scale_ps is None:
            fail(f"{path} has no timescale")

    def bit(self, full_name):
        """Code and bit position (from the right) of one named bit, or None."""
        entry = self.variables.get(full_name)
        if entry:
            code, width, bounds = entry
            if width == 1:
                return code, 0
        match = re.match(r"^(.*)\[(-?\d+)\]$", full_name)
        if not match:
            return None
        entry = self.variables.get(match.group(1))
        if not entry:
            return self.packed_bit(match.group(1), int(match.group(2)))
        code, width, bounds = entry
        if bounds is None:
            return None
        index = int(match.group(2))
        msb, lsb = bounds
        position = index - lsb if msb >= lsb else lsb - index
        if not 0 <= position < width:
            return None
        return code, position

    def packed_bit(self, base, index):
        """Synthesis packs the inner dimension of an unpacked array into one
        vector, element 0 lowest (prefetch[0][10] is bit 2 of prefetch[0][1]
        for 8-bit entries)."""
        first = self.variables.get(f"{base}[0]")
        if not first or first[1] < 2:
            return None
        width = first[1]
        entry = self.variables.get(f"{base}[{index // width}]")
        if not entry or entry[1] != width:
            return None
        self.packed += 1
        return entry[0], index % width


def timescale_ps(text):
    match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
    if not match:
        fail(f"timescale '{text}' is not understood")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


def parse_value(text, width):
    """Value and unknown mask of a dumped value, unknown bits read as 0."""
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    value = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
    unknown = 0
    if "x" in text or "z" in text or "X" in text or "Z" in text:
        unknown = int(re.sub("[^xXzZ]", "0", text).translate(str.maketrans("xXzZ", "1111")), 2)
    return value, unknown


def scan_changes(dump, codes, handle, until=None):
    """Call handle(time, code, value, unknown) for every change of the given codes."""
    widths = {}
    for code, width, bounds in dump.variables.values():
        if code in codes:
            widths[code] = width
    time = 0
    with open(dump.path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                if until is not None and time > until:
                    break
            elif first in "bB":
                text, code = line[1:].split()
                if code in widths:
                    handle(time, code, *parse_value(text, widths[code]))
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in widths:
                    handle(time, code, 1 if first == "1" else 0, 1 if first in "xXzZ" else 0)


def quiet_window(dump, scope, period_ps, settle_cycles, quiet_cycles):
    """First stretch after both resets in which no link or AXI4-Lite valid or credit is asserted."""
    watched = {}
    for name, (code, width, bounds) in dump.variables.items():
        if name.startswith(scope + ".") and TRAFFIC_PORTS.match(name[len(scope) + 1:]):
            watched[code] = name
    resets = {dump.variables[f"{scope}.{name}"][0] for name in ("rst_n", "axi_rst_n") if f"{scope}.{name}" in dump.variables}
    if len(watched) != 29 or len(resets) != 2:
        fail(f"the traffic ports or resets of {scope} are missing from {dump.path} ({len(watched)} ports)")
    state = {code: 0 for code in list(watched) + list(resets)}
    busy_codes = set(watched)
    stretches = []
    marks = {"quiet_since": None}

    def busy():
        return any(state[code] for code in busy_codes) or not all(state[code] for code in resets)

    def handle(time, code, value, unknown):
        was_busy = busy()
        state[code] = value if not unknown else (1 if code in busy_codes else 0)
        now_busy = busy()
        if was_busy and not now_busy:
            marks["quiet_since"] = time
        elif not was_busy and now_busy and marks["quiet_since"] is not None:
            stretches.append((marks["quiet_since"], time))
            marks["quiet_since"] = None

    scan_changes(dump, set(state), handle)
    settle = settle_cycles * period_ps / dump.scale_ps
    least = quiet_cycles * period_ps / dump.scale_ps
    for start, end in stretches:
        if end - start - settle >= least:
            return start + settle, end
    fail(f"no quiet stretch of {settle_cycles + quiet_cycles} cycles in {dump.path}")


def figure_window(log, names, scale_ps):
    figures = {}
    for line in pathlib.Path(log).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{log} has no FIGURE line for {', '.join(missing)}")
    start, end = (figures[name] * 1000.0 / scale_ps for name in names)
    if end <= start:
        fail(f"the window {names[0]} to {names[1]} in {log} is empty")
    return start, end


class Counter:
    """Toggles, time high and unknown bits of the tracked codes within a window."""

    def __init__(self, codes, start, end):
        self.start, self.end = start, end
        self.value = {}
        self.starting = {}
        self.toggles = {code: {} for code in codes}
        self.high = {code: {} for code in codes}
        self.unknown = {code: 0 for code in codes}

    def handle(self, time, code, value, unknown):
        if time > self.end:
            return
        previous = self.value.get(code, 0)
        self.value[code] = value
        if time <= self.start:
            self.starting[code] = value
            self.unknown[code] = unknown
            return
        self.unknown[code] |= unknown
        changed = previous ^ value
        toggles, high = self.toggles[code], self.high[code]
        while changed:
            lowest = changed & -changed
            position = lowest.bit_length() - 1
            toggles[position] = toggles.get(position, 0) + 1
            high[position] = high.get(position, 0) + (-time if value & lowest else time)
            changed ^= lowest

    def run(self, dump):
        scan_changes(dump, set(self.toggles), self.handle, until=self.end)

    def activity(self, code, position):
        """Toggle count and time high, in dump steps, of one bit."""
        mask = 1 << position
        toggles = self.toggles[code].get(position, 0)
        high = self.high[code].get(position, 0)
        if self.starting.get(code, 0) & mask:
            high -= self.start
        if self.value.get(code, 0) & mask:
            high += self.end
        return toggles, high


# SAIF

def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_net(name, toggles, high, duration):
    low = duration - high
    return f"({saif_name(name)} (T0 {low:.0f}) (T1 {high:.0f}) (TX 0) (TC {toggles}))"


def map_netlist(dump, scope, netlist):
    """Dump bits for each activity source of the netlist: input ports, register outputs and the pins of gates, memories and blocks."""
    design, ports, instances = read_netlist(netlist)
    sources = []
    counts = {"input_ports": [0, 0], "register_outputs": [0, 0], "other_pins": [0, 0]}
    for name, (direction, bounds) in ports.items():
        if direction != "input":
            continue
        for bit in bus_bits(name, bounds):
            counts["input_ports"][1] += 1
            found = dump.bit(f"{scope}.{bit}")
            if found:
                counts["input_ports"][0] += 1
                sources.append((None, bit, found, False))
    missing_registers = []
    for cell, name, pins in instances:
        if REGISTER_CELL.match(cell):
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if not outputs:
                fail(f"register {name} ({cell}) has no Q or QN in {netlist}")
            counts["register_outputs"][1] += 1
            found = dump.bit(f"{scope}.{name.split('$')[0]}")
            if found:
                counts["register_outputs"][0] += 1
                sources.append((name, outputs[0], found, OUTPUT_PINS[outputs[0]]))
            else:
                missing_registers.append(name)
        elif CLOCK_GATE_CELL.match(cell) or not STANDARD_CELL.search(cell):
            for pin in pins:
                variable = dump.variables.get(f"{scope}.{name}.{pin}")
                if variable is None:
                    counts["other_pins"][1] += 1
                    continue
                code, width, bounds = variable
                for bit in (bus_bits(pin, bounds) if bounds else [pin]):
                    counts["other_pins"][1] += 1
                    found = dump.bit(f"{scope}.{name}.{bit}")
                    if found:
                        counts["other_pins"][0] += 1
                        sources.append((name, bit, found, False))
    return design, sources, counts, missing_registers


def write_saif(path, design, sources, counter, scale_ps):
    duration = (counter.end - counter.start) * scale_ps
    by_instance = {}
    for instance, pin, (code, position), inverted in sources:
        toggles, high = counter.activity(code, position)
        high *= scale_ps
        if inverted:
            high = duration - high
        by_instance.setdefault(instance, []).append(saif_net(pin, toggles, high, duration))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{design}")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration:.0f})", f"(INSTANCE {design}"]
    lines += ["  (NET"] + [f"    {net}" for net in by_instance.pop(None, [])] + ["  )"]
    for instance in sorted(by_instance):
        lines += [f"  (INSTANCE {saif_name(instance)}", "    (NET"]
        lines += [f"      {net}" for net in by_instance[instance]]
        lines += ["    )", "  )"]
    lines += [")", ")"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    print(f"map_activity: reading the header of {arguments.vcd}", flush=True)
    dump = Dump(arguments.vcd)
    period_ps = arguments.period_ns * 1000.0

    # Find the window
    if arguments.quiet:
        start, end = quiet_window(dump, arguments.quiet, period_ps, arguments.settle_cycles, arguments.quiet_cycles)
        kind = f"first quiet stretch of {arguments.quiet}, {arguments.settle_cycles} cycles settled"
    elif arguments.figures and arguments.log:
        start, end = figure_window(arguments.log, arguments.figures, dump.scale_ps)
        kind = f"FIGURE {arguments.figures[0]} to {arguments.figures[1]}"
    else:
        fail("give --quiet SCOPE, or --log with --figures")
    cycles = (end - start) * dump.scale_ps / period_ps
    print(f"map_activity: window {start * dump.scale_ps / 1000:.1f} to {end * dump.scale_ps / 1000:.1f} ns "
          f"({cycles:.0f} cycles), {kind}", flush=True)

    # Map every netlist, then count the window's changes of the bits that they need
    mapped = []
    codes = set()
    for name, scope, netlist, saif in arguments.map:
        print(f"map_activity: {name}: matching {netlist} to {scope}", flush=True)
        packed_before = dump.packed
        design, sources, counts, missing = map_netlist(dump, scope, netlist)
        counts["packed_array_bits"] = dump.packed - packed_before
        mapped.append((name, scope, netlist, saif, design, sources, counts, missing))
        codes.update(found[0] for _, _, found, _ in sources)
    print(f"map_activity: counting {len(codes)} dumped signals in the window", flush=True)
    counter = Counter(codes, start, end)
    counter.run(dump)

    # Write one SAIF for each netlist, in picoseconds
    summary = {"vcd": arguments.vcd, "window_ns": [start * dump.scale_ps / 1000, end * dump.scale_ps / 1000],
               "window": kind, "cycles": round(cycles), "maps": {}}
    failed = []
    for name, scope, netlist, saif, design, sources, counts, missing in mapped:
        write_saif(saif, design, sources, counter, dump.scale_ps)
        packed = counts.pop("packed_array_bits")
        annotated = sum(count[0] for count in counts.values())
        total = sum(count[1] for count in counts.values())
        share = annotated / total if total else 0.0
        unknown = sum(bin(counter.unknown[code]).count("1") for code in {found[0] for _, _, found, _ in sources})
        summary["maps"][name] = {"scope": scope, "netlist": netlist, "saif": saif, "counts": counts,
                                 "packed_array_bits": packed,
                                 "share": share, "unknown_bits": unknown, "missing_registers": missing[:50]}
        line = ", ".join(f"{group} {done} of {every}" for group, (done, every) in counts.items())
        print(f"map_activity: {name}: {share * 100:.1f} % of sources annotated ({line}); "
              f"{packed} registers found in packed arrays; {unknown} bits unknown in the window; wrote {saif}", flush=True)
        if share < arguments.min_share:
            failed.append(f"{name} has {share * 100:.1f} % of its sources annotated, under {arguments.min_share * 100:.0f} %")
    pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    if failed:
        fail("; ".join(failed))


if __name__ == "__main__":
    main()
