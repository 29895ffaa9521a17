#!/usr/bin/env python3
"""Trace the scan chains of a netlist for the scan shift simulation."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]():{},;.=#]")
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class NetlistError(Exception):
    pass


def tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_directions(paths):
    """Pin directions and widths of every module declared in the files."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)",
                                           body.group(2), flags=re.S):
                direction, rest = declaration.groups()
                bus = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                rest = re.sub(r"\[.*?\]|\b(wire|reg|logic)\b", " ", rest)
                for name in re.findall(r"\w+", rest):
                    pins[name] = (direction, int(bus.group(1)) if bus else None, int(bus.group(2)) if bus else None)
            modules[body.group(1)] = pins
    return modules


class Module:
    """One flat module: ports, instances and the driver of every net bit."""

    def __init__(self, path, top):
        self.name = top
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.read(path, top)

    def read(self, path, top):
        stream = list(tokens(path))
        position = 0
        while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
            position += 1
        if position >= len(stream):
            raise NetlistError(f"module {top} not found in {path}")
        position = stream.index(";", position) + 1
        statement = []
        for word in stream[position:]:
            if word == "endmodule":
                break
            statement.append(word)
            if word == ";":
                self.statement(statement)
                statement = []

    def statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            high = low = None
            names = words[1:-1]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if high is not None:
                    self.widths[name] = (high, low)
                if head != "wire":
                    self.ports[name] = head
                if head == "input":
                    for bit in self.bits(name):
                        self.drivers[bit] = ("port", name, bit)
        elif head == "assign":
            equals = words.index("=")
            left = self.expression(words[1:equals])
            right = self.expression(words[equals + 1:-1])
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source, None)
        else:
            self.instance(words)

    def instance(self, words):
        master = words[0]
        name = words[1]
        if name == "#":
            raise NetlistError(f"parameterised instance of {master} is not expected in a netlist")
        connections = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = self.expression(words[position + 3:end])
            position = end + 1
            if words[position] == ",":
                position += 1
        self.instances[name] = (master, connections)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, words):
        """Net bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.expression(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return result + self.expression(part)
        if "'" in words[0]:
            width = int(words[0].split("'")[0])
            return [f"const:{words[0]}"] * width
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{words[0]}[{index}]" for index in range(high, low + step, step)]
        if len(words) == 1:
            return self.bits(words[0])
        raise NetlistError(f"unparsed expression: {' '.join(words)}")

    def link(self, directions):
        """Record the driver of every net bit driven by an instance output."""
        for name, (master, connections) in self.instances.items():
            cell = CELL_FLAVOUR.sub("_ASAP7_75t_R", master)
            if cell not in directions:
                raise NetlistError(f"no model for {master} ({name})")
            pins = directions[cell]
            for pin, nets in connections.items():
                if pin not in pins:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                direction, high, low = pins[pin]
                if direction != "output":
                    continue
                indexes = [None] if high is None else list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                if len(indexes) != len(nets):
                    raise NetlistError(f"{name}.{pin} has {len(nets)} bits, {master} gives {len(indexes)}")
                for index, net in zip(indexes, nets):
                    self.drivers[net] = ("pin", name, pin if index is None else f"{pin}[{index}]")

    def pin_net(self, name, pin, index=None):
        _, connections = self.instances[name]
        nets = connections.get(pin)
        if nets is None:
            return None
        if index is None:
            return nets[0]
        return nets[len(nets) - 1 - index]


def trace(module, chain, blocks):
    """Walk one chain back from its output port: flops, inversions, start port, block chains passed."""
    flops = []
    inversions = 0
    passed = []
    net = f"scan_out[{chain}]"
    visited = set()
    while True:
        if net in visited:
            raise NetlistError(f"chain {chain}: loops back to net {net}")
        visited.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            return flops, inversions, pin, passed
        if kind == "assign":
            if name.startswith("const:"):
                raise NetlistError(f"chain {chain}: net {net} is tied to {name[6:]}")
            net = name
            continue
        master = module.instances[name][0]
        if BUFFER.match(master):
            net = module.pin_net(name, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = module.pin_net(name, "A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = module.pin_net(name, "SI")
        elif master in blocks and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            block_flops, block_inversions = blocks[master][index]
            flops += [f"{name}/{flop}" for flop in block_flops]
            inversions += block_inversions
            passed.append((name, index))
            net = module.pin_net(name, "scan_in", index)
        else:
            raise NetlistError(f"chain {chain}: leaves the chain at {name} ({master}) pin {pin}, net {net}")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} ({master}) has an unconnected input")


def read_report(path):
    """Chain lengths as the stitching step recorded them."""
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)", line.strip())
        if not match:
            raise NetlistError(f"{path}: unparsed line: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def coverage(module, seen, blocks, block_uses):
    """Faults in how the registers of a module sit on its chains."""
    faults = []
    registers = [name for name, (master, _) in module.instances.items() if REGISTER.match(master)]
    off_chain = [name for name in registers if seen.get(name, 0) == 0]
    repeated = [name for name, count in seen.items() if count > 1 and "/" not in name]
    print(f"scan chains: {module.name} holds {len(registers)} registers of its own, "
          f"{len(registers) - len(off_chain)} of them on a chain")
    if off_chain:
        faults.append(f"{len(off_chain)} registers of {module.name} on no chain, for example {off_chain[0]}")
    if repeated:
        faults.append(f"{len(repeated)} registers of {module.name} on more than one chain, for example {repeated[0]}")
    for name, (master, _) in module.instances.items():
        for index in blocks.get(master, {}):
            uses = block_uses.get((name, index), 0)
            if uses != 1:
                faults.append(f"{name} chain {index} is passed {uses} times")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog files that declare every cell and macro")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--report", help="chain report of the stitching step, for comparison")
    parser.add_argument("--table", required=True, help="hex table for the testbench: length and polarity")
    args = parser.parse_args()

    faults = []
    try:
        directions = read_directions(args.models)

        # Trace each hardened block's own chains first
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            print(f"scan chains: reading {master} from {path}")
            block = Module(path, master)
            block.link(directions)
            directions[master] = {name: (direction, *block.widths.get(name, (None, None)))
                                  for name, direction in block.ports.items()}
            blocks[master] = {}
            seen = {}
            for chain in range(args.block_chains):
                flops, inversions, start, _ = trace(block, chain, {})
                print(f"scan chains: {master} chain {chain} from {start}: {len(flops)} flops, "
                      f"{'inverting' if inversions % 2 else 'not inverting'}")
                if start != f"scan_in[{chain}]":
                    faults.append(f"{master} chain {chain} starts at {start}")
                for flop in flops:
                    seen[flop] = seen.get(flop, 0) + 1
                blocks[master][chain] = (flops, inversions)
            faults += coverage(block, seen, {}, {})

        print(f"scan chains: reading {args.top} from {args.netlist}")
        module = Module(args.netlist, args.top)
        module.link(directions)
        stitched = read_report(args.report) if args.report else {}

        # Walk every chain and note what it passes through
        rows = []
        seen = {}
        block_uses = {}
        for chain in range(args.chains):
            flops, inversions, start, passed = trace(module, chain, blocks)
            own = [flop for flop in flops if "/" not in flop]
            for flop in own:
                seen[flop] = seen.get(flop, 0) + 1
            for name, index in passed:
                block_uses[(name, index)] = block_uses.get((name, index), 0) + 1
            parity = inversions % 2
            via = ", ".join(f"{name} chain {index}" for name, index in passed)
            where = f" ({len(own)} at this level, through {via})" if via else ""
            print(f"scan chains: chain {chain} from {start}: {len(flops)} flops{where}, "
                  f"{'inverting' if parity else 'not inverting'}")
            if start != f"scan_in[{chain}]":
                faults.append(f"chain {chain} starts at {start}")
            if args.report and len(own) != stitched.get(chain, 0):
                faults.append(f"chain {chain} holds {len(own)} flops at this level, "
                              f"the stitching report {stitched.get(chain, 0)}")
            rows.append((len(flops), parity))
        faults += coverage(module, seen, blocks, block_uses)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan chains: FAIL, {error!r}")
        return 1

    if faults:
        for fault in faults:
            print(f"scan chains: FAIL, {fault}")
        return 1

    # Write one word a chain: polarity in bit 16, length below
    with open(args.table, "w") as table:
        for length, parity in rows:
            table.write(f"{parity << 16 | length:05x}\n")
    print(f"scan chains: PASS, {args.chains} chains written to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
