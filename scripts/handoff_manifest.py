#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import datetime
import gzip
import hashlib
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--entry", action="append", required=True,
                        help="NAME,TARGET,MAKEFILE,SOURCE: a file, the make target and file of its rule, and what it was"
                             " copied from (a file of the flow) or written from (a database of the folder)")
    parser.add_argument("--views-sdc", action="append", default=[], metavar="LEVEL=SDC",
                        help="the constraints that a level's timing models were written from")
    parser.add_argument("--memory-libs", nargs="+", required=True, help="the memories' Liberty files")
    parser.add_argument("--out", required=True, help="manifest to write (.rst)")
    return parser.parse_args()


def fail(message):
    print(f"handoff manifest: FAIL {message}", flush=True)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_of(source):
    """The flow's stage that a file belongs to, from its name or folder."""
    path = pathlib.PurePath(source)
    for part in [path.stem] + [parent.name for parent in path.parents]:
        if re.match(r"^\d+_\w+$", part):
            return part
    return "?"


def liberty_conditions(text):
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([0-9.]+)", text)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def sdc_facts(path):
    """Clocks, case analysis, derates and driving cells of an SDC."""
    text = pathlib.Path(path).read_text()
    clocks = re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)", text)
    cases = re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text)
    derates = [" ".join(line.split()) for line in text.splitlines() if line.startswith("set_timing_derate")]
    driving = sum(1 for line in text.splitlines() if line.startswith("set_driving_cell"))
    return {"clocks": clocks, "cases": cases, "derates": derates, "driving": driving, "text": text}


# Describe each kind of file from its own content
def describe_odb(path, level):
    return "routed database in the router's own format (OpenROAD cannot read it; take the GDS or ask for a DEF)"


def describe_gds(path, level):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path.name} has the top cells {tops}, not {level} alone")
    box = layout.top_cell().dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level)
    text = f"layout, top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"
    if empty:
        text += f"; {len(empty)} cells have no shapes and stand as black boxes ({', '.join(empty)})"
    return text


def describe_netlist(path, level, macros):
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [level]:
        fail(f"{path.name} holds the modules {modules}, not {level} alone")
    counts = []
    for name in macros:
        count = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M))
        if count:
            counts.append((name, count))
    supplies = "with" if re.search(r"\.VDD\s*\(", text) else "without"
    listed = ", ".join(f"{count} {name}" for name, count in counts) or "none"
    return f"routed netlist (Verilog), flat, {supplies} supply connections; macros: {listed}", counts


def describe_spef(path, level):
    nets = 0
    couplings = 0
    section = None
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap" and len(line.split()) == 4:
                couplings += 1
    if design != level:
        fail(f"{path.name} describes {design}, not {level}")
    text = (f"parasitics extracted from the routed wires, {nets} nets, {couplings} coupling capacitors; "
            "the kit has one set of extraction rules, which serves every corner")
    return text, couplings


def describe_sdc(path, level, mode):
    facts = sdc_facts(path)
    clocks = ", ".join(f"{name} {float(period):g} ps" for name, period in facts["clocks"])
    cases = ", ".join(f"{port}={value}" for value, port in facts["cases"])
    if not facts["clocks"]:
        fail(f"{path.name} defines no clock")
    return (f"constraints, {mode} mode, as timed with the clock tree (propagated clocks, port budgets counted "
            f"from a register clock pin): clocks {clocks}; case analysis {cases or 'none'}")


def describe_lef(path, level):
    text = path.read_text()
    size = re.search(rf"MACRO\s+{level}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not size:
        fail(f"{path.name} has no macro {level} with a size")
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    supplies = []
    for supply in ("VDD", "VSS"):
        body = re.search(rf"^\s*PIN\s+{supply}\b(.*?)^\s*END\s+{supply}\b", text, re.S | re.M)
        if body:
            supply_layers = sorted(set(re.findall(r"LAYER\s+(\w+)", body.group(1))))
            supplies.append(f"{supply} on {'/'.join(supply_layers)}")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.S | re.M)
    blocked = re.findall(r"LAYER\s+(M\d+)", obstruction.group(1)) if obstruction else []
    return (f"abstract, {float(size.group(1)):g} x {float(size.group(2)):g} um, {len(pins) - len(supplies)} signal "
            f"pins and {', '.join(supplies) or 'no supply pins'}; {', '.join(blocked) or 'no metal'} blocked over the "
            "whole block, so nothing routes across it on these layers")


def describe_liberty(path, level, corner, netlist_macros, models, memory_libs, views_sdc, couplings):
    text = read_text(path)
    conditions = liberty_conditions(text)
    if conditions is None:
        fail(f"{path.name} gives no nominal voltage and temperature")
    cell = re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', text)
    if not cell:
        fail(f"{path.name} has no cell {level}")
    kinds = {}
    for kind in re.findall(r"timing_type\s*:\s*(\w+)", text):
        kinds[kind] = kinds.get(kind, 0) + 1
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^    \}', text[cell.start():], re.S | re.M)
    bare = [name for name, body in pins if "timing()" not in body and "timing ()" not in body]
    power = len(re.findall(r"\b(internal_power|leakage_power)\s*\(", text))
    noise = len(re.findall(r"\b(ccsn_\w+|receiver_capacitance\w*|output_current_\w+|noise_\w+)\s*\(", text))

    model_type = re.search(r"timing_model_type\s*:\s*(\w+)", text)
    description = (f"timing model at {corner} ({conditions[0]:g} V, {conditions[1]:g} C), "
                   f"{model_type.group(1) if model_type else 'plain'}, {len(pins)} pins")
    out = []
    checks = kinds.get("setup_rising", 0) + kinds.get("setup_falling", 0)
    launches = kinds.get("rising_edge", 0) + kinds.get("falling_edge", 0)
    out.append(f"Only arcs at the ports: {checks} setup and {kinds.get('hold_rising', 0) + kinds.get('hold_falling', 0)}"
               f" hold checks, {launches} clock-to-output arcs (early and late apart), "
               f"{kinds.get('combinational', 0)} input-to-output arcs. Paths between registers inside are left out"
               " and stand only in the level's own sign-off.")
    if kinds.get("max_clock_tree_path"):
        out.append("The clock insertion delay to the port registers is included (clock tree path arcs).")
    if bare:
        shown = ", ".join(bare[:24]) + (", ..." if len(bare) > 24 else "")
        out.append(f"{len(bare)} pins have no arc at all: {shown}.")
    if views_sdc:
        if not pathlib.Path(views_sdc).is_file():
            fail(f"{views_sdc}, the constraints of {path.name}, is missing")
        facts = sdc_facts(views_sdc)
        cases = ", ".join(f"{port}={value}" for value, port in facts["cases"])
        clocks = ", ".join(f"{name} {float(period):g} ps" for name, period in facts["clocks"]) if facts["clocks"] else \
            ", ".join(re.findall(r"create_clock\s+-name\s+(\S+)", facts["text"]))
        out.append(f"Functional mode alone (case analysis {cases or 'none'}); the scan shift mode has no model.")
        if facts["derates"]:
            out.append("The arcs carry no on-chip variation derate: the level was timed with ("
                       + "; ".join(facts["derates"]) + "), but the model writer leaves derates out (a model"
                       " written with every derate at 1.0 or at 1.5 has the same arcs), so derate the instance"
                       " as any cell; the top's constraints do.")
        if facts["driving"] == 0:
            out.append("No driving cell at the inputs: the arcs are tables of the input transition.")
    out.append("Wire RC from the one extraction, which serves every corner, because the kit has no RC rules by corner.")
    if power == 0:
        out.append("No power data (no internal or leakage power groups).")
    if noise == 0:
        out.append(f"Delay tables only (NLDM), no noise or current-source data; the SPEF's {couplings} coupling"
                   " capacitors were taken to ground, so no crosstalk delay is in the arcs.")
    memories = [(name, count) for name, count in netlist_macros if name in memory_libs]
    for name, count in memories:
        memory = memory_libs[name]
        if memory and (abs(memory[0] - conditions[0]) > 1e-6 or abs(memory[1] - conditions[1]) > 1e-6):
            out.append(f"The {count} {name} memories of this level have one typical model ({memory[0]:g} V, "
                       f"{memory[1]:g} C), used unchanged at {corner}: "
                       "figures through them are estimates.")
    for name, count in netlist_macros:
        if name in models:
            out.append(f"The {count} {name} instances are timed by their own models of the same corner"
                       f" ({name}_{corner}.lib), with all that those leave out.")
    return description, out


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.folder)
    entries = []
    for entry in arguments.entry:
        fields = entry.split(",")
        if len(fields) != 4:
            fail(f"entry '{entry}' is not NAME,TARGET,MAKEFILE,SOURCE")
        entries.append(dict(zip(("name", "target", "makefile", "source"), fields)))
    levels = sorted({entry["name"][:-4] for entry in entries if entry["name"].endswith(".odb")}, key=len, reverse=True)
    views_sdc = dict(item.split("=", 1) for item in arguments.views_sdc)
    memory_libs = {}
    for path in arguments.memory_libs:
        memory_libs[pathlib.Path(path).name.split(".")[0]] = liberty_conditions(read_text(path))
    models = {level for level in levels if any(entry["name"] == f"{level}_SS.lib" for entry in entries)}
    macros = list(memory_libs) + levels

    # Check every file first, so that a missing one stops the manifest
    for entry in entries:
        path = folder / entry["name"]
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        entry["level"] = next((level for level in levels if entry["name"].startswith(level)), None)
        if entry["level"] is None:
            fail(f"{entry['name']} belongs to no level")

    # Read the netlists and wires first, since the models' notes need them
    netlist_macros = {}
    couplings = {}
    contents = {}
    for entry in entries:
        name = entry["name"]
        if name.endswith(".v"):
            print(f"handoff manifest: reading {name}", flush=True)
            contents[name], netlist_macros[entry["level"]] = describe_netlist(folder / name, entry["level"], macros)
        if name.endswith(".spef"):
            print(f"handoff manifest: reading {name}", flush=True)
            contents[name], couplings[entry["level"]] = describe_spef(folder / name, entry["level"])

    database_stage = {entry["level"]: stage_of(entry["source"]) for entry in entries if entry["name"].endswith(".odb")}
    rows = []
    leaves_out = []
    for entry in entries:
        path = folder / entry["name"]
        level = entry["level"]
        name = entry["name"]
        print(f"handoff manifest: {name}", flush=True)
        if name in contents:
            content = contents[name]
        elif name.endswith(".odb"):
            content = describe_odb(path, level)
        elif name.endswith(".gds"):
            content = describe_gds(path, level)
        elif name.endswith(".sdc"):
            content = describe_sdc(path, level, name[len(level) + 1:-4])
        elif name.endswith(".lef"):
            content = describe_lef(path, level)
        elif name.endswith(".lib"):
            corner = name[len(level) + 1:-4]
            content, notes = describe_liberty(path, level, corner, netlist_macros[level], models - {level}, memory_libs,
                                              views_sdc.get(level), couplings.get(level, 0))
            leaves_out.append((name, notes))
        else:
            fail(f"{name} is of no known kind")
        if "/" not in entry["source"]:
            origin = f"written from {entry['source']}"
            stage = database_stage[level]
        else:
            source = pathlib.Path(entry["source"])
            if not source.is_file():
                fail(f"{source}, the source of {name}, is gone")
            written = datetime.datetime.fromtimestamp(source.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
            origin = f"copied from {entry['source']} ({written})"
            stage = stage_of(entry["source"])
        rows.append((name, level, content, f"make {entry['target']} ({entry['makefile']})", stage, origin,
                     path.stat().st_size, checksum(path)))

    lines = ["Hand-off manifest", "=================", "",
             ".. Generated by scripts/handoff_manifest.py (make handoff-manifest) from the files beside it; do not edit.",
             "",
             f"This folder holds the hand-off views of {' and '.join(sorted(levels))}. The LEF, Liberty, netlist, SPEF "
             "and SDC files were read back by ``make handoff-check`` before this manifest was written, the GDS is "
             "read by its generator, and each database by the router sessions that wrote the new views from it.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - level", "     - content", "     - rule", "     - stage", "     - origin",
              "     - bytes"]
    for name, level, content, rule, stage, origin, size, _ in rows:
        lines += [f"   * - ``{name}``", f"     - {level}", f"     - {content}", f"     - ``{rule}``",
                  f"     - {stage}", f"     - {origin}", f"     - {size:,}"]
    lines += ["", "What the timing models leave out", "--------------------------------", ""]
    for name, notes in leaves_out:
        lines += [f"``{name}``", ""] + [f"* {note}" for note in notes] + [""]
    lines += ["Checksums", "---------", "", "Check them with ``sha256sum -c`` in this folder::", ""]
    lines += [f"   {digest}  {name}" for name, *_, digest in rows]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    total = sum(row[6] for row in rows)
    print(f"handoff manifest: {len(rows)} files, {total / 1e6:.1f} MB, written to {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
