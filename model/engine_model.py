"""Torus engine reference model"""

from collections import deque
from dataclasses import dataclass, field

LINK_NAMES = ("xp", "xm", "yp", "ym", "zp", "zm")
LINKS = 6
PARTITIONS = 4
COUNTERS = 128
RING = 8
VC2_GRANT = 1

UNICAST = 0
MULTICAST = 1
ACCUMULATE = 2
RESERVED = 3

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# A sum observed this close after an overrun of its row leaves the overrun
# undecided, because the row is freed inside the pipeline before the sum
# reaches the pins and the contribution reaches the lane after its pins.
RACE_WINDOW = 16

# Register map
REG_ID = 0x000
REG_PARAMS = 0x004
REG_CONTROL = 0x008
REG_NODE = 0x00C
REG_CREDIT = 0x010
REG_STATUS = 0x014
REG_MCAST = 0x040
REG_TREE = 0x080
REG_DROP_SELF = 0x100
REG_DROP_MCAST = 0x104
REG_DROP_LANE = 0x108
REG_DROP_TREE = 0x10C
REG_DROP_TYPE = 0x110
REG_ACCUM_OVERRUN = 0x114
REG_PACKETS_IN = 0x118
REG_PACKETS_OUT = 0x11C
ENGINE_ID = 0x4A525452

OKAY = 0
SLVERR = 2

COUNTER_NAMES = {
    REG_DROP_SELF: "DROP_SELF",
    REG_DROP_MCAST: "DROP_MCAST",
    REG_DROP_LANE: "DROP_LANE",
    REG_DROP_TREE: "DROP_TREE",
    REG_DROP_TYPE: "DROP_TYPE",
    REG_ACCUM_OVERRUN: "ACCUM_OVERRUN",
    REG_PACKETS_IN: "PACKETS_IN",
    REG_PACKETS_OUT: "PACKETS_OUT",
}

CONTROL_MASK = 0x1
NODE_MASK = 0x777
CREDIT_MASK = 0xFF
MCAST_MASK = 0x3F
TREE_MASK = 0x0777173F


class ModelError(Exception):
    """The design did something that the specification does not allow."""


class AmbiguousTiming(Exception):
    """The stimulus raced the pipeline, so the outcome is not decided."""


# Header fields

def header_type(header):
    return header & 0x3


def header_dest(header):
    return ((header >> 2) & 7, (header >> 5) & 7, (header >> 8) & 7)


def header_group(header):
    return (header >> 11) & 0xF


def header_partition(header):
    return (header >> 15) & 0x3


def header_lane(header):
    return (header >> 17) & 0x3


def header_counter(header):
    return (header >> 19) & 0x7F


def make_header(kind, dest=(0, 0, 0), group=0, partition=0, lane=0,
                counter=0, upper=0):
    header = kind & 3
    header |= (dest[0] & 7) << 2
    header |= (dest[1] & 7) << 5
    header |= (dest[2] & 7) << 8
    header |= (group & 0xF) << 11
    header |= (partition & 3) << 15
    header |= (lane & 3) << 17
    header |= (counter & 0x7F) << 19
    header |= (upper << 26) & MASK64
    return header


def force_beats(x, y, z, count=0):
    beat1 = ((y & MASK32) << 32) | (x & MASK32)
    beat2 = ((count & 0x3F) << 32) | (z & MASK32)
    return beat1, beat2


def unicast_packet(dest, payload=(0, 0, 0), upper=0):
    return (make_header(UNICAST, dest=dest, upper=upper),) + tuple(payload)


def multicast_packet(group, payload=(0, 0, 0), upper=0):
    return (make_header(MULTICAST, group=group, upper=upper),) + tuple(payload)


def contribution_packet(tree, partition, lane, counter, x, y, z,
                        beat3=0):
    beat1, beat2 = force_beats(x, y, z)
    header = make_header(ACCUMULATE, group=tree, partition=partition,
                         lane=lane, counter=counter)
    return (header, beat1, beat2, beat3)


# Routing

def link_dimension(link):
    return link // 2


def link_is_plus(link):
    return link % 2 == 0


def unicast_output(node, dest):
    """Output link of a unicast packet, or None when it is addressed here."""
    for dimension in range(3):
        distance = (dest[dimension] - node[dimension]) % RING
        if distance:
            minus = 1 if distance > RING // 2 else 0
            return 2 * dimension + minus
    return None


def is_wrap_link(node, link):
    coordinate = node[link_dimension(link)]
    if link_is_plus(link):
        return coordinate == RING - 1
    return coordinate == 0


def output_vc(node, arrival_link, arrival_vc, output):
    """Dateline VC of a packet leaving by output."""
    if is_wrap_link(node, output):
        return 1
    if arrival_link is None:
        return 0
    if link_dimension(arrival_link) != link_dimension(output):
        return 0
    return arrival_vc


@dataclass
class TreeEntry:
    expected: int = 0
    link: int = 0
    unicast: bool = False
    dest: tuple = (0, 0, 0)

    @classmethod
    def from_word(cls, word):
        return cls(expected=word & 0x3F,
                   link=(word >> 8) & 7,
                   unicast=bool((word >> 12) & 1),
                   dest=((word >> 16) & 7, (word >> 20) & 7,
                         (word >> 24) & 7))

    def to_word(self):
        word = self.expected & 0x3F
        word |= (self.link & 7) << 8
        word |= int(self.unicast) << 12
        word |= (self.dest[0] & 7) << 16
        word |= (self.dest[1] & 7) << 20
        word |= (self.dest[2] & 7) << 24
        return word


@dataclass
class Row:
    x: int = 0
    y: int = 0
    z: int = 0
    count: int = 0
    complete: bool = False
    last_overrun: int = None


@dataclass
class Expected:
    """One packet that an output must send."""
    vc: int
    beats: tuple
    source: tuple
    time: int
    row: tuple = None


@dataclass
class Result:
    """What the engine does with one injected packet."""
    outputs: dict = field(default_factory=dict)
    drop: str = None
    overrun: bool = False
    sum: Expected = None


class Engine:
    """Packet-level behaviour of one engine.

    Calls must come in time order.  A packet is given as its VC and its four
    beats.  Every packet that the engine must send is kept per output until
    observe() takes it.  Packets from one input link and VC to one output must
    be observed in injection order; all other orders are accepted.
    """

    def __init__(self, lanes=2):
        if lanes not in (1, 2, 3):
            raise ValueError("lanes must be 1 to 3")
        self.lanes = lanes
        self.time = 0
        self.reset()

    def reset(self):
        """Core reset: configuration, counters, rows and queues are cleared."""
        self.enable = False
        self.node = (0, 0, 0)
        self.credit_word = 0x88
        self.mcast = [0] * 16
        self.tree = [TreeEntry() for _ in range(16)]
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.rows = {}
        self.queues = [dict() for _ in range(LINKS)]
        self.arrivals = [[0, 0, 0] for _ in range(LINKS)]
        self.sum_serial = 0

    # Configuration

    def configure(self, node=None, mcast=None, tree=None, credit_vc0=None,
                  credit_vc1=None, enable=None):
        """Set configuration fields directly; each takes effect from now on."""
        if node is not None:
            self.node = tuple(value & 7 for value in node)
        if mcast is not None:
            for group, mask in dict(mcast).items():
                self.mcast[group] = mask & MCAST_MASK
        if tree is not None:
            for number, entry in dict(tree).items():
                if not isinstance(entry, TreeEntry):
                    entry = TreeEntry(**entry)
                self.tree[number] = TreeEntry.from_word(entry.to_word())
        if credit_vc0 is not None:
            self.credit_word = (self.credit_word & 0xF0) | (credit_vc0 & 0xF)
        if credit_vc1 is not None:
            self.credit_word = (self.credit_word & 0x0F) | ((credit_vc1 & 0xF) << 4)
        if enable is not None:
            self.enable = bool(enable)

    def initial_grant(self, vc):
        if vc == 2:
            return VC2_GRANT
        value = (self.credit_word >> (4 * vc)) & 0xF
        return 8 if value == 0 or value > 8 else value

    def expected_credits(self, link, vc):
        """Credit pulses that the link must return in all: grant plus arrivals."""
        return self.initial_grant(vc) + self.arrivals[link][vc]

    # Registers

    def _register_value(self, address):
        if address == REG_ID:
            return ENGINE_ID
        if address == REG_PARAMS:
            return self.lanes | (PARTITIONS << 8) | (LINKS << 16)
        if address == REG_CONTROL:
            return int(self.enable)
        if address == REG_NODE:
            return self.node[0] | (self.node[1] << 4) | (self.node[2] << 8)
        if address == REG_CREDIT:
            return self.credit_word
        if address == REG_STATUS:
            raise ModelError("STATUS follows the link handshake, which this "
                             "model does not follow")
        if REG_MCAST <= address < REG_MCAST + 64:
            return self.mcast[(address - REG_MCAST) // 4]
        if REG_TREE <= address < REG_TREE + 64:
            return self.tree[(address - REG_TREE) // 4].to_word()
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        return None

    def read_register(self, address):
        """Return (data, response) of an AXI4-Lite read."""
        address &= 0xFFC
        value = self._register_value(address)
        if value is None:
            return 0, SLVERR
        return value, OKAY

    def write_register(self, address, data, strobe=0xF):
        """Perform an AXI4-Lite write and return its response."""
        address &= 0xFFC
        if self._register_value(address) is None:
            return SLVERR
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)

        def merge(old, mask):
            return (old & ~(byte_mask & mask)) | (data & byte_mask & mask)

        if address == REG_CONTROL:
            self.enable = bool(merge(int(self.enable), CONTROL_MASK))
        elif address == REG_NODE:
            word = merge(self._register_value(REG_NODE), NODE_MASK)
            self.node = (word & 7, (word >> 4) & 7, (word >> 8) & 7)
        elif address == REG_CREDIT:
            self.credit_word = merge(self.credit_word, CREDIT_MASK)
        elif REG_MCAST <= address < REG_MCAST + 64:
            group = (address - REG_MCAST) // 4
            self.mcast[group] = merge(self.mcast[group], MCAST_MASK)
        elif REG_TREE <= address < REG_TREE + 64:
            number = (address - REG_TREE) // 4
            word = merge(self.tree[number].to_word(), TREE_MASK)
            self.tree[number] = TreeEntry.from_word(word)
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0
        return OKAY

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, MASK32)

    # Traffic

    def _advance(self, time):
        if time < self.time:
            raise ValueError(f"time {time} is before {self.time}")
        self.time = time

    def _expect(self, output, vc, beats, source, row=None):
        entry = Expected(vc=vc, beats=tuple(beats), source=source,
                         time=self.time, row=row)
        self.queues[output].setdefault(source, deque()).append(entry)
        return entry

    def _drop(self, result, name):
        self._count(name)
        result.drop = name
        return result

    def inject(self, link, vc, beats, time):
        """A packet arrives on link; return what the engine does with it."""
        self._advance(time)
        if not 0 <= link < LINKS:
            raise ValueError(f"no link {link}")
        if not self.enable:
            raise ValueError("CONTROL.enable is clear, so no link is open")
        if vc not in (0, 1, 2):
            raise ValueError("VC3 has no credits, so no packet can use it")
        beats = tuple(beats)
        if len(beats) != 4 or any(not 0 <= beat <= MASK64 for beat in beats):
            raise ValueError("a packet is four 64-bit beats")

        self._count("PACKETS_IN")
        self.arrivals[link][vc] += 1
        result = Result()
        kind = header_type(beats[0])

        # Check type against VC
        if kind == RESERVED:
            return self._drop(result, "DROP_TYPE")
        if (kind == ACCUMULATE) != (vc == 2):
            return self._drop(result, "DROP_TYPE")

        if kind == UNICAST:
            output = unicast_output(self.node, header_dest(beats[0]))
            if output is None:
                return self._drop(result, "DROP_SELF")
            outputs = [output]
        elif kind == MULTICAST:
            mask = self.mcast[header_group(beats[0])] & ~(1 << link)
            outputs = [o for o in range(LINKS) if mask >> o & 1]
            if not outputs:
                return self._drop(result, "DROP_MCAST")
        else:
            return self._accumulate(link, beats, result)

        # Queue one copy on every output
        for output in outputs:
            out_vc = output_vc(self.node, link, vc, output)
            self._expect(output, out_vc, beats, ("link", link, vc))
            result.outputs[output] = out_vc
        return result

    def _sum_route(self, entry):
        """Output and VC of a tree's sum, or None when it cannot leave."""
        if entry.unicast:
            output = unicast_output(self.node, entry.dest)
            if output is None:
                return None
            return output, output_vc(self.node, None, 0, output)
        if entry.link >= LINKS:
            return None
        return entry.link, 2

    def _accumulate(self, link, beats, result):
        header = beats[0]
        tree_number = header_group(header)
        partition = header_partition(header)
        lane = header_lane(header)
        counter = header_counter(header)

        # Check lane and tree
        if lane >= self.lanes:
            return self._drop(result, "DROP_LANE")
        entry = self.tree[tree_number]
        route = self._sum_route(entry)
        if entry.expected == 0 or route is None:
            return self._drop(result, "DROP_TREE")

        # Refuse a row whose sum has not left
        key = (partition, lane, counter)
        row = self.rows.get(key)
        if row is not None and row.complete:
            self._count("ACCUM_OVERRUN")
            row.last_overrun = self.time
            result.overrun = True
            return result

        # Add the contribution
        if row is None:
            row = Row()
            self.rows[key] = row
        row.x = (row.x + (beats[1] & MASK32)) & MASK32
        row.y = (row.y + (beats[1] >> 32)) & MASK32
        row.z = (row.z + (beats[2] & MASK32)) & MASK32
        row.count = (row.count + 1) & 0x3F
        if row.count < entry.expected:
            return result

        # Queue the sum
        row.complete = True
        output, vc = route
        kind = UNICAST if entry.unicast else ACCUMULATE
        sum_header = make_header(kind, dest=entry.dest, group=tree_number,
                                 partition=partition, lane=lane,
                                 counter=counter)
        beat1, beat2 = force_beats(row.x, row.y, row.z, row.count)
        self.sum_serial += 1
        result.sum = self._expect(output, vc, (sum_header, beat1, beat2, 0),
                                  ("sum", self.sum_serial), row=key)
        result.outputs[output] = vc
        return result

    def observe(self, link, vc, beats, time):
        """A packet left by link; raise ModelError unless it was due there."""
        self._advance(time)
        beats = tuple(beats)
        queues = self.queues[link]
        candidates = [queue[0] for queue in queues.values()
                      if queue and queue[0].vc == vc and queue[0].beats == beats]
        if not candidates:
            raise ModelError(self._mismatch(link, vc, beats))

        # Match the oldest of identical packets
        entry = min(candidates, key=lambda item: item.time)
        queue = queues[entry.source]
        queue.popleft()
        if not queue:
            del queues[entry.source]
        self._count("PACKETS_OUT")

        # Free the row once its sum has left
        if entry.row is not None:
            row = self.rows.pop(entry.row)
            if row.last_overrun is not None and \
                    time - row.last_overrun < RACE_WINDOW:
                raise AmbiguousTiming(
                    f"counter {entry.row} had a contribution {time - row.last_overrun} "
                    f"cycles before its sum left; keep them {RACE_WINDOW} apart")
        return entry

    def _mismatch(self, link, vc, beats):
        text = [f"{LINK_NAMES[link]} sent VC{vc} "
                + " ".join(f"{beat:016x}" for beat in beats)]
        heads = [queue[0] for queue in self.queues[link].values() if queue]
        if not heads:
            text.append("  nothing was due on this output")
        for head in heads:
            text.append(f"  due from {head.source}: VC{head.vc} "
                        + " ".join(f"{beat:016x}" for beat in head.beats))
        later = [entry for queue in self.queues[link].values()
                 for entry in list(queue)[1:]
                 if entry.vc == vc and entry.beats == beats]
        if later:
            text.append(f"  the packet is due from {later[0].source} "
                        "but behind an earlier packet of that source")
        return "\n".join(text)

    def pending(self, link=None):
        """Packets still due, per output or on one output."""
        links = range(LINKS) if link is None else [link]
        return [entry for number in links
                for queue in self.queues[number].values() for entry in queue]

    def finish(self):
        """Raise ModelError if any output still owes a packet."""
        left = self.pending()
        if left:
            lines = [f"{len(left)} packets were never sent"]
            for output in range(LINKS):
                for entry in self.pending(output)[:4]:
                    lines.append(f"  {LINK_NAMES[output]} VC{entry.vc} from "
                                 f"{entry.source} injected at {entry.time}")
            raise ModelError("\n".join(lines))
