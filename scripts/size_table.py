#!/usr/bin/env python3
"""Cells per unit at synthesis, placement and routing."""

import argparse
import pathlib
import re
import sys

# Units of each level by instance path, with their module. Indices of
# generate blocks are written [*], and the longest matching path wins. Logic
# that only feeds a memory counts to the memory's unit, or to the unit named
# third, whose outputs drive the memory's wrapper in the RTL. Logic that only
# feeds a partition at the top is counted by what feeds it.
UNITS = {
    "partition": [
        ("g_lane[*].u_lane", "accumulation_lane"),
        ("u_reference_counts", "reference_counts"),
        ("u_read_lanes", "read_lanes"),
        ("u_free_list", "slot_free_list"),
        ("u_write_select", "write_select"),
        ("u_notice_arbiter", "notice_arbiter"),
        ("u_feedthrough", "link_feedthrough"),
        ("g_bcast[*]", "buffer_partition (broadcast registers)"),
        ("u_root_gate", "clock_gate"),
        ("g_bank[*].u_bank", "bank_ram", "u_write_select"),
    ],
    "top": [
        ("g_ingress[*].u_ingress", "link_ingress"),
        ("g_output[*].u_queue", "descriptor_queue"),
        ("g_output[*].u_egress", "link_egress"),
        ("u_scheduler", "bank_scheduler"),
        ("u_credit_return", "credit_return"),
        ("u_notice_router", "notice_router"),
        ("u_partition_enable", "partition_enable"),
        ("u_ready_hold", "ready_hold"),
        ("u_command_station", "bus_station"),
        ("u_midline_station", "bus_station"),
        ("u_return_station", "bus_station"),
        ("g_y_station[*].u_station", "link_feedthrough"),
        ("u_config", "config_regs"),
        ("u_axi", "axi_lite_slave"),
        ("u_core_reset", "sync_reset"),
        ("u_axi_reset", "sync_reset"),
        ("u_part_nw", "buffer_partition", None),
        ("u_part_ne", "buffer_partition", None),
        ("u_part_sw", "buffer_partition", None),
        ("u_part_se", "buffer_partition", None),
    ],
}
LEVEL_MODULES = {"partition": "buffer_partition", "top": "torus_engine"}
OWN_UNIT = "(own logic)"
SHARED_UNIT = "(not assigned)"

# Names that the layout flow gives the cells it adds
ADDED_CELLS = [
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(clkbuf_.*|clkload\d+|clk_trunk_buffer_\d+|axi_clk_delay\d+|u_part_\w+_clk_delay_\d+)$"), "clock tree"),
    (re.compile(r"(input\d+|output\d+|port_\w*\d)$"), "port buffers"),
    (re.compile(r"(rebuffer|remap|load_slew|split|wire|max_length|max_cap|clone)\d+$"), "repair"),
]
SYNTHESIS_NAME = re.compile(r"_\d+_$")
TIE_NAME = re.compile(r"_\d+__\d+$")

KINDS = ["logic", "registers", "clock gates", "repair", "port buffers", "hold", "clock tree"]
TERMINAL_KINDS = ("registers", "clock gates", "block")
REGISTER_CELL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"ICG")

# LEF classes left out of every count
EXCLUDED_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fill cells", "ENDCAP": "end caps"}


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "RUN", "COPIES", "NETLIST", "PLACED", "ROUTED"),
                        help="a level: partition or top, its run, copies in the engine, "
                             "synthesized netlist, placed DEF and routed DEF")
    parser.add_argument("--plan", nargs=2, action="append", default=[], metavar=("NAME", "CELLS"),
                        help="the plan's estimate of a level's cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell, memory and block")
    parser.add_argument("--out", help="reStructuredText block of the tables (else printed)")
    parser.add_argument("--detail", help="every unit by kind and stage, and its registers by signal")
    return parser.parse_args()


def fail(message):
    print(f"size_table: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"size_table: {message}", flush=True)


# LEF views

def read_lef(paths):
    masters = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise InputError(f"{path} is missing")
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = bus_base(words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and bus_base(words[1]) == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise InputError("the LEF files hold no MACRO")
    return masters


def bus_base(name):
    return re.sub(r"(\[\d+\])+$", "", name)


# Synthesized netlist

VERILOG_IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^\s*({VERILOG_IDENTIFIER})\s+({VERILOG_IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({VERILOG_IDENTIFIER})\s*\(([^()]*)\)")
NET = re.compile(rf"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?")


def read_netlist(path):
    """Instances with their pin connections."""
    text = strip_comments(read_text(path))
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: holds {len(modules)} modules, where a flat netlist holds one")
    body = text[text.index("module"):]
    if "endmodule" not in body:
        raise InputError(f"{path}: has no endmodule")
    body = body[:body.rindex("endmodule")]
    statements = body.split(";")
    cells = []
    for number, statement in enumerate(statements[1:], start=2):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: statement {number} cannot be read: {statement[:80]!r}")
        master, name, body_text = match.groups()
        if CONNECTION.sub("", body_text).replace(",", " ").strip():
            raise InputError(f"{path}: connections of instance {unescape(name)} cannot be read")
        pins = []
        for pin, expression in CONNECTION.findall(body_text):
            expression = re.sub(r"\d*'[bdho][0-9a-fA-FxXzZ_]+", " ", expression)
            nets = [unescape(base) + (index or "").strip() for base, index in NET.findall(expression)]
            pins.append((unescape(pin), nets))
        if not pins:
            raise InputError(f"{path}: instance {unescape(name)} has no connections")
        cells.append((unescape(name), master, pins))
    if not cells:
        raise InputError(f"{path}: holds no instances")
    return cells


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    if not pathlib.Path(path).is_file():
        raise InputError(f"{path} is missing")
    return pathlib.Path(path).read_text()


# Placed or routed DEF

DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+([A-Za-z_]\w*)(\s+\+[^;]*)?\s*;$")
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components with their pin connections."""
    if not pathlib.Path(path).is_file():
        raise InputError(f"{path} is missing")
    section = None
    cells = {}
    statement = ""
    collecting = False
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and stripped.endswith(";"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or collecting:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {stripped}".strip()
                if not statement.endswith(";"):
                    continue
                match = DEF_COMPONENT.match(statement)
                if not match:
                    raise InputError(f"{path}:{number}: component cannot be read: {statement[:80]!r}")
                cells[unescape_def(match.group(1))] = (match.group(2), [])
                statement = ""
            elif section == "NETS":
                # Take connections up to the first option, which starts the wiring
                if stripped.startswith("- "):
                    if collecting:
                        raise InputError(f"{path}:{number}: net {net} has no end")
                    net = unescape_def(words[1])
                    stripped = stripped[stripped.index(words[1]) + len(words[1]):]
                    collecting = True
                elif not collecting:
                    continue
                head = stripped.split("+", 1)[0].split(";", 1)[0]
                if DEF_PIN.sub("", head).strip():
                    raise InputError(f"{path}:{number}: net {net} cannot be read: {stripped[:80]!r}")
                for component, pin in DEF_PIN.findall(head):
                    if component == "PIN":
                        continue
                    name = unescape_def(component)
                    if name not in cells:
                        raise InputError(f"{path}:{number}: net {net} names no component {name}")
                    cells[name][1].append((unescape_def(pin), [net]))
                if "+" in stripped or stripped.endswith(";"):
                    collecting = False
            elif section is None and words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                break
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if not cells:
        raise InputError(f"{path}: holds no components")
    return [(name, master, pins) for name, (master, pins) in cells.items()]


def unescape_def(name):
    return name.replace("\\", "")


# Cells by kind and unit

def normalize(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def named_unit(name, level):
    """Unit of a cell that synthesis named after its RTL path, or None for an added cell."""
    for pattern, _ in ADDED_CELLS:
        if pattern.match(name):
            return None
    if SYNTHESIS_NAME.match(name) or TIE_NAME.match(name):
        return None
    path = normalize(name)
    best = None
    for prefix, *_ in UNITS[level]:
        if (path == prefix or path.startswith(prefix + ".")) and (best is None or len(prefix) > len(best)):
            best = prefix
    if best:
        return best
    if "." not in name and "$" in name:
        return OWN_UNIT

    # Ties on a partition's pins are named after the partition, and belong to
    # the level that instantiates it
    tied = re.match(r"(.*)_\d+$", path)
    if tied and any(entry[0] == tied.group(1) and len(entry) > 2 and entry[2] is None for entry in UNITS[level]):
        return OWN_UNIT
    raise InputError(f"cell {name} belongs to no unit of the {level} and is not a cell that the flow adds")


def cell_kind(name, master):
    for pattern, kind in ADDED_CELLS:
        if pattern.match(name):
            return kind
    if CLOCK_GATE_CELL.match(master):
        return "clock gates"
    if REGISTER_CELL.match(master):
        return "registers"
    return "logic"


def count_stage(path, level, lef):
    """Cells of one stage by unit and kind, with memories, exclusions and registers by signal."""
    progress(f"reading {path}")
    cells = read_def(path) if path.endswith(".def") else read_netlist(path)

    # Sort the cells and find every driver and load. A memory or block is
    # only a load, so that logic after it is counted by what it feeds.
    feeders = {entry[0]: entry[2] for entry in UNITS[level] if len(entry) > 2}
    excluded = {}
    blocks = {}
    instances = {}
    index = {}
    kinds = []
    units = []
    drivers = {}
    loads = {}
    for name, master, pins in cells:
        if master not in lef:
            raise InputError(f"{path}: cell {name} is a {master}, which no LEF file holds")
        lef_class = lef[master]["class"]
        if lef_class in EXCLUDED_CLASSES:
            excluded[EXCLUDED_CLASSES[lef_class]] = excluded.get(EXCLUDED_CLASSES[lef_class], 0) + 1
            continue
        try:
            unit = named_unit(name, level)
        except InputError as error:
            raise InputError(f"{path}: {error}")
        if unit and unit != OWN_UNIT:
            depth = unit.count(".") + 1
            instances.setdefault(unit, set()).add(".".join(name.split(".")[:depth]))
        is_block = lef_class.startswith("BLOCK")
        number = len(kinds)
        index[name] = number
        if is_block:
            blocks.setdefault((unit, master), []).append(name)
            kinds.append("block")
            units.append(feeders.get(unit, unit))
        else:
            kinds.append(cell_kind(name, master))
            units.append(unit)
        for pin, nets in pins:
            direction = lef[master]["pins"].get(bus_base(pin))
            if direction is None:
                raise InputError(f"{path}: cell {name} connects pin {pin}, which {master} does not have")
            for net in nets:
                if direction == "OUTPUT" and not is_block:
                    drivers.setdefault(net, []).append(number)
                elif direction == "INPUT":
                    loads.setdefault(net, []).append(number)
    if not any(kind != "block" for kind in kinds):
        raise InputError(f"{path}: holds no standard cells")

    # Give each added or unnamed cell the unit of the registers it feeds, or
    # else of those that feed it. A cell between several units stays shared.
    unit_names = sorted({unit for unit in units if unit})
    unit_bit = {unit: 1 << number for number, unit in enumerate(unit_names)}
    fanout = [[] for _ in kinds]
    fanin = [[] for _ in kinds]
    for net, sources in drivers.items():
        for source in sources:
            for load in loads.get(net, []):
                fanout[source].append(load)
                fanin[load].append(source)
    reach_out = spread(units, kinds, fanout, unit_bit, path)
    reach_in = spread(units, kinds, fanin, unit_bit, path)
    bit_unit = {bit: unit for unit, bit in unit_bit.items()}
    table = {}
    shared = {"several": 0, "none": 0}
    for number, kind in enumerate(kinds):
        if kind == "block":
            continue
        unit = units[number]
        if unit is None:
            outward = reach_out[number]
            if bin(outward).count("1") > 1:
                outward &= reach_in[number]
            elif outward == 0:
                outward = reach_in[number]
            unit = bit_unit.get(outward, SHARED_UNIT)
            if unit == SHARED_UNIT:
                shared["several" if reach_out[number] | reach_in[number] else "none"] += 1
        row = table.setdefault(unit, {each: 0 for each in KINDS})
        row[kind] += 1

    # Count registers by signal, for the causes
    signals = {}
    for name, number in index.items():
        if kinds[number] == "registers" and units[number]:
            signal = re.sub(r"(\[\*\])+$", "", normalize(name.split("$", 1)[0]))
            signals[(units[number], signal)] = signals.get((units[number], signal), 0) + 1
    progress(f"{path}: {sum(total(row) for row in table.values())} cells, {shared['several']} between "
             f"several units and {shared['none']} reaching none, "
             f"{sum(len(names) for names in blocks.values())} memories or blocks, "
             f"excluded {', '.join(f'{count} {what}' for what, count in sorted(excluded.items())) or 'none'}")
    ties = sum(1 for name, master, _ in cells if lef[master]["class"].startswith("CORE TIE"))
    return {"table": table, "blocks": blocks, "excluded": excluded, "signals": signals, "shared": shared,
            "instances": instances, "ties": ties}


def spread(units, kinds, edges, unit_bit, path):
    """Units reached from each cell through cells without a unit of their own."""
    reach = [None] * len(kinds)
    for start in range(len(kinds)):
        if reach[start] is not None:
            continue
        stack = [(start, 0)]
        on_path = {start}
        reach[start] = -1
        while stack:
            cell, position = stack[-1]
            if position < len(edges[cell]):
                stack[-1] = (cell, position + 1)
                other = edges[cell][position]
                if units[other] is not None or kinds[other] in TERMINAL_KINDS:
                    continue
                if reach[other] is None:
                    reach[other] = -1
                    on_path.add(other)
                    stack.append((other, 0))
                elif other in on_path:
                    raise InputError(f"{path}: a loop of unnamed logic runs through cell {other}")
                continue
            found = 0
            for other in edges[cell]:
                if units[other] is not None:
                    found |= unit_bit[units[other]]
                elif kinds[other] not in TERMINAL_KINDS:
                    found |= reach[other]
            reach[cell] = found
            on_path.discard(cell)
            stack.pop()
    return reach


# Tables

def unit_rows(level, stages):
    """Units in the order of the list, then the level's own logic and the shared cells."""
    rows = []
    for prefix, module, *feeder in UNITS[level]:
        if feeder == [None]:
            continue
        if any(prefix in stage["table"] or prefix in stage["instances"] for stage in stages):
            rows.append((prefix, module))
    for extra, module in ((OWN_UNIT, LEVEL_MODULES[level]), (SHARED_UNIT, "")):
        if any(extra in stage["table"] for stage in stages):
            rows.append((extra, module))
    return rows


def total(row):
    return sum(row.values())


def figure(number):
    return f"{number:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    lines += [""]
    return lines


def level_block(level, run, stages, stage_files):
    synthesis, placed, routed = stages
    placed_stage = pathlib.Path(stage_files[1]).stem
    routed_stage = pathlib.Path(stage_files[2]).stem
    empty = {kind: 0 for kind in KINDS}
    rows = []
    for prefix, module in unit_rows(level, stages):
        tables = [stage["table"].get(prefix, empty) for stage in stages]
        memories = sum(len(names) for (unit, _), names in routed["blocks"].items() if unit == prefix)
        label = prefix if prefix in (OWN_UNIT, SHARED_UNIT) else f"``{prefix}``"
        count = len(synthesis["instances"].get(prefix, ())) if prefix not in (OWN_UNIT, SHARED_UNIT) else ""
        rows.append([label, module, str(count), figure(total(tables[0])), figure(tables[0]["registers"]),
                     figure(total(tables[1])), figure(total(tables[2])), figure(tables[2]["registers"]),
                     str(memories) if memories else ""])
    sums = [sum(total(row) for row in stage["table"].values()) for stage in stages]
    partitions = {entry[0] for entry in UNITS[level] if entry[2:] == (None,)}
    memories = sum(len(names) for (unit, _), names in routed["blocks"].items() if unit not in partitions)
    placed_partitions = sum(len(names) for (unit, _), names in routed["blocks"].items() if unit in partitions)
    rows.append(["total", "", "", figure(sums[0]),
                 figure(sum(row["registers"] for row in synthesis["table"].values())), figure(sums[1]),
                 figure(sums[2]), figure(sum(row["registers"] for row in routed["table"].values())),
                 str(memories) if memories else ""])
    name = "partition" if level == "partition" else "top level"
    lines = list_table(
        f"Cells of the {name} by unit, run {run}",
        ["unit", "module", "copies", "synthesis", "registers at synthesis", f"placed ({placed_stage})",
         f"routed ({routed_stage})", f"registers at {routed_stage}", "memories"],
        rows)

    # Split each stage by kind
    kind_rows = []
    for label, stage in (("synthesis", synthesis), (f"placed ({placed_stage})", placed),
                         (f"routed ({routed_stage})", routed)):
        sums_by_kind = {kind: sum(row[kind] for row in stage["table"].values()) for kind in KINDS}
        kind_rows.append([label] + [figure(sums_by_kind[kind]) for kind in KINDS]
                         + [figure(total(sums_by_kind)), figure(sum(stage["shared"].values()))])
    lines += list_table(f"Cells of the {name} by kind, run {run}",
                        ["stage"] + KINDS + ["total", "not assigned"], kind_rows)
    excluded = routed["excluded"]
    lines.append(f"Of the cells not assigned at {routed_stage}, {figure(routed['shared']['several'])} lie between "
                 f"several units on both sides, and {figure(routed['shared']['none'])} reach no unit at all, only ports"
                 + (" or partitions." if level == "top" else "."))
    left_out = [f"{figure(number)} {what}" for what, number in sorted(excluded.items())]
    if memories:
        left_out.append(f"{memories} memories (in their own column)")
    if placed_partitions:
        left_out.append(f"{placed_partitions} partitions (in their own table)")
    listed = left_out[0] if len(left_out) == 1 else ", ".join(left_out[:-1]) + f" and {left_out[-1]}"
    lines.append(f"Left out of the {name}'s counts at {routed_stage} are {listed}. "
                 f"Its {figure(routed['ties'])} tie cells count as logic.")
    lines.append("")
    return lines, sums


def plan_block(levels, plans):
    rows = []
    engine_plan = 0
    engine = [0, 0, 0]
    for level, run, count, sums, files in levels:
        planned = plans.get(level)
        label = "partition" if level == "partition" else "top level (spine)"
        stages = ", ".join(pathlib.Path(path).stem for path in files[1:])
        rows.append([label, f"{run} ({stages})", str(count), figure(planned) if planned else ""]
                    + [against(number, planned) for number in sums])
        engine_plan += count * (planned or 0)
        for stage in range(3):
            engine[stage] += count * sums[stage]
    runs = " and ".join(run for _, run, _, _, _ in levels)
    rows.append(["engine", runs, "", figure(engine_plan) if engine_plan else ""]
                + [against(number, engine_plan) for number in engine])
    return list_table("Cells against the plan's estimate, with their ratio to it",
                      ["level", "run", "copies", "plan (estimate)", "synthesis", "placed", "routed"], rows)


def against(number, planned):
    return f"{figure(number)} ({number / planned:.2f})" if planned else figure(number)


def detail_text(level, run, stages, stage_files):
    lines = [f"{level}, run {run}"]
    for stage, path in zip(stages, stage_files):
        lines.append(f"  {path}")
        lines.append("    " + f"{'unit':34}" + "".join(f"{kind:>13}" for kind in KINDS) + f"{'total':>9}")
        for prefix, _ in unit_rows(level, [stage]):
            row = stage["table"].get(prefix, {kind: 0 for kind in KINDS})
            lines.append("    " + f"{prefix:34}" + "".join(f"{row[kind]:>13,}" for kind in KINDS)
                         + f"{total(row):>9,}")
    lines.append("  registers at synthesis by signal (all copies)")
    for (unit, signal), number in sorted(stages[0]["signals"].items()):
        lines.append(f"    {unit:34} {signal:60} {number:>6,}")
    lines.append("")
    return lines


def main():
    arguments = parse_arguments()
    try:
        lef = read_lef(arguments.lef)
        plans = {}
        for name, cells in arguments.plan:
            if not cells.isdigit():
                raise InputError(f"plan of {name} is not a number of cells: {cells}")
            plans[name] = int(cells)

        # Check every level before the first is read
        for name, run, count, *files in arguments.level:
            if name not in UNITS:
                raise InputError(f"unknown level {name}, which is one of {', '.join(UNITS)}")
            if not count.isdigit():
                raise InputError(f"copies of {name} is not a number: {count}")
            for path in files:
                if not pathlib.Path(path).is_file():
                    raise InputError(f"{path} is missing")

        block = [".. The tables below are generated by scripts/size_table.py. Do not edit them by hand.", ""]
        detail = []
        levels = []
        for name, run, count, *files in arguments.level:
            stages = [count_stage(path, name, lef) for path in files]
            lines, sums = level_block(name, run, stages, files)
            block += lines
            detail += detail_text(name, run, stages, files)
            levels.append((name, run, int(count), sums, files))
        block = block[:2] + plan_block(levels, plans) + block[2:] + [".. End of the generated tables.", ""]
    except InputError as error:
        fail(str(error))

    # Write the block and the detail
    text = "\n".join(block).rstrip() + "\n"
    if arguments.out:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text(text)
        progress(f"wrote {arguments.out}")
    else:
        print(text, end="")
    if arguments.detail:
        pathlib.Path(arguments.detail).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.detail).write_text("\n".join(detail))
        progress(f"wrote {arguments.detail}")
    progress("PASS")


if __name__ == "__main__":
    main()
