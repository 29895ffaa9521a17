#!/usr/bin/env python3
"""Sustained rate under the bank scheduler"""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

LINKS = 6
PARTITIONS = 4
PACKET_CYCLES = 4
STAGING_BEATS = 8
TARGET = 1.35


@dataclass
class Settings:
    write_choice: str = "combinational"
    urgent_avoids_reads: bool = True
    seed: int = 1
    warmup: int = 6000
    cycles: int = 20000
    slots: int = 256
    prefetch: int = 4
    queue_entries: int = 384
    grant: int = 8
    margin: int = 8
    urgent_after: int = 2
    # Pipeline distances in cycles, from the latency table
    decode: int = 3
    publish_delay: int = 2
    take_delay: int = 3
    free_delay: int = 8
    read_to_pins: int = 8
    credit_loop: int = 24


@dataclass
class Packet:
    link: int
    vc: int
    output: int
    out_vc: int
    eligible: int
    partition: int = -1
    holds_credit: bool = False


class Scheduler:
    def __init__(self, settings):
        self.s = settings
        self.random = random.Random(settings.seed)
        self.cycle = 0
        self.starts = []

        # Senders on the far side of each ingress
        self.sender_credits = [[settings.grant, settings.grant] for _ in range(LINKS)]
        self.sender_next = [0] * LINKS
        self.sender_vc = [0] * LINKS
        self.credit_arrivals = deque()

        # Ingress staging and the broadcast lane of each link
        self.staged = [deque() for _ in range(LINKS)]
        self.lane_free = [0] * LINKS
        self.preference = [link % PARTITIONS for link in range(LINKS)]

        # Partitions and the spine's prefetch queues
        self.occupied = [0] * PARTITIONS
        self.published = [0] * PARTITIONS
        self.taken_seen = [0] * PARTITIONS
        self.prefetched = [0] * PARTITIONS
        self.arriving_slots = deque()
        self.arriving_takes = deque()
        self.freeing = deque()
        self.holding = [0] * PARTITIONS


        # Output queues and egresses
        self.queues = [[deque(), deque()] for _ in range(LINKS)]
        self.queue_holding = [[0, 0] for _ in range(LINKS)]
        self.far_credits = [[settings.grant, settings.grant] for _ in range(LINKS)]
        self.far_returns = deque()
        self.last_start = [-PACKET_CYCLES] * LINKS
        self.egress_vc = [0] * LINKS
        self.read_pointer = [0] * PARTITIONS

        # Statistics
        self.reads = 0
        self.reads_per_link = [0] * LINKS
        self.read_losses = 0
        self.urgent_grants = 0
        self.writes = 0
        self.early = 0
        self.max_wait = 0
        self.occupancy_sum = 0

    # Far side of the links

    def offer_packets(self):
        c = self.cycle
        while self.credit_arrivals and self.credit_arrivals[0][0] <= c:
            _, link, vc = self.credit_arrivals.popleft()
            self.sender_credits[link][vc] += 1
        for link in range(LINKS):
            if c < self.sender_next[link]:
                continue
            vcs = [vc for vc in (self.sender_vc[link], 1 - self.sender_vc[link])
                   if self.sender_credits[link][vc] > 0]
            if not vcs:
                continue
            vc = vcs[0]
            self.sender_vc[link] = 1 - vc
            self.sender_credits[link][vc] -= 1
            self.sender_next[link] = c + PACKET_CYCLES
            output = self.random.choice([o for o in range(LINKS) if o != link])
            out_vc = self.random.randrange(2)
            self.staged[link].append(Packet(link, vc, output, out_vc,
                                            eligible=c + self.s.decode))

    def return_credit(self, packet):
        self.credit_arrivals.append((self.cycle + self.s.credit_loop,
                                     packet.link, packet.vc))

    # Partition slot bookkeeping

    def refill(self):
        c = self.cycle
        while self.arriving_slots and self.arriving_slots[0][0] <= c:
            _, partition = self.arriving_slots.popleft()
            self.prefetched[partition] += 1
        while self.arriving_takes and self.arriving_takes[0][0] <= c:
            _, partition = self.arriving_takes.popleft()
            self.taken_seen[partition] += 1
        while self.freeing and self.freeing[0][0] <= c:
            _, partition, packet = self.freeing.popleft()
            self.occupied[partition] -= 1
            if packet.holds_credit:
                self.holding[partition] -= 1
                self.queue_holding[packet.output][packet.out_vc] -= 1
                self.return_credit(packet)

        # Publish one slot a cycle while fewer than four are out
        for partition in range(PARTITIONS):
            out = self.published[partition] - self.taken_seen[partition]
            free = self.s.slots - self.occupied[partition] - out
            if out < self.s.prefetch and free > 0:
                self.published[partition] += 1
                self.arriving_slots.append((c + self.s.publish_delay, partition))

    # Requests

    def write_requests(self):
        requests = []
        for link in range(LINKS):
            if not self.staged[link]:
                continue
            packet = self.staged[link][0]
            if self.cycle < packet.eligible or self.cycle < self.lane_free[link]:
                continue
            wait = self.cycle - packet.eligible
            requests.append((wait > self.s.urgent_after, wait, link))
        requests.sort(key=lambda item: (-item[1], (item[2] - self.cycle) % LINKS))
        return requests

    def read_requests(self, cycle):
        requests = {}
        for output in range(LINKS):
            if cycle < self.last_start[output] + PACKET_CYCLES:
                continue
            for step in range(2):
                vc = (self.egress_vc[output] + step) % 2
                queue = self.queues[output][vc]
                if queue and queue[0][0] <= cycle and self.far_credits[output][vc] > 0:
                    requests[output] = (vc, queue[0][1].partition)
                    break
        return requests

    # Grants

    def grant_write(self, link, partition):
        c = self.cycle
        packet = self.staged[link].popleft()
        assert self.prefetched[partition] > 0
        self.prefetched[partition] -= 1
        self.arriving_takes.append((c + self.s.take_delay, partition))
        self.lane_free[link] = c + PACKET_CYCLES
        self.occupied[partition] += 1
        self.starts.append(partition)
        assert self.occupied[partition] <= self.s.slots
        packet.partition = partition
        self.queues[packet.output][packet.out_vc].append((c + 1, packet))
        assert len(self.queues[packet.output][packet.out_vc]) <= self.s.queue_entries
        self.writes += 1
        self.max_wait = max(self.max_wait, c - packet.eligible)

        # Return the credit early while the reservations leave room.  Every
        # credit of every link is reserved except those held by packets that
        # already sit here, so owed credits and closed links are covered too.
        total_grant = LINKS * 2 * self.s.grant
        slot_room = self.s.slots - self.occupied[partition] - (total_grant - self.holding[partition])
        queue = self.queues[packet.output][packet.out_vc]
        queue_holding = self.queue_holding[packet.output][packet.out_vc]
        queue_room = self.s.queue_entries - len(queue) - (total_grant - queue_holding)
        if min(slot_room, queue_room) > self.s.margin:
            self.early += 1
            self.return_credit(packet)
        else:
            packet.holds_credit = True
            self.holding[partition] += 1
            self.queue_holding[packet.output][packet.out_vc] += 1

    def grant_read(self, output, vc):
        c = self.cycle
        _, packet = self.queues[output][vc].popleft()
        assert c >= self.last_start[output] + PACKET_CYCLES, "two reads in flight"
        assert self.far_credits[output][vc] > 0
        self.far_credits[output][vc] -= 1
        self.starts.append(packet.partition)
        self.far_returns.append((c + self.s.read_to_pins + self.s.credit_loop, output, vc))
        self.last_start[output] = c
        self.egress_vc[output] = 1 - vc
        self.freeing.append((c + self.s.free_delay, packet.partition, packet))
        if c >= self.s.warmup:
            self.reads += 1
            self.reads_per_link[output] += 1

    def arbitrate(self):
        writes = self.write_requests()
        reads = self.read_requests(self.cycle)
        wanted = {partition for _, partition in reads.values()}
        busy = set()
        granted = set()

        def usable(partition):
            return partition not in busy and self.prefetched[partition] > 0

        def pick(urgent):
            start = self.cycle % PARTITIONS
            order = [(start + k) % PARTITIONS for k in range(PARTITIONS)]
            if urgent and self.s.urgent_avoids_reads:
                order.sort(key=lambda partition: partition in wanted)
            for partition in order:
                if usable(partition):
                    return partition
            return None

        def write_pass(urgent_pass):
            for urgent, _, link in writes:
                if urgent != urgent_pass or link in granted:
                    continue
                if self.s.write_choice == "combinational":
                    partition = pick(urgent)
                elif usable(self.preference[link]):
                    partition = self.preference[link]
                else:
                    partition = None
                if partition is None:
                    continue
                busy.add(partition)
                if urgent and self.cycle >= self.s.warmup:
                    self.urgent_grants += 1
                self.grant_write(link, partition)
                granted.add(link)

        # Grant writes that waited too long
        write_pass(True)

        # Grant reads by rotating priority in each partition
        for partition in range(PARTITIONS):
            contenders = [output for output, (_, p) in reads.items() if p == partition]
            if not contenders:
                continue
            if partition in busy:
                winner = None
            else:
                pointer = self.read_pointer[partition]
                winner = min(contenders, key=lambda output: (output - pointer) % LINKS)
                busy.add(partition)
                self.read_pointer[partition] = (winner + 1) % LINKS
                self.grant_read(winner, reads[winner][0])
            losers = len(contenders) - (winner is not None)
            if self.cycle >= self.s.warmup:
                self.read_losses += losers

        # Grant the other writes
        write_pass(False)

        if self.s.write_choice == "rotating":
            self.rotate_preferences(writes)
        elif self.s.write_choice == "planned":
            self.plan_preferences()

    def rotate_preferences(self, writes):
        for _, _, link in writes:
            step = self.preference[link]
            for _ in range(PARTITIONS):
                step = (step + 1) % PARTITIONS
                if self.prefetched[step] > 0:
                    break
            self.preference[link] = step

    def plan_preferences(self):
        # Give next cycle's writes distinct partitions that no read will want
        following = self.cycle + 1
        wanted = {partition for _, partition in self.read_requests(following).values()}
        waiting = []
        for link in range(LINKS):
            if self.staged[link] and self.lane_free[link] <= following:
                packet = self.staged[link][0]
                if packet.eligible <= following:
                    waiting.append((packet.eligible, link))
        waiting.sort()
        start = self.cycle % PARTITIONS
        order = [(start + k) % PARTITIONS for k in range(PARTITIONS)]
        order = [p for p in order if self.prefetched[p] > 0]
        order.sort(key=lambda partition: partition in wanted)
        for (_, link), partition in zip(waiting, order):
            self.preference[link] = partition

    def step(self):
        c = self.cycle
        while self.far_returns and self.far_returns[0][0] <= c:
            _, output, vc = self.far_returns.popleft()
            self.far_credits[output][vc] += 1
        self.offer_packets()
        self.refill()
        self.starts = []
        self.arbitrate()
        assert len(self.starts) == len(set(self.starts)), "two starts in one partition"
        if c >= self.s.warmup:
            self.occupancy_sum += sum(self.occupied)
        self.cycle += 1

    def run(self):
        for _ in range(self.s.warmup + self.s.cycles):
            self.step()
        return self.summary()

    def summary(self):
        cycles = self.s.cycles
        return {
            "rate": self.reads / cycles,
            "link_min": min(self.reads_per_link) / cycles,
            "link_max": max(self.reads_per_link) / cycles,
            "losses": self.read_losses / cycles,
            "urgent": self.urgent_grants / cycles,
            "max_wait": self.max_wait,
            "occupancy": self.occupancy_sum / cycles,
            "early": self.early / max(self.writes, 1),
        }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=6000)
    parser.add_argument("--credit-loop", type=int, default=24)
    args = parser.parse_args(argv)

    rows = []
    schedulers = (
        ("combinational write choice", "combinational", True),
        ("urgent writes ignore reads", "combinational", False),
        ("registered rotating preference", "rotating", True),
        ("registered planned preference", "planned", True),
    )
    for name, choice, avoids in schedulers:
        for seed in args.seeds:
            settings = Settings(write_choice=choice, urgent_avoids_reads=avoids,
                                seed=seed, cycles=args.cycles,
                                warmup=args.warmup,
                                credit_loop=args.credit_loop)
            print(f"running {name}, seed {seed}, {settings.warmup} + "
                  f"{settings.cycles} cycles", flush=True)
            result = Scheduler(settings).run()
            result["name"] = name
            result["seed"] = seed
            result["choice"] = choice
            result["avoids"] = avoids

            # A beat waits in staging from edge 2 to the broadcast register
            result["staging"] = result["max_wait"] + settings.decode - 1
            rows.append(result)

    print()
    print("Uniform random unicast, six links offering 1.5 packets a cycle, "
          f"credits 8 + 8 a link, credit loop {args.credit_loop} cycles, "
          f"{args.cycles} cycles after {args.warmup} of warm-up")
    print()
    header = (f"{'write partition choice':31} {'seed':>4} {'packets/cycle':>13} "
              f"{'output min':>10} {'output max':>10} {'read losses':>11} "
              f"{'urgent writes':>13} {'staging beats':>13} "
              f"{'slots used':>10} {'early credits':>13}")
    print(header)
    print("-" * len(header))
    for row in rows:
        overflow = "!" if row["staging"] > STAGING_BEATS else " "
        print(f"{row['name']:31} {row['seed']:>4} {row['rate']:>13.3f} "
              f"{row['link_min']:>10.3f} {row['link_max']:>10.3f} "
              f"{row['losses']:>11.3f} {row['urgent']:>13.3f} "
              f"{row['staging']:>12}{overflow} {row['occupancy']:>10.0f} "
              f"{row['early']:>13.2f}")
    print()
    print("Read losses and urgent writes are counted a cycle. Output figures "
          "are packets a cycle on one link, where 0.25 is a full link.")
    print(f"Staging beats is the most that one ingress held; '!' marks more "
          f"than its {STAGING_BEATS}.")

    specified = [row for row in rows
                 if row["choice"] == "combinational" and row["avoids"]]
    worst = min(row["rate"] for row in specified)
    staging = max(row["staging"] for row in specified)
    passed = worst >= TARGET and staging <= STAGING_BEATS
    print(f"specified scheduler: lowest rate {worst:.3f} against {TARGET}, "
          f"staging {staging} of {STAGING_BEATS} beats: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
