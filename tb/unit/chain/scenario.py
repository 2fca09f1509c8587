"""Stimulus for the chaining unit testbench, with the reference's expected results."""

import random

from chain_ref import (EPOCH, HIT_END, HIT_HIT, HIT_MARKER, HIT_SWEEP, Reference, bucket_address,
                       end_payload, hit_payload, set_of, unit_of)

TABLE_GAP = 5


class Scenario:
    def __init__(self, name, unit=0):
        self.name = name
        self.unit = unit
        self.reference = Reference(unit)
        self.lines = []
        self.index = [0] * 4
        self.hits = 0
        self.checks = []
        self.counts = {}
        # SRAM words read after the last wait: (line, address, value)
        self.words = []
        # the most cycles from the first word of a release sweep to its last
        self.release_span = None

    # control
    def table(self, chain, minimum, maximum, unbounded):
        assert 0 <= minimum <= 0xFFFF and 0 <= maximum <= 0xFFFF, "gap bounds are 16 bits"
        self.reference.gap(chain, minimum, maximum, unbounded)
        low = ((maximum & 0xFFFF) << 16) | (minimum & 0xFFFF)
        self.lines.append(f"T {(TABLE_GAP << 15) | (2 * chain):05x} {low:08x}")
        self.lines.append(f"T {(TABLE_GAP << 15) | (2 * chain + 1):05x} {int(unbounded):08x}")

    def session(self):
        self.reference.clear()
        self.lines += ["S 0", "N 4", "S 1", "A"]

    def ready(self, percent):
        self.lines.append(f"R {percent}")

    def pause(self, cycles):
        self.lines.append(f"N {cycles}")

    def accepted(self):
        self.lines.append("Q")

    def wait(self):
        self.lines.append("D")

    # flows and beats
    def beat(self, lane, kind, payload, idle=0):
        self.lines.append(f"B {lane} {kind} {payload:023x} {idle}")

    def flow(self, lane, slot, name, fresh=True):
        flow = self.reference.new_flow(lane, slot, name)
        if not fresh:
            flow.frames = 1
        return flow

    def frame(self, lane, name, offset, seq, hits, lost=False, idle=0):
        flow = self.reference.flows[name]
        self.beat(lane, HIT_MARKER, self.reference.marker(lane, flow, offset, seq), idle)
        index = 0
        for sig, frag, last, chain, start, length, *wait in hits:
            assert unit_of(flow.slot, sig) == self.unit, "hit for the other unit"
            self.reference.hit(lane, sig, frag, last, chain, start, length, index)
            self.beat(lane, HIT_HIT, hit_payload(sig, frag, last, chain, start, length, index),
                      wait[0] if wait else idle)
            index += 1
            self.hits += 1
        self.reference.end(lane, seq, lost)
        self.beat(lane, HIT_END, end_payload(seq, int(lost)), idle)

    def sweep(self, lane, slot, live, idle=0):
        payload, stamp = self.reference.sweep(lane, slot, live)
        self.beat(lane, HIT_SWEEP, payload, idle)
        return stamp

    def write(self, path):
        dumps = [f"M {address:05x}" for _, address, _ in self.words]
        with open(path, "w") as out:
            out.write("\n".join(self.lines + dumps) + "\nE\n")

    def expected(self):
        return self.reference.results, self.reference.sweeps


# directed cases in text

def load_case(path):
    scenario = Scenario(path.stem)
    names = {}
    pending = None
    sweep_stamps = {}

    def flush():
        nonlocal pending
        if pending is not None:
            lane, name, offset, seq, lost, hits, idle = pending
            scenario.frame(lane, name, offset, seq, hits, lost, idle)
            pending = None

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        word, args = line[0], line[1:]
        if word not in ("hit", "end"):
            flush()
        try:
            if word == "table":
                unbounded = args[2] == "-"
                scenario.table(int(args[0]), int(args[1]), 0 if unbounded else int(args[2]), unbounded)
            elif word == "session":
                scenario.session()
            elif word == "flow":
                names[args[2]] = scenario.flow(int(args[0]), int(args[1]), args[2])
            elif word == "stamp":
                scenario.reference.set_slot_stamp(int(args[0]), int(args[1]), int(args[2]))
            elif word == "frame":
                idle = int(args[args.index("idle") + 1]) if "idle" in args else 0
                pending = (int(args[0]), args[1], int(args[2]), int(args[3]),
                           "lost" in args[4:], [], idle)
            elif word == "hit":
                values = [int(a) for a in args[:6]]
                if "idle" in args:
                    values.append(int(args[args.index("idle") + 1]))
                pending[5].append(tuple(values))
            elif word == "end":
                flush()
            elif word == "sweep":
                lane, slot = int(args[0]), int(args[1])
                idle = int(args[args.index("idle") + 1]) if "idle" in args else 0
                sweep_stamps[(lane, slot)] = scenario.sweep(lane, slot, args[2] == "live", idle)
            elif word == "returned":
                lane, slot = int(args[0]), int(args[1])
                scenario.reference.sweep_returned(lane, slot, sweep_stamps[(lane, slot)])
            elif word == "wait":
                scenario.wait()
            elif word == "accepted":
                scenario.accepted()
            elif word == "restart":
                scenario.session()
            elif word == "pause":
                scenario.pause(int(args[0]))
            elif word == "ready":
                scenario.ready(int(args[0]))
            elif word == "expect" and args[0] in ("reads", "writes", "bypasses", "engine"):
                scenario.counts[args[0]] = int(args[1])
            elif word == "expect" and args[0] == "word":
                lane, slot, pair = int(args[1]), int(args[2]), int(args[3])
                scenario.words.append((number, (lane << 18) | (slot << 8) | pair, int(args[4], 16)))
            elif word == "expect" and args[0] == "bucket":
                lane, bucket, entry = int(args[1]), int(args[2]), int(args[3])
                scenario.words.append((number, bucket_address(lane, bucket, 2 * entry + 1), int(args[4], 16)))
            elif word == "expect":
                scenario.checks.append((number, args))
            else:
                raise ValueError(f"unknown command {word}")
        except (IndexError, KeyError, ValueError) as error:
            raise SystemExit(f"{path}:{number}: {error}")
    flush()
    scenario.wait()
    return scenario


def check_case(scenario):
    """The reference must agree with the expectations written in the case."""
    results, sweeps = scenario.expected()
    problems = []
    for number, args in scenario.checks:
        kind, lane = args[0], int(args[1])
        if kind == "match":
            sig, end = int(args[2]), int(args[3])
            found = any(k == 0 and (p >> 64) == sig and ((p >> 16) & 0xFFFFFFFF) == end
                        for k, p in results[lane])
            if not found:
                problems.append(f"line {number}: no match of {sig} ending at {end} on lane {lane}")
        elif kind == "nomatch":
            sig = int(args[2])
            if any(k == 0 and (p >> 64) == sig for k, p in results[lane]):
                problems.append(f"line {number}: unexpected match of {sig} on lane {lane}")
        elif kind == "done":
            seq, causes = int(args[2]), int(args[3])
            if (1, (seq << 8) | causes) not in results[lane]:
                problems.append(f"line {number}: no done {seq} with causes {causes} on lane {lane}")
    return problems


# generated scenarios

def signatures(rng, count, unit):
    """Signatures with 1 to 4 fragments and mixed gaps, chained from base 1.

    Several signatures share a group pair, so that one address holds up to
    four of them and the stash is used.
    """
    table = []
    chain = 1
    # pairs with bits 5:4 clear give signatures with bits 8:7 clear, so that
    # the lane alone picks bits 8:7 of a stash set and lanes never share one;
    # the order in which lanes reach a shared full set is up to the arbiter
    pairs = [pair for pair in range(256) if (pair >> 4) & 3 == 0]
    keys = [(pair, tag) for pair in rng.sample(pairs, max(2, count // 3)) for tag in range(4)]
    rng.shuffle(keys)
    for number in range(count):
        pair, tag = keys[number]
        fragments = rng.choice([1, 2, 2, 3, 3, 4])
        gaps = [(0, 0, False)]
        for _ in range(fragments - 1):
            form = rng.randrange(4)
            if form == 0:
                gaps.append((rng.randrange(0, 40), 0, True))
            elif form == 1:
                low = rng.randrange(0, 30)
                gaps.append((low, low + rng.randrange(0, 200), False))
            elif form == 2:
                gaps.append((0, rng.randrange(0, 100), False))
            else:
                gaps.append((0, 0, True))
        table.append({"group": 2 * pair, "tag": tag, "base": chain, "gaps": gaps})
        chain += fragments + 1
    return table


def sig_for(entry, slot, unit):
    group = entry["group"]
    if (bin(slot).count("1") + bin(group).count("1")) % 2 != unit:
        group ^= 1
    return group * 4 + entry["tag"]


def random_scenario(seed, frames=120, unit=0, ready=80, idle=2, sweeps=True, crowded=False):
    """Crowded scenarios give each lane four slots with one slot[6:0], so that
    their flows share stash sets and spill into the overflow table."""
    rng = random.Random(seed)
    scenario = Scenario(f"{'crowded' if crowded else 'random'}{seed}", unit)
    table = signatures(rng, 24, unit)
    for entry in table:
        for j, (low, high, unbounded) in enumerate(entry["gaps"]):
            scenario.table(entry["base"] + j, low, high, unbounded)
    scenario.session()
    scenario.ready(ready)
    if crowded:
        slots = {lane: [low + 256 * k for k in range(4)] for lane, low in enumerate(rng.sample(range(64), 4))}
    else:
        slots = {lane: rng.sample([s for s in range(1024) if s & 0xC0 == 0], 3) for lane in range(4)}
    state = {}
    swept = set()
    seq = [0] * 4
    count = 0

    def start(lane, slot):
        # a slot takes a new flow only once its sweeps have returned
        if (lane, slot) in swept:
            scenario.wait()
            swept.clear()
        name = f"l{lane}s{slot}n{count}"
        scenario.flow(lane, slot, name)
        state[(lane, slot)] = {"name": name, "offset": rng.choice([0, EPOCH - 700, 3 * EPOCH - 300])}

    for lane in range(4):
        for slot in slots[lane]:
            start(lane, slot)
    for count in range(frames):
        lane = rng.randrange(4)
        slot = rng.choice(slots[lane])
        flow = state[(lane, slot)]
        roll = rng.random()
        if sweeps and roll < 0.04:
            scenario.sweep(lane, slot, True, rng.randrange(idle + 1))
            swept.add((lane, slot))
            continue
        # a flow never runs 512 epochs without a live sweep that has returned,
        # so the jumps stay small here and the directed cases take the long ones
        if roll < 0.07:
            flow["offset"] += rng.choice([EPOCH + 5000, 2 * EPOCH, 3 * EPOCH + 17])
        if roll > 0.97:
            if sweeps and rng.random() < 0.5:
                scenario.sweep(lane, slot, False, rng.randrange(idle + 1))
                scenario.wait()
                swept.clear()
            start(lane, slot)
            flow = state[(lane, slot)]
        size = rng.randrange(40, 1400)
        hits = []
        position = 0
        for _ in range(rng.randrange(0, 8)):
            entry = rng.choice(table)
            sig = sig_for(entry, slot, unit)
            fragments = len(entry["gaps"])
            frag = rng.randrange(fragments)
            p = scenario.reference.flows[flow["name"]].states.get(sig, (0, None))[0]
            if rng.random() < 0.6:
                frag = min(p, fragments - 1)
            length = rng.randrange(4, 33)
            position += rng.randrange(0, 60)
            if position + length > size:
                break
            hits.append((sig, frag, int(frag == fragments - 1), entry["base"] + frag, position, length))
        seq[lane] += 1
        scenario.frame(lane, flow["name"], flow["offset"], seq[lane] & 0xFFFF, hits,
                       rng.random() < 0.05, rng.randrange(idle + 1))
        flow["offset"] += size
    scenario.wait()
    return scenario


def sweep_lanes_scenario(seed, frames=12, unit=0):
    """Every lane sends a sweep at once, live sweeps first and then release
    sweeps, with frames of hits on every lane around them."""
    rng = random.Random(seed)
    scenario = Scenario(f"sweep_lanes{seed}", unit)
    # a release word waits at most four cycles past its pace for its turn
    scenario.release_span = 255 * 12
    table = signatures(rng, 12, unit)
    for entry in table:
        for j, (low, high, unbounded) in enumerate(entry["gaps"]):
            scenario.table(entry["base"] + j, low, high, unbounded)
    scenario.session()
    slots = {lane: rng.choice([s for s in range(1016) if s & 0xC0 == 0]) for lane in range(4)}
    names = {lane: scenario.flow(lane, slots[lane], f"l{lane}").name for lane in range(4)}
    offset = {lane: 0 for lane in range(4)}
    seq = [0] * 4

    def frames_round(count):
        for _ in range(count):
            for lane in range(4):
                hits = []
                position = 0
                for _ in range(rng.randrange(0, 5)):
                    entry = rng.choice(table)
                    sig = sig_for(entry, slots[lane], unit)
                    length = rng.randrange(4, 33)
                    position += rng.randrange(0, 40)
                    if position + length > 600:
                        break
                    hits.append((sig, 0, int(len(entry["gaps"]) == 1), entry["base"], position, length))
                seq[lane] += 1
                scenario.frame(lane, names[lane], offset[lane], seq[lane], hits)
                offset[lane] += 600

    frames_round(frames)
    for lane in range(4):
        scenario.sweep(lane, slots[lane], True)
    frames_round(frames)
    scenario.wait()
    for lane in range(4):
        scenario.sweep(lane, slots[lane], False)
    scenario.wait()
    return scenario


def rate_scenario(kind, hits=3000, unit=0):
    """Every lane always offers a beat and every result is taken at once.

    The flows of the hot and random streams are continuing flows, so that
    every hit on an address out of flight reads it. In the fresh stream every
    frame starts a new flow in its slot and its hits need no reads.
    """
    rng = random.Random(7)
    scenario = Scenario(f"rate_{kind}", unit)
    scenario.table(1, 0, 0, False)
    scenario.table(2, 0, 0, True)
    scenario.session()
    scenario.ready(100)
    lanes = [0] if kind == "hot" else [0, 1, 2, 3]
    flows = {}
    for lane in lanes:
        for slot in range(16):
            flows[(lane, slot)] = scenario.flow(lane, slot, f"{lane}.{slot}", fresh=False).name
    offset = {key: 0 for key in flows}
    seq = [0] * 4
    made = 0
    while made < hits:
        for lane in lanes:
            slot = 0 if kind == "hot" else rng.randrange(16)
            group = 5 if kind == "hot" else rng.randrange(512)
            if (bin(slot).count("1") + bin(group).count("1")) % 2 != unit:
                group ^= 1
            sig = group * 4
            batch = []
            for k in range(16):
                if kind != "hot":
                    group = rng.randrange(512)
                    if (bin(slot).count("1") + bin(group).count("1")) % 2 != unit:
                        group ^= 1
                    sig = group * 4
                batch.append((sig, 0, 0, 1, 4 * k, 8))
            seq[lane] += 1
            if kind == "fresh":
                flows[(lane, slot)] = scenario.flow(lane, slot, f"{lane}.{slot}.{seq[lane]}").name
                offset[(lane, slot)] = 0
            scenario.frame(lane, flows[(lane, slot)], offset[(lane, slot)], seq[lane], batch)
            offset[(lane, slot)] += 200
            made += len(batch)
    scenario.wait()
    return scenario
