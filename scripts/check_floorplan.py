#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# DEF orientations by their usual names
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]

# Aspect of the partition, height to width, from the specification's floorplan
ASPECT = 1.8


def tcl_values(script):
    """Run a Tcl file in tclsh and return its scalar variables."""
    program = f"""
source {{{script}}}
foreach name [lsort [info vars]] {{
  if {{[array exists $name] || $name in {{argv argv0 argc tcl_interactive env auto_path tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode}}}} continue
  puts "$name\\t[string map {{"\\n" " "}} [set $name]]"
}}
"""
    output = subprocess.run(["tclsh"], input=program, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def tcl_list(text):
    """Split a Tcl list into its elements, with their outer braces taken off."""
    elements, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
        elif character.isspace() and not depth:
            if word:
                elements.append(word)
            word = ""
        else:
            word += character
    if word:
        elements.append(word)
    return elements


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"width": 0.0, "height": 0.0, "class": ""}
            elif name and words[:1] == ["CLASS"]:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name]["width"] = float(words[1])
                sizes[name]["height"] = float(words[3])
    return sizes


def read_def(path):
    """Die, components, pins, nets and supply layers of a DEF file."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "supply_layers": set(), "wire_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        component = {"master": match.group(2), "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "R0"}
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            status, x, y, orient = place.groups()
            component.update(status=status, x=int(x) / units, y=int(y) / units, orient=ORIENTATIONS.get(orient, orient))
        design["components"][match.group(1).replace("\\", "")] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None, "x": int(place.group(1)) / units,
                "y": int(place.group(2)) / units, "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                if not owner.lstrip("-").isdigit() and owner != "*"]
        design["nets"][name.group(1).replace("\\", "")] = pins
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)))
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def box(component, sizes):
    size = sizes[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def is_tap(master, sizes):
    return "WELLTAP" in sizes.get(master, {}).get("class", "") or master.startswith("TAPCELL")


def utilization(design, sizes, with_taps):
    die = design["die"]
    area = 0.0
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size and (with_taps or not is_tap(component["master"], sizes)):
            area += size["width"] * size["height"]
    return area / ((die[2] - die[0]) * (die[3] - die[1]))


def netlist_area(path, sizes):
    """Area of the cells and memories that a netlist instantiates."""
    area, cells = 0.0, 0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", path.read_text(), flags=re.M):
        size = sizes.get(match.group(1))
        if size:
            area += size["width"] * size["height"]
            cells += 1
    if not cells:
        raise SystemExit(f"floorplan check: FAIL, {path} instantiates no cell of the libraries")
    return area


def cell_density(design, sizes, halo):
    """Standard cells and taps over the core less the macros and their halos."""
    die = design["die"]
    cells = 0.0
    blocked = 0.0
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if not size:
            continue
        if size["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = box(component, sizes)
            width = min(x1 + halo, die[2]) - max(x0 - halo, die[0])
            height = min(y1 + halo, die[3]) - max(y0 - halo, die[1])
            blocked += width * height
        else:
            cells += size["width"] * size["height"]
    return cells / ((die[2] - die[0]) * (die[3] - die[1]) - blocked)


def check_keep_outs(checker, design, sizes, halo):
    macros = [box(component, sizes) for component in design["components"].values()
              if sizes.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    inside = []
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if not size or size["class"].startswith("BLOCK") or is_tap(component["master"], sizes):
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo - 1e-3 and mx0 - halo + 1e-3 < x1 and y0 < my1 + halo - 1e-3 and my0 - halo + 1e-3 < y1:
                inside.append(name)
                break
    checker.expect(not inside, f"no cell within {halo} um of a macro" + (f" ({len(inside)} are, such as {inside[0]})" if inside else ""))


def pin_edge(pin, die, tolerance=0.5):
    if abs(pin["x"] - die[0]) < tolerance:
        return "left"
    if abs(pin["x"] - die[2]) < tolerance:
        return "right"
    if abs(pin["y"] - die[1]) < tolerance:
        return "bottom"
    if abs(pin["y"] - die[3]) < tolerance:
        return "top"
    return "inside"


def trace_source(design, net, drivers, stop_ports):
    """Follow a net back through buffers and inverters to a port or a cell pin."""
    for _ in range(64):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" and pin in stop_ports:
                return ("port", pin)
        driver = drivers.get(net)
        if driver is None:
            ports = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
            return ("port", ports[0]) if ports else ("none", None)
        component, pin = driver
        master = design["components"][component]["master"]
        if not re.match(r"(BUF|INV|HB|CKINV)", master):
            return ("cell", component)
        net = design["pin_nets"].get((component, "A"))
    return ("none", None)


def clock_of(design, flop, drivers, clocks):
    net = design["pin_nets"].get((flop, "CLK"))
    for _ in range(16):
        kind, source = trace_source(design, net, drivers, clocks)
        if kind != "cell":
            return source
        if not design["components"][source]["master"].startswith("ICG"):
            return None
        net = design["pin_nets"].get((source, "CLK"))
    return None


def check_chains(checker, design, settings):
    outputs = {"QN", "Q", "Y", "GCLK", "H", "L"}
    design["pin_nets"] = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner != "PIN":
                design["pin_nets"][(owner, pin)] = net
                if pin in outputs:
                    drivers[net] = (owner, pin)
    readers = {}
    for (owner, pin), net in design["pin_nets"].items():
        readers.setdefault(net, []).append((owner, pin))

    def buffered(net):
        """The nets that this net reaches through buffers and inverters, itself first."""
        found, queue = [], [net]
        while queue:
            net = queue.pop(0)
            if net is None or net in found:
                continue
            found.append(net)
            for owner, pin in readers.get(net, []):
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", design["components"][owner]["master"]):
                    queue.append(design["pin_nets"].get((owner, "Y")))
        return found

    def next_flop(net):
        """The flop whose scan input this net reaches."""
        for reached in buffered(net):
            for owner, pin in readers.get(reached, []):
                if pin == "SI":
                    return owner
        return None

    def reaches_port(net, port):
        return any(("PIN", port) in design["nets"].get(reached, []) for reached in buffered(net))

    plan = tcl_list(settings["scan_chains"])
    async_inputs = set(tcl_list(settings.get("async_inputs", "")))
    clocks = set(plan[0::3])
    limit = int(settings["max_chain_length"])
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    chained = set()
    index = 0
    while index < len(plan):
        clock, count, ports = plan[index], int(plan[index + 1]), tcl_list(plan[index + 2])
        index += 3
        checker.expect(len(ports) == count, f"clock {clock}: {count} chains with {len(ports)} ports")
        for port in ports:
            net = next((net for net, pins in design["nets"].items() if ("PIN", f"scan_in[{port}]") in pins), None)
            chain = []
            flop = next_flop(net)
            while flop and len(chain) <= len(flops):
                chain.append(flop)
                net = design["pin_nets"].get((flop, "QN"))
                flop = next_flop(net)
            ends = net is not None and reaches_port(net, f"scan_out[{port}]")
            chained.update(chain)
            domains = {clock_of(design, flop, drivers, clocks) for flop in chain}
            checker.expect(ends and chain, f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through {len(chain)} flops")
            checker.expect(len(chain) <= limit, f"chain {port} holds at most {limit} flops")
            checker.expect(domains == {clock}, f"chain {port} holds only {clock} flops" + ("" if domains == {clock} else f" (found {sorted(map(str, domains))})"))
            for position, flop in enumerate(chain):
                kind, source = trace_source(design, design["pin_nets"].get((flop, "D")), drivers, async_inputs)
                if kind == "port" and source in async_inputs:
                    following = chain[position + 1] if position + 1 < len(chain) else None
                    second = following and trace_source(design, design["pin_nets"].get((following, "D")), drivers, set()) == ("cell", flop)
                    checker.expect(bool(second), f"chain {port}: synchronizer stage {flop} is followed by its second stage")
    checker.expect(chained == flops, f"every scan flop is on a chain ({len(flops - chained)} are not)")


def check_partition(checker, design, sizes, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    halo = float(settings["macro_halo"])
    components = design["components"]
    banks = sorted((c for c in components.values() if c["master"] == "fakeram_256x64"), key=lambda c: (c["y"], c["x"]))
    counters = [c for c in components.values() if c["master"] == "fakeregfile_128x64"]
    checker.expect(abs(width - float(settings["die_width"])) < 1e-3 and abs(height - float(settings["die_height"])) < 1e-3,
                   f"outline {width:.3f} x {height:.3f} um is the frozen {settings['die_width']} x {settings['die_height']}")
    checker.expect(abs(height / width - ASPECT) < 0.03, f"aspect {height / width:.2f} is {ASPECT}")
    checker.expect(len(banks) == 4, f"four banks ({len(banks)} found)")

    # Bank group: 2 x 2 at the spine edge and the inner end, facing the channel
    if banks:
        west = min(bank["x"] for bank in banks)
        for bank in banks:
            wanted = "MY" if abs(bank["x"] - west) < 1e-3 else "R0"
            checker.expect(bank["orient"] == wanted, f"bank at ({bank['x']:.1f}, {bank['y']:.1f}) is {wanted} (found {bank['orient']})")
        checker.expect(west <= float(settings["spine_strip"]) + halo + 0.5, f"banks start {west:.1f} um from the spine edge")
        south = min(bank["y"] for bank in banks)
        checker.expect(south <= float(settings["inner_strip"]) + halo + 0.5, f"banks start {south:.1f} um from the inner end")
        boxes = [box(bank, sizes) for bank in banks]
        channel = min(b[0] for b in boxes if b[0] > west + 1e-3) - max(b[2] for b in boxes if abs(b[0] - west) < 1e-3) if len(boxes) > 1 else 0
        checker.expect(channel >= float(settings["bank_channel"]) - 1e-3, f"bank channel {channel:.1f} um wide")
        if counters:
            bank_east = max(b[2] for b in boxes)
            checker.expect(all(c["x"] > bank_east for c in counters), "counter memories lie between the banks and the outer edge")
    checker.expect(all(c["orient"] == "R0" for c in counters), "counter memories face the lane logic (R0)")
    checker.expect(all(c["status"] in ("FIXED", "COVER") for c in components.values() if c["master"].startswith("fake")), "memories are fixed")

    # Pins: own link at the outer edge, spine traffic at the spine edge
    layers = set(tcl_list(settings["pin_layers"]))
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = "right" if name.startswith("link_") else "left"
        if pin_edge(pin, die) != wanted or pin["layer"] not in layers:
            wrong.append(name)
    checker.expect(not wrong, "link pins on the outer edge, others on the spine edge, on " + " and ".join(sorted(layers))
                   + (f" ({len(wrong)} are not, such as {wrong[0]})" if wrong else ""))
    check_pin_plan(checker, design, settings)
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    checker.expect(supply == {settings["supply_pin_layer"]}, f"supply pins on {settings['supply_pin_layer']} (found {sorted(supply)})")


def bus_pins(design, bus):
    """A bus's pins in bit order, or a single pin of that name."""
    bits = []
    for name in design["pins"]:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if name == bus:
            bits.append((0, name))
        elif match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def check_pin_plan(checker, design, settings):
    """Each spine-edge group of the plan in its place, bits ascending from the inner end."""
    groups = tcl_list(settings["spine_pin_groups"])
    previous_end, previous_group = -1.0, None
    for group, start, buses in zip(groups[0::3], groups[1::3], groups[2::3]):
        names = [name for bus in tcl_list(buses) for name in bus_pins(design, bus)]
        if not names:
            checker.expect(False, f"pin group {group} has pins")
            continue
        ys = [design["pins"][name]["y"] for name in names]
        ascending = all(b > a for a, b in zip(ys, ys[1:]))
        checker.expect(ascending, f"pin group {group}: {len(names)} pins in plan order from the inner end")
        checker.expect(min(ys) > previous_end, f"pin group {group} starts beyond group {previous_group}")
        if start != "next":
            checker.expect(abs(min(ys) - float(start)) < 0.1, f"pin group {group} starts at {min(ys):.3f} um, planned {start}")
        previous_end, previous_group = max(ys), group
    link = [name for bus in tcl_list(settings["link_pin_order"]) for name in bus_pins(design, "link_" + bus)]
    ys = [design["pins"][name]["y"] for name in link]
    checker.expect(bool(link) and all(b > a for a, b in zip(ys, ys[1:])) and abs(min(ys) - float(settings["link_pin_start"])) < 0.1,
                   f"link pins in the PCS's order from {settings['link_pin_start']} um")


def check_engine(checker, design, sizes, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    checker.expect(abs(width - float(settings["die_width"])) < 1e-3 and abs(height - float(settings["die_height"])) < 1e-3,
                   f"outline {width:.3f} x {height:.3f} um is the frozen {settings['die_width']} x {settings['die_height']}")
    components = design["components"]
    orientations = dict(zip(*[iter(tcl_list(settings["partition_orientations"]))] * 2))
    parts = [c for c in components.values() if c["master"] == settings["block_master"]]
    checker.expect(len(parts) == 4, f"four partitions ({len(parts)} found)")
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for part in parts:
        x0, y0, x1, y1 = box(part, sizes)
        corner = ("N" if y0 > middle_y else "S") + ("E" if x0 > middle_x else "W")
        checker.expect(part["orient"] == orientations[corner], f"{corner} partition is {orientations[corner]} (found {part['orient']})")
        edge_gap = x0 - die[0] if corner.endswith("W") else die[2] - x1
        checker.expect(abs(edge_gap - float(settings["edge_strip"])) < 0.5, f"{corner} partition {edge_gap:.1f} um from its die edge")
    boxes = [box(part, sizes) for part in parts]
    if len(boxes) == 4:
        spine_west = max(b[2] for b in boxes if b[0] < middle_x)
        spine_east = min(b[0] for b in boxes if b[0] > middle_x)
        channel = min(b[1] for b in boxes if b[1] > middle_y) - max(b[3] for b in boxes if b[1] < middle_y)
        checker.expect(abs(spine_east - spine_west - float(settings["spine_width"])) < 1.0, f"spine {spine_east - spine_west:.1f} um wide")
        checker.expect(channel <= 12.0, f"midline channel {channel:.1f} um, at most 12")
        queues = [c for c in components.values() if c["master"] == "fakeregfile_128x64"]
        checker.expect(len(queues) == 6 and all(spine_west <= box(q, sizes)[0] and box(q, sizes)[2] <= spine_east for q in queues),
                       f"six queue memories inside the spine ({len(queues)} found)")
        north = (min(b[1] for b in boxes if b[1] > middle_y), max(b[3] for b in boxes))
        south = (min(b[1] for b in boxes), max(b[3] for b in boxes if b[1] < middle_y))
        wrong = []
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge = pin_edge(pin, die)
            wanted = {"xp": ("right", north), "zp": ("right", south), "xm": ("left", north), "zm": ("left", south),
                      "yp": ("top", None)}.get(name[:2], ("bottom", None))
            if edge != wanted[0]:
                wrong.append(name)
            elif wanted[1] and not wanted[1][0] - 0.5 <= pin["y"] <= wanted[1][1] + 0.5:
                wrong.append(name)
            elif wanted[1] is None and not spine_west - 0.5 <= pin["x"] <= spine_east + 0.5:
                wrong.append(name)
        checker.expect(not wrong, "link pins beside their partitions, Y+ north, the rest south" + (f" ({len(wrong)} are not, such as {wrong[0]})" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "engine"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", help="the level's synthesized netlist, whose cells and memories give the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", help="the chain report of the flow, which must agree with the layout")
    parser.add_argument("--block-lef", action="append", default=[])
    args = parser.parse_args()

    settings = tcl_values(pathlib.Path(args.settings).resolve())
    platform = tcl_values(ROOT / "flow" / "platform.tcl")
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    sizes = read_lef_sizes(tcl_list(platform["cell_lefs"]) + tcl_list(platform["macro_lefs"]) + args.block_lef)
    print(f"floorplan check: {args.level}, {args.def_file}")
    design = read_def(args.def_file)
    checker = Checker()

    # Routing layers against the specification's limits
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    checker.expect(settings["max_routing_layer"] == top_layer, f"the flow routes up to {top_layer} (set: {settings['max_routing_layer']})")
    over = {layer for layer in design["wire_layers"] | {p["layer"] for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")}
            if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)}
    checker.expect(not over, f"no signal wire or pin above {top_layer}" + (f" (found {sorted(over)})" if over else ""))
    over = {layer for layer in design["supply_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer)}
    checker.expect(not over, f"no supply wire above {supply_layer}" + (f" (found {sorted(over)})" if over else ""))

    # Utilization: the start of the floorplan and the placed design
    target = float(settings.get("utilization", 0))
    if args.netlist and target:
        start = netlist_area(pathlib.Path(args.netlist), sizes) / ((design["die"][2] - design["die"][0]) * (design["die"][3] - design["die"][1]))
        tolerance = float(settings["utilization_tolerance"])
        checker.expect(abs(start - target) <= tolerance,
                       f"starting utilization {start:.3f} against {target} (at most {tolerance} either side)")
    density = cell_density(design, sizes, float(settings["macro_halo"]))
    limit = float(settings["max_cell_density"])
    checker.expect(density <= limit, f"placed cells fill {density:.3f} of the room beside the macros, at most {limit}")

    check_keep_outs(checker, design, sizes, float(settings["macro_halo"]))
    if args.level == "partition":
        check_partition(checker, design, sizes, settings)
    else:
        check_engine(checker, design, sizes, settings)

    # Scan chains, traced through the layout's nets
    if any(name.startswith("scan_in[") for name in design["pins"]):
        check_chains(checker, design, settings)
        if args.chains:
            reported = len([line for line in pathlib.Path(args.chains).read_text().splitlines() if line.startswith("chain ")])
            planned = sum(int(count) for count in tcl_list(settings["scan_chains"])[1::3])
            checker.expect(reported == planned, f"the flow reports {reported} chains of {planned}")
    else:
        checker.expect(False, "the layout has scan ports")

    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
