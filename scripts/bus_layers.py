#!/usr/bin/env python3
"""Routing layers of the spine buses"""

import argparse
import collections
import fnmatch
import re
import sys

# Partition pins of each bus, as the flat timing groups them
PARTITION_BUSES = {
    "bcast": ["bcast_*"],
    "write": ["write_*"],
    "read": ["read_*"],
    "sum": ["sum_*"],
    "notice_in": ["notice_accept", "notice_refuse"],
    "notice_out": ["notice_valid", "notice_lane*", "notice_counter*", "notice_output*"],
    "return": ["return_*"],
    "free": ["free_valid", "free_slot*"],
    "freed": ["freed_*"],
    "done": ["lane_done*", "overrun"],
    "ft_rx": ["ft_rx_*"],
    "ft_tx": ["ft_tx_*"],
    "link_rx": ["link_rx_*"],
    "link_tx": ["link_tx_*"],
    "control": ["core_reset", "clock_enable"],
}

# The Y links meet no partition: take the nets at their pins and at their
# end stations' data pins
Y_PORTS = {"yp": ["yp_*"], "ym": ["ym_*"]}
Y_STATIONS = {"yp": "g_y_station[0].", "ym": "g_y_station[1]."}
STATION_PINS = {"D", "Q", "QN"}

# Buffers and inverters, through which a bus net is followed
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def unescape(name):
    return name.replace("\\", "")


def sections(path):
    """Yield the COMPONENTS and NETS statements of a DEF, one at a time."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def net_wires(words, units):
    """Give the connections and the wire length per layer of one NETS statement."""
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    lengths = collections.Counter()
    layer = None
    last = None
    routed = False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            routed = True
            index += 2
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
            layer = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        index += 1
    return pins, lengths, routed


def main():
    parser = argparse.ArgumentParser(description="Wire length per layer of each spine bus in the top's DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--block", default="buffer_partition", help="master of the partitions")
    args = parser.parse_args()

    print(f"bus layers: reading {args.def_file}")
    units = None
    masters = {}
    net_pins = {}
    net_lengths = {}
    net_routed = {}
    instance_nets = collections.defaultdict(dict)
    for section, words in sections(args.def_file):
        if section == "UNITS":
            units = int(words[3])
        elif section == "COMPONENTS":
            masters[unescape(words[1])] = words[2]
        elif section == "NETS":
            if units is None:
                sys.exit("bus layers: the DEF has no UNITS line ahead of its nets")
            name = unescape(words[1])
            net_pins[name], net_lengths[name], net_routed[name] = net_wires(words, units)
            for instance, pin in net_pins[name]:
                instance_nets[instance][pin] = name
    partitions = {instance for instance, master in masters.items() if master == args.block}
    if not partitions:
        sys.exit(f"bus layers: no instance of {args.block} in the DEF")
    print(f"bus layers: partitions {', '.join(sorted(partitions))}, {len(net_pins)} nets")

    # Start from the nets at the partition pins, the Y pins and the Y stations
    members = collections.defaultdict(set)
    for name, pins in net_pins.items():
        for instance, pin in pins:
            if instance in partitions:
                found = [bus for bus, patterns in PARTITION_BUSES.items()
                         if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
            elif instance == "PIN":
                found = [bus for bus, patterns in Y_PORTS.items()
                         if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
            elif pin in STATION_PINS:
                found = [bus for bus, prefix in Y_STATIONS.items() if instance.startswith(prefix)]
            else:
                found = []
            for bus in found:
                members[bus].add(name)

    # Follow each net through repeaters, which the router and repair add
    for bus, nets in members.items():
        queue = list(nets)
        while queue:
            name = queue.pop()
            for instance, pin in net_pins[name]:
                if instance == "PIN" or not REPEATER.match(masters.get(instance, "")):
                    continue
                for other in instance_nets[instance].values():
                    if other not in nets:
                        nets.add(other)
                        queue.append(other)

    buses = {}
    for bus, nets in members.items():
        lengths = collections.Counter()
        for name in nets:
            lengths.update(net_lengths[name])
        buses[bus] = {"nets": len(nets), "unrouted": sum(1 for name in nets if not net_routed[name]),
                      "lengths": lengths}

    layers = sorted({layer for bus in buses.values() for layer in bus["lengths"]},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    header = ["bus", "nets", "unrouted"] + [f"{layer} um" for layer in layers] + ["main layers"]
    rows = []
    faults = 0
    for bus in list(PARTITION_BUSES) + list(Y_PORTS):
        figures = buses.get(bus)
        if figures is None:
            print(f"bus layers: no net of bus {bus} was found")
            faults += 1
            continue
        total = sum(figures["lengths"].values())
        main_layers = [layer for layer in layers if total and figures["lengths"][layer] >= 0.1 * total]
        rows.append([bus, figures["nets"], figures["unrouted"]]
                    + [f"{figures['lengths'][layer]:.0f}" for layer in layers]
                    + [" ".join(f"{layer} {100 * figures['lengths'][layer] / total:.0f}%" for layer in main_layers)
                       if total else "none"])
        faults += 1 if figures["unrouted"] else 0
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if faults:
        print(f"bus layers: {faults} buses missing or with unrouted nets")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
