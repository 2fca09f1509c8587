#!/usr/bin/env python3
"""Queueing model of the hit path, from the verifier lanes and flow trackers to the verdict units."""
import argparse
import bisect
import collections
import heapq
import json
import math
import sys

import numpy as np

SCAN_NS = 12.5
CHAIN_NS = 1000.0 / 90.0
BYTE_NS = 8.0
LANES = 4
UNITS = 2

# fixed stages, taken at their share of the latency budget (ns)
RECEIVE_NS = 100.0
RETURN_NS = 100.0
TRANSMIT_NS = 150.0
DEADLINE_NS = 100 * SCAN_NS

# the flow lookup starts once the ports are in and takes 21 clocks to the
# marker, and the scan stream reads one beat per clock behind it
LOOKUP_CLOCKS = 21
PARSER_CLOCKS = 2
SCANNER_CLOCKS = 4
VERIFIER_STAGES = 8
FALSE_COMPARES_PER_BYTE = 0.10
REACH_BYTES = 28
CANDIDATE_QUEUE = 48
ROUTER_FIFO = 16
CROSSING_CYCLES = 3
BACK_CROSSING_NS = 3 * SCAN_NS

# the revised chaining unit: 32 table entries and 32 queue places. The model
# counts an allocation in the clock of its grant, while the unit's grant works
# from counts up to two clocks old and keeps five and four places free, so 29
# places here stand for the 32.
DESIGNS = {
    "revised": {
        "batch": 8,
        "batch_wait": 16,
        "turn_read_write": 1,
        "turn_write_read": 1,
        "turn_after_read": 1,
        "read_latency": 7,
        "write_latency": 3,
        "table": 29,
        "queue": 29,
        "stages": 4,
        "release_pace": 8,
        "live_pace": 24,
        "sweep_read": 0,
        "sweep_queue": 8,
        "stash_sets": 512,
        "sweeps_out": 1,
        "release_points": 1,
        "release_spread": 1,
        "read_skip": 1,
        "carry": 31,
    },
}
# before the revision: 16 places with three kept free, unpaced sweeps that read
# every word, the idle clock before a write run only, no carried bytes, no read
# skip, a queue of four sweeps of 256 stash sets each, no limit on the sweeps
# out of a lane, and a release sweep after one frame in 768 drawn at random
DESIGNS["before"] = dict(DESIGNS["revised"], turn_read_write=1, turn_write_read=0, turn_after_read=0,
                         table=13, queue=13,
                         release_pace=1, live_pace=1, sweep_read=1, sweep_queue=4, stash_sets=256,
                         sweeps_out=0, release_points=0, release_spread=0, read_skip=0, carry=0)

# flows: a frame of a profile with "flows" belongs to one of that many
# continuing flows of its lane, any other frame is a one-frame flow
PROFILES = {
    "reference": {"sizes": [64, 594, 1518], "weights": [7, 4, 1], "flows": 16},
    "minimum": {"sizes": [64], "weights": [1], "churn": True},
    "minimum-tcp": {"sizes": [64], "weights": [1], "flows": 16, "header": 54},
    "maximum": {"sizes": [1518], "weights": [1], "flows": 16},
    "hot": {"sizes": list(range(400, 1001, 50)), "weights": [1] * 13, "hot": True, "flows": 16},
}

# the ports count as arrived at the end of a 42-byte UDP/IPv4 header, and the
# scanned bytes start after the profile's own header
HEADER_BYTES = 42
FCS_BYTES = 4
SWEEP_AFTER = 768
SWEEP_WORDS = 256
BURST_NS = 1e6

# flow tracker of a lane
SLOTS = 1024
RESERVED_SLOT = 1016
RELEASE_AT = 768
LIVE_SWEEP_AT = 512
SWEEP_ADVANCE = 509
EPOCH_BYTES = 1 << 18
GRACE_CLOCKS = 512
CLOSING_PLACES = 16
DUE_PLACES = 16
TICK_CLOCKS = 1 << 20
SCAN_VISIT_CLOCKS = 6
# a sweep marker passes the parser's output, the scanner and the verifier
SWEEP_PATH_CLOCKS = PARSER_CLOCKS + SCANNER_CLOCKS + VERIFIER_STAGES


def release_point(slot, lane, spread=True):
    if not spread:
        return RELEASE_AT
    p = ((slot >> 2) & 63) ^ (((slot & 3) << 4) | (((slot >> 8) & 3) << 2))
    return RELEASE_AT - 4 * p - lane


# workload: frames and hits per lane

def make_lane(rng, extra_rng, profile, lane, duration_ns, line_bytes_per_hit, carry_limit, hot_unit=None,
              sweep_burst=0):
    sizes = np.array(profile["sizes"])
    weights = np.array(profile["weights"], dtype=float)
    weights /= weights.sum()
    header = profile.get("header", HEADER_BYTES)
    flows = profile.get("flows", 0)
    frames = []
    time = rng.uniform(0, 84 * BYTE_NS)
    next_key = 0
    hot_flows = 18
    hot_keys = [(lane << 24) | (1 << 23) | flow for flow in range(hot_flows)]
    hot_units = rng.integers(0, 2, hot_flows) if hot_unit is None else [hot_unit] * hot_flows
    offsets = collections.Counter()
    burst_left = sweep_burst
    while time < duration_ns:
        size = int(rng.choice(sizes, p=weights))
        scanned = max(size - header - FCS_BYTES, 0)
        line = size + 20
        mean_hits = line / line_bytes_per_hit
        hits = []
        flow = None
        if profile.get("hot") and rng.random() < 0.5:
            # a hot flow renews one key every 8 to 20 bytes, cold hits fill up the rate
            hot = int(rng.integers(hot_flows))
            flow = ("hot", hot)
            position = int(rng.integers(8, 19))
            while position <= scanned:
                hits.append((position, hot_keys[hot], int(hot_units[hot])))
                position += int(rng.integers(8, 21))
            mean_hits = max(mean_hits - len(hits), 0.0)
        count = rng.poisson(mean_hits) if scanned >= 4 else 0
        for position in np.sort(rng.integers(4, max(scanned, 4) + 1, count)):
            hits.append((int(position), (lane << 24) | next_key, int(rng.integers(2))))
            next_key = (next_key + 1) & 0x7FFFFF
        hits.sort()
        # one-frame flows advance a slot stamp per frame, and a slot is swept
        # after 768 advances
        sweep = bool(profile.get("churn")) and rng.random() < 1.0 / SWEEP_AFTER
        if sweep_burst and profile.get("churn"):
            # slots taken in turn reach 768 advances together, so their
            # release sweeps follow each other one frame apart
            sweep = time >= BURST_NS and burst_left > 0
            burst_left -= sweep

        # flow of the frame, drawn apart so that frames and hits stay those of
        # the design before the revision
        if flow is None and flows:
            flow = ("cold", int(extra_rng.integers(flows)))
        if flow is None:
            flow = ("one", len(frames))
            offset = 0
        else:
            offset = offsets[flow]
            offsets[flow] += scanned
        carry = min(carry_limit, offset) if scanned else 0
        frames.append({"lane": lane, "start": time, "size": size, "header": header, "scanned": scanned,
                       "hits": hits, "sweep": sweep, "flow": flow, "carry": carry, "offset": offset,
                       "first": offset == 0 and scanned > 0})
        time += line * BYTE_NS
    return frames


def verifier_lane(rng, extra_rng, frames, static_sweeps=True):
    """Times (ns) at which the verifier lane emits each beat, one walk per scan clock."""
    beats = []
    walker_free = 0
    queue_peak = 0
    drops = 0
    parser_free = 0.0
    for index, frame in enumerate(frames):
        received = frame["start"] + (8 + HEADER_BYTES) * BYTE_NS + RECEIVE_NS
        payload = frame["start"] + (8 + frame["header"]) * BYTE_NS + RECEIVE_NS
        marker = max(received + LOOKUP_CLOCKS * SCAN_NS, parser_free)
        carry = frame["carry"]
        stream = carry + frame["scanned"]

        # time at which the first count bytes of the stream, carried bytes
        # first, have reached the verifier. Carried bytes wait for no arrival.
        def arrived(count):
            sent = marker + ((count + 1) // 2) * SCAN_NS
            if count > carry:
                sent = max(sent, payload + (count - carry) * BYTE_NS + PARSER_CLOCKS * SCAN_NS)
            return sent + SCANNER_CLOCKS * SCAN_NS

        last_byte = arrived(stream)
        parser_free = last_byte - SCANNER_CLOCKS * SCAN_NS + 2 * SCAN_NS
        frame["reference"] = frame["start"] + (8 + frame["size"]) * BYTE_NS + RECEIVE_NS
        frame["received"] = received
        frame["marker_beat"] = len(beats)
        beats.append((marker, "marker", index, frame["first"], None))
        ops = [(min(carry + position + REACH_BYTES, stream), key, unit)
               for position, key, unit in frame["hits"]]
        false_count = rng.poisson(FALSE_COMPARES_PER_BYTE * frame["scanned"])
        for position in rng.integers(0, max(frame["scanned"], 1), false_count):
            ops.append((min(carry + int(position) + 4 + REACH_BYTES, stream), None, None))
        # candidates in the carried bytes
        if carry:
            false_count = extra_rng.poisson(FALSE_COMPARES_PER_BYTE * carry)
            for position in extra_rng.integers(0, carry, false_count):
                ops.append((min(int(position) + 4 + REACH_BYTES, stream), None, None))
        ops.sort(key=lambda op: op[0])
        ready_times = [arrived(reach) for reach, _, _ in ops]
        walk_times = []
        for ready in ready_times:
            walk = max(math.ceil(ready / SCAN_NS), walker_free)
            walk_times.append(walk)
            walker_free = walk + 1
        # candidates waiting when each one is walked
        frame["verifier_drops"] = 0
        if ready_times:
            ready_cycles = np.ceil(np.array(ready_times) / SCAN_NS)
            walks = np.array(walk_times)
            waiting = np.searchsorted(ready_cycles, walks, side="right") - np.arange(len(walks))
            queue_peak = max(queue_peak, int(waiting.max()))
            frame["verifier_drops"] = int((waiting > CANDIDATE_QUEUE).sum())
            drops += frame["verifier_drops"]
        emit_free = 0
        for walk, (_, key, unit) in zip(walk_times, ops):
            if key is None:
                continue
            emit = max(walk + VERIFIER_STAGES, emit_free)
            emit_free = emit + 1
            beats.append((emit * SCAN_NS, "hit", index, key, unit))
        token = max(math.ceil(last_byte / SCAN_NS), walker_free)
        walker_free = token + 2
        end = max(token + VERIFIER_STAGES, emit_free)
        beats.append((end * SCAN_NS, "end", index, None, None))
        if frame["sweep"] and static_sweeps:
            beats.append((end * SCAN_NS + SCAN_NS / 2, "sweep", index, None, None))
        frame["verifier_end"] = end * SCAN_NS

    # beats of a lane leave in order
    ordered = []
    time = 0.0
    for beat in beats:
        time = max(time, beat[0])
        ordered.append((time,) + beat[1:])
    return ordered, queue_peak, drops


# chaining unit, one chain clock per step

class Entry:
    __slots__ = ("refs", "ready", "dirty", "queued", "writes")

    def __init__(self, ready):
        self.refs = 0
        self.ready = ready
        self.dirty = False
        self.queued = False
        self.writes = 0


def run_unit(unit, lane_beats, params, duration_ns, injected=None, returned=None, trace=None):
    """One chaining unit, one chain clock per next(), returning its figures at the end."""
    batch = params["batch"]
    batch_wait = params["batch_wait"]
    table_size = params["table"]
    queue_size = params["queue"]
    stages = params["stages"]
    sweep_length = SWEEP_WORDS + params["stash_sets"]
    injected = [] if injected is None else injected

    # router fifo write side: hits drop on a full fifo, markers wait for room.
    # The flow trackers' SWEEP beats arrive in injected during the run, and
    # the sequence number keeps them between the beats of their lane.
    pending = []
    for lane in range(LANES):
        for seq, (time, kind, frame, key, target) in enumerate(lane_beats[lane]):
            if kind == "hit" and target != unit:
                continue
            pending.append((time + SCAN_NS, lane, 2 * seq, kind, frame, key))
    pending.sort(key=lambda beat: beat[:3])
    pending = collections.deque(pending)

    fifo = [collections.deque() for _ in range(LANES)]
    fifo_frees = [collections.deque() for _ in range(LANES)]
    fifo_peak = [0] * LANES
    blocked = [collections.deque() for _ in range(LANES)]
    sweep_jobs = collections.deque()
    jobs = {}
    sweeps_taken = 0
    sweep_waits = 0
    sweep_step = 0
    sweep_next = 0

    table = {}
    reads = collections.deque()
    writes = collections.deque()
    read_pipe = collections.deque()
    write_pipe = collections.deque()
    queue = collections.deque()
    pipe = [None] * stages
    writing = False
    read_last = False
    run = 0
    turn_left = 0
    write_age = 0
    turn_rr = 0

    dropped = []
    skipped = 0
    lane_first = [False] * LANES
    lane_used = [set() for _ in range(LANES)]
    sweep_peak = 0
    hit_latency = []
    done = {}
    table_hist = np.zeros(table_size + 1, dtype=np.int64)
    queue_hist = np.zeros(queue_size + 1, dtype=np.int64)
    stall_cycles = 0
    busy = {"read": 0, "write": 0, "turn": 0}
    batch_sizes = []
    current_batch = 0

    def release(key):
        entry = table[key]
        if entry.refs == 0 and not entry.dirty and not entry.queued and entry.writes == 0:
            del table[key]

    cycles = int(duration_ns / CHAIN_NS)
    for cycle in range(cycles + 4000):
        now = cycle * CHAIN_NS

        # router fifo writes up to this clock
        for lane in range(LANES):
            frees = fifo_frees[lane]
            while frees and frees[0] <= now:
                frees.popleft()
            while blocked[lane] and len(fifo[lane]) + len(frees) < ROUTER_FIFO:
                time, kind, frame, key = blocked[lane].popleft()
                fifo[lane].append((cycle + CROSSING_CYCLES, kind, frame, key, now))
        while True:
            if injected and (not pending or injected[0][:3] < pending[0][:3]):
                if injected[0][0] > now:
                    break
                time, lane, _, kind, frame, key = heapq.heappop(injected)
            elif pending and pending[0][0] <= now:
                time, lane, _, kind, frame, key = pending.popleft()
            else:
                break
            frees = fifo_frees[lane]
            while frees and frees[0] <= time:
                frees.popleft()
            used = len(fifo[lane]) + len(frees)
            fifo_peak[lane] = max(fifo_peak[lane], used + 1)
            if blocked[lane] or used >= ROUTER_FIFO:
                if kind == "hit":
                    dropped.append((lane, frame))
                    continue
                blocked[lane].append((time, kind, frame, key))
                continue
            visible = math.floor(time / CHAIN_NS) + CROSSING_CYCLES
            fifo[lane].append((visible, kind, frame, key, time))

        # sram returns
        while read_pipe and read_pipe[0][0] <= cycle:
            _, key = read_pipe.popleft()
            table[key].ready = True
        while write_pipe and write_pipe[0][0] <= cycle:
            _, key = write_pipe.popleft()
            table[key].writes -= 1
            release(key)

        # in-order pipeline
        last = pipe[-1]
        if last is not None:
            if last[0] == "end":
                done[(last[1], last[2])] = (cycle * CHAIN_NS, last[5])
            elif last[0] == "stash" and last[3][2] == sweep_length - 1 and returned is not None:
                returned.append((jobs.pop(last[3][1]), now))
        for stage in range(stages - 1, 0, -1):
            pipe[stage] = pipe[stage - 1]
        pipe[0] = None
        computed = pipe[min(2, stages - 1)]
        if computed is not None and computed[0] in ("hit", "word"):
            key = computed[3]
            entry = table[key]
            entry.refs -= 1
            entry.dirty = True
            if not entry.queued:
                entry.queued = True
                writes.append(key)
            if computed[0] == "hit":
                hit_latency.append(cycle - computed[4])
        if queue:
            head = queue[0]
            if head[0] not in ("hit", "word") or table[head[3]].ready:
                pipe[0] = queue.popleft()

        # scheduler: runs of reads, then a run of writes once one is due, and
        # the idle clocks of each turn. As built, a turn to writes that does
        # not follow a read in the clock before issues its first write at once.
        due = len(writes) >= batch or (writes and write_age >= batch_wait)
        spent = None
        write_issued = False
        if turn_left:
            turn_left -= 1
            spent = "turn"
        else:
            if not writing and due and (not reads or run >= batch):
                writing = True
                run = 0
                if current_batch:
                    batch_sizes.append(current_batch)
                current_batch = 0
                if params["turn_read_write"] and (read_last or not params["turn_after_read"]):
                    turn_left = params["turn_read_write"] - 1
                    spent = "turn"
            elif writing and not (writes and (run < batch or not reads)):
                writing = False
                run = 0
                if params["turn_write_read"]:
                    turn_left = params["turn_write_read"] - 1
                    spent = "turn"
            if spent is None and writing:
                key = writes.popleft()
                entry = table[key]
                entry.dirty = False
                entry.queued = False
                entry.writes += 1
                write_pipe.append((cycle + params["write_latency"], key))
                run = min(run + 1, batch)
                write_issued = True
                spent = "write"
            elif spent is None and reads:
                key = reads.popleft()
                read_pipe.append((cycle + params["read_latency"], key))
                run = min(run + 1, batch)
                current_batch += 1
                spent = "read"
        if spent and cycle < cycles:
            busy[spent] += 1
        read_last = spent == "read"
        if writes and not write_issued:
            write_age = min(write_age + 1, batch_wait)
        else:
            write_age = 0
        if trace is not None:
            trace["bus"].append("turn to writes" if spent == "turn" and writing else spent)

        # front end: four lanes and the sweep engine, round robin, held while
        # the in-flight table or the in-order queue is full
        table_hist[min(len(table), table_size)] += 1
        queue_hist[min(len(queue), queue_size)] += 1
        if len(table) >= table_size or len(queue) >= queue_size:
            if cycle < cycles:
                stall_cycles += 1
            yield
            continue
        for step in range(LANES + 1):
            source = (turn_rr + step) % (LANES + 1)
            if source == LANES:
                # 256 words of the slot, paced by the sweep's kind, then the stash sets
                kind = "word" if sweep_step < SWEEP_WORDS else "stash"
                if not sweep_jobs or (kind == "word" and cycle < sweep_next):
                    continue
                serial = sweep_jobs[0]
                beat = (kind, LANES, None, ("sweep", serial, sweep_step), cycle, now)
                if kind == "word":
                    sweep_next = cycle + params["live_pace" if jobs[serial]["live"] else "release_pace"]
                if trace is not None:
                    trace["sweep"].append((cycle, kind, jobs[serial]))
                sweep_step += 1
                if sweep_step == sweep_length:
                    sweep_step = 0
                    sweep_jobs.popleft()
            else:
                if not fifo[source] or fifo[source][0][0] > cycle:
                    continue
                if fifo[source][0][1] == "sweep" and len(sweep_jobs) >= params["sweep_queue"]:
                    if cycle < cycles:
                        sweep_waits += 1
                    continue
                visible, kind, frame, key, written = fifo[source].popleft()
                fifo_frees[source].append(now + BACK_CROSSING_NS)
                beat = (kind, source, frame, key, visible, written)
            turn_rr = (source + 1) % (LANES + 1)
            if beat[0] == "sweep":
                jobs[sweeps_taken] = beat[3] or {"lane": source, "live": False}
                sweep_jobs.append(sweeps_taken)
                sweeps_taken += 1
                sweep_peak = max(sweep_peak, len(sweep_jobs))
                break
            if beat[0] == "marker":
                lane_first[source] = bool(beat[3]) and bool(params["read_skip"])
                lane_used[source].clear()
                break
            if beat[0] in ("hit", "word"):
                key = beat[3]
                if key not in table:
                    # a release sweep word and a hit of a flow's first frame
                    # need no read, unless the frame has used the address
                    if beat[0] == "word":
                        ready = not params["sweep_read"] and not jobs[key[1]]["live"]
                    else:
                        ready = lane_first[source] and key not in lane_used[source]
                        skipped += ready
                    table[key] = Entry(ready=ready)
                    if not ready:
                        reads.append(key)
                if beat[0] == "hit":
                    lane_used[source].add(key)
                table[key].refs += 1
            queue.append(beat)
            break
        yield

    return {
        "sweeps_left": len(sweep_jobs),
        "sweeps_taken": sweeps_taken,
        "sweep_waits": sweep_waits,
        "sweep_peak": sweep_peak,
        "skipped": skipped,
        "dropped": dropped,
        "hit_latency": np.array(hit_latency),
        "done": done,
        "fifo_peak": fifo_peak,
        "table_hist": table_hist,
        "queue_hist": queue_hist,
        "stall_cycles": stall_cycles,
        "busy": busy,
        "cycles": cycles,
        "batch_sizes": np.array(batch_sizes),
    }


# flow tracker of a lane: slots, release points and the sweeps out

class FlowTracker:
    def __init__(self, lane, frames, beats, params, rng, sweep_burst, inject):
        self.lane = lane
        self.frames = frames
        self.beat_times = [beat[0] for beat in beats]
        self.received = [frame["received"] for frame in frames]
        self.inject = inject
        self.limit = params["sweeps_out"]
        self.rule = bool(params["release_points"])
        self.forced = bool(sweep_burst)
        self.points = [release_point(slot, lane, bool(params["release_spread"])) for slot in range(SLOTS)]
        # the run starts long after the session start, each slot somewhere
        # between two release sweeps
        self.advances = [int(rng.integers(point)) for point in self.points]
        self.state = ["free"] * SLOTS
        self.sweep = [None] * SLOTS
        self.due_since = [0.0] * SLOTS
        self.flows = {}
        self.rng = rng
        self.hashes = {}
        self.frame_slot = [None] * len(frames)
        self.sequence = 0
        self.closing = 0
        self.out = 0
        self.due = collections.deque()
        self.events = []
        self.order = 0
        self.injected = 0
        for index, frame in enumerate(frames):
            self.push(frame["received"], "lookup", index)
            self.push(frame["reference"] + PARSER_CLOCKS * SCAN_NS, "end", index)
        self.stats = {"release": 0, "live": 0, "out_peak": 0, "due_peak": 0, "due_overflow": 0, "held_due_peak": 0,
                      "due_wait_max_us": 0.0, "out_us": [], "refused": 0, "no_slot": 0, "closing_peak": 0}

    def push(self, time, kind, data):
        heapq.heappush(self.events, (time, self.order, kind, data))
        self.order += 1

    def free_to_send(self):
        return not self.limit or self.out < self.limit

    def advance(self, now):
        while self.events and self.events[0][0] <= now:
            time, _, kind, data = heapq.heappop(self.events)
            getattr(self, "on_" + kind)(time, data)

    def send(self, time, slot, live):
        job = {"lane": self.lane, "live": live, "slot": slot, "made": time}
        self.out += 1
        self.stats["out_peak"] = max(self.stats["out_peak"], self.out)
        self.stats["live" if live else "release"] += 1
        self.sweep[slot] = "live" if live else "release"

        # the marker goes out between frames, ahead of the first frame whose
        # lookup starts after it
        following = bisect.bisect_right(self.received, time)
        ready = time + SWEEP_PATH_CLOCKS * SCAN_NS
        self.injected += 1
        if following < len(self.frames):
            place = self.frames[following]["marker_beat"]
            before = self.beat_times[place - 1] if place else 0.0
            beat_time = max(before, min(ready, self.beat_times[place]))
        else:
            place = len(self.beat_times)
            beat_time = max(ready, self.beat_times[-1] if self.beat_times else 0.0)
        self.inject(job, beat_time, 2 * place - 1 + self.injected * 1e-6)

    def on_lookup(self, time, index):
        frame = self.frames[index]
        flow = frame["flow"]
        one_frame = flow[0] == "one"
        sequence = self.sequence
        self.sequence += 1
        if CLOSING_PLACES - self.closing < (2 if one_frame else 1):
            self.stats["refused"] += 1
            return
        if not one_frame and flow in self.flows:
            self.closing += 1
            self.stats["closing_peak"] = max(self.stats["closing_peak"], self.closing)
            self.frame_slot[index] = self.flows[flow]["slot"]
            return

        # the first free way of the table whose set has the most free ways
        if one_frame:
            key = (0xFFFF << 48) | (self.lane << 32) | (sequence & 0xFFFFFFFF)
        else:
            key = self.flow_hash(flow)
        chosen, most = None, 0
        for table in range(4):
            base = (table << 8) | (((key >> (6 * table)) & 63) << 2)
            if base >= RESERVED_SLOT:
                continue
            free = [base | way for way in range(4) if self.state[base | way] == "free"]
            if len(free) > most:
                chosen, most = free[0], len(free)
        if chosen is None:
            self.stats["no_slot"] += 1
            return
        self.state[chosen] = "live"
        self.advances[chosen] += 1
        self.closing += 1
        self.stats["closing_peak"] = max(self.stats["closing_peak"], self.closing)
        self.frame_slot[index] = chosen
        if not one_frame:
            self.flows[flow] = {"slot": chosen, "start": 0}

    def flow_hash(self, flow):
        if flow not in self.hashes:
            self.hashes[flow] = int(self.rng.integers(1 << 63)) << 1 | int(self.rng.integers(2))
        return self.hashes[flow]

    def on_end(self, time, index):
        slot = self.frame_slot[index]
        if slot is None:
            return
        frame = self.frames[index]
        if frame["flow"][0] == "one":
            self.state[slot] = "held"
            self.push(time + GRACE_CLOCKS * SCAN_NS, "close", index)
            return
        self.closing -= 1
        flow = self.flows[frame["flow"]]
        epochs = (frame["offset"] + frame["scanned"]) // EPOCH_BYTES
        self.advances[slot] += epochs - frame["offset"] // EPOCH_BYTES
        # a live sweep that finds the lane's sweep out waits for a later frame end
        if epochs - flow["start"] >= LIVE_SWEEP_AT and self.sweep[slot] is None and self.free_to_send():
            self.send(time, slot, True)

    def on_close(self, time, index):
        slot = self.frame_slot[index]
        frame = self.frames[index]
        self.closing -= 1
        if self.rule:
            due = self.advances[slot] >= self.points[slot] or (self.forced and frame["sweep"])
        else:
            due = frame["sweep"]
        if not due:
            self.state[slot] = "free"
            return
        if self.free_to_send():
            self.send(time, slot, False)
            return
        self.sweep[slot] = "due"
        self.due_since[slot] = time
        if len(self.due) < DUE_PLACES:
            self.due.append(slot)
            self.stats["due_peak"] = max(self.stats["due_peak"], len(self.due))
        else:
            self.stats["due_overflow"] += 1
        held = sum(1 for state in self.sweep if state == "due")
        self.stats["held_due_peak"] = max(self.stats["held_due_peak"], held)

    def on_return(self, time, job):
        slot = job["slot"]
        self.out -= 1
        self.stats["out_us"].append((time - job["made"]) / 1e3)
        self.sweep[slot] = None
        if job["live"]:
            for flow in self.flows.values():
                if flow["slot"] == slot:
                    flow["start"] += SWEEP_ADVANCE
        else:
            self.state[slot] = "free"
            self.advances[slot] = 0
        while self.due and self.free_to_send():
            self.send_due(time, self.due.popleft())

    def send_due(self, time, slot):
        if self.sweep[slot] != "due":
            return
        self.stats["due_wait_max_us"] = max(self.stats["due_wait_max_us"], (time - self.due_since[slot]) / 1e3)
        self.send(time, slot, False)

    def on_tick(self, time, data):
        self.push(time, "visit", 0)

    def on_visit(self, time, slot):
        if self.sweep[slot] == "due" and self.free_to_send():
            self.send_due(time, slot)
        if slot + 1 < SLOTS:
            self.push(time + SCAN_VISIT_CLOCKS * SCAN_NS, "visit", slot + 1)

    def summary(self):
        stats = dict(self.stats)
        out = stats.pop("out_us")
        stats["returned"] = len(out)
        stats["out_us_mean_max"] = [round(float(np.mean(out)), 2), round(float(np.max(out)), 2)] if out else None
        stats["held_due_at_end"] = sum(1 for state in self.sweep if state == "due")
        return stats


def tail(values, limit):
    values = np.asarray(values)
    return float((values > limit).mean()) if len(values) else 0.0


def decay(values, start, stop, step):
    """Line fitted to log P(X > x) over a range of x, as slope and intercept."""
    values = np.asarray(values)
    xs, ys = [], []
    for x in np.arange(start, stop, step):
        p = (values > x).mean()
        if p > 0:
            xs.append(x)
            ys.append(math.log(p))
    if len(xs) < 3:
        return None
    slope, intercept = np.polyfit(xs, ys, 1)
    return float(slope), float(intercept)


def run(profile_name, seed, duration_ns, line_bytes_per_hit, params, skew, hot_unit=None, sweep_burst=0):
    rng = np.random.default_rng(seed)
    extra_rng = np.random.default_rng([seed, 1])
    profile = PROFILES[profile_name]
    dynamic = bool(params["sweeps_out"] or params["release_points"])
    lanes = []
    lane_beats = []
    queue_peak = 0
    verifier_drops = 0
    for lane in range(LANES):
        frames = make_lane(rng, extra_rng, profile, lane, duration_ns, line_bytes_per_hit, params["carry"],
                           hot_unit, sweep_burst)
        if skew:
            for frame in frames:
                frame["hits"] = [(p, k, u if k & (1 << 23) else int(rng.random() >= skew))
                                 for p, k, u in frame["hits"]]
        beats, peak, drops = verifier_lane(rng, extra_rng, frames, not dynamic)
        queue_peak = max(queue_peak, peak)
        verifier_drops += drops
        lanes.append(frames)
        lane_beats.append(beats)

    # both units and the four flow trackers in step, one chain clock at a time
    injected = [[] for _ in range(UNITS)]
    returned = [[] for _ in range(UNITS)]
    returns = collections.defaultdict(list)

    def inject(job, time, seq):
        for unit in range(UNITS):
            heapq.heappush(injected[unit], (time + SCAN_NS, job["lane"], seq, "sweep", None, job))

    trackers = []
    if dynamic:
        slot_rng = np.random.default_rng([seed, 2])
        trackers = [FlowTracker(lane, lanes[lane], lane_beats[lane], params, slot_rng, sweep_burst, inject)
                    for lane in range(LANES)]
        # idle scans, one per tick counted from the start of the run
        for tick in range(1, int(duration_ns / (TICK_CLOCKS * SCAN_NS)) + 1):
            for tracker in trackers:
                tracker.push(tick * TICK_CLOCKS * SCAN_NS, "tick", None)
    steps = [run_unit(unit, lane_beats, params, duration_ns, injected[unit],
                      returned[unit] if dynamic else None) for unit in range(UNITS)]
    units = [None] * UNITS
    cycle = 0
    while not all(units):
        now = cycle * CHAIN_NS
        for tracker in trackers:
            if tracker.events and tracker.events[0][0] <= now:
                tracker.advance(now)
        for unit, step in enumerate(steps):
            try:
                next(step)
            except StopIteration as stop:
                units[unit] = stop.value
        for unit in range(UNITS):
            for job, time in returned[unit]:
                returns[id(job)].append(time)
                if len(returns[id(job)]) == UNITS:
                    trackers[job["lane"]].push(max(returns.pop(id(job))) + BACK_CROSSING_NS, "return", job)
            returned[unit].clear()
        cycle += 1

    hits = sum(len(f["hits"]) for frames in lanes for f in frames)
    line_bytes = sum(f["size"] + 20 for frames in lanes for f in frames)
    frame_latency = []
    chain_latency = []
    verifier_latency = []
    for lane, frames in enumerate(lanes):
        for index, frame in enumerate(frames):
            results = [unit["done"].get((lane, index)) for unit in units]
            if any(r is None for r in results):
                continue
            finish = max(r[0] for r in results)
            frame_latency.append(finish + RETURN_NS - frame["reference"])
            chain_latency.extend(r[0] - r[1] for r in results)
            verifier_latency.append(frame["verifier_end"] - frame["reference"])
    # a frame with no result by the end of the run is long past its deadline
    frame_count = sum(len(frames) for frames in lanes)
    measured = len(frame_latency)
    late = int((np.array(frame_latency) > DEADLINE_NS).sum()) + frame_count - measured

    # a dropped hit flags its flow from its frame on
    lost = collections.Counter()
    for lane, frames in enumerate(lanes):
        for index, frame in enumerate(frames):
            lost[(lane, index)] += frame["verifier_drops"]
    for unit in units:
        lost.update(unit["dropped"])
    flagged_from = {}
    for (lane, index), count in sorted(lost.items()):
        flow = (lane, lanes[lane][index]["flow"])
        if count and flow not in flagged_from:
            flagged_from[flow] = index
    flagged_frames = sum(1 for lane, frames in enumerate(lanes) for index, frame in enumerate(frames)
                         if flagged_from.get((lane, frame["flow"]), len(frames)) <= index)

    # skip the first 20 us while the queues fill
    warm = int(len(frame_latency) * 20e3 / duration_ns)
    frame_latency = np.array(frame_latency[warm:])
    chain_latency = np.array(chain_latency)
    result = {
        "profile": profile_name,
        "seed": seed,
        "duration_us": duration_ns / 1e3,
        "line_bytes_per_hit": line_bytes / max(hits, 1),
        "hits": hits,
        "frames": int(sum(len(frames) for frames in lanes)),
        "verifier_queue_peak": queue_peak,
        "verifier_drops": verifier_drops,
        "router_drops": sum(len(u["dropped"]) for u in units),
        "hits_dropped": sum(lost.values()),
        "flows_flagged": len(flagged_from),
        "frames_flagged": flagged_frames,
        "frames_measured": measured,
        "late_frames": late,
        "late_share": late / frame_count,
        "first_frames": sum(f["first"] for frames in lanes for f in frames),
        "carried_bytes_mean": float(np.mean([f["carry"] for frames in lanes for f in frames])),
        "reads_skipped": [u["skipped"] for u in units],
        "sweep_queue_peak": max(u["sweep_peak"] for u in units),
        "router_fifo_peak": max(max(u["fifo_peak"]) for u in units),
        "table_peak": max(int(np.nonzero(u["table_hist"])[0].max()) for u in units),
        "queue_peak": max(int(np.nonzero(u["queue_hist"])[0].max()) for u in units),
        "stall_share": [u["stall_cycles"] / u["cycles"] for u in units],
        "sweeps": [u["sweeps_taken"] for u in units],
        "sweeps_left": [u["sweeps_left"] for u in units],
        "sweep_wait_cycles": [u["sweep_waits"] for u in units],
        "sram_load": [(u["busy"]["read"] + u["busy"]["write"]) / u["cycles"] for u in units],
        "sram_busy": [sum(u["busy"].values()) / u["cycles"] for u in units],
        "mean_batch": [float(u["batch_sizes"].mean()) if len(u["batch_sizes"]) else 0.0 for u in units],
        "hit_latency_ns_p50_p99_max": [
            float(np.percentile(np.concatenate([u["hit_latency"] for u in units]), q)) * CHAIN_NS
            for q in (50, 99)] + [float(max(u["hit_latency"].max() for u in units)) * CHAIN_NS],
        "chain_ns_p50_p99_p9999_max": [float(np.percentile(chain_latency, q))
                                       for q in (50, 99, 99.99)] + [float(chain_latency.max())],
        "chain_over_600ns": tail(chain_latency, 600.0),
        "chain_tail": {str(x): tail(chain_latency, float(x)) for x in range(200, 901, 50)},
        "frame_tail": {str(x): tail(frame_latency, float(x)) for x in range(900, 1601, 50)},
        "frame_ns_p50_p99_p9999_max": [float(np.percentile(frame_latency, q))
                                       for q in (50, 99, 99.99)] + [float(frame_latency.max())],
        "frame_over_deadline": tail(frame_latency, DEADLINE_NS),
        "verifier_end_ns_max": float(np.max(verifier_latency)),
        "chain_decay_per_100ns": None,
        "flow_trackers": [tracker.summary() for tracker in trackers],
    }
    fit = decay(chain_latency, 300.0, max(float(np.percentile(chain_latency, 99.99)), 400.0), 25.0)
    if fit:
        slope, intercept = fit
        result["chain_decay_per_100ns"] = math.exp(slope * 100.0)
        result["chain_over_600ns_fit"] = math.exp(intercept + slope * 600.0)
    start = float(np.percentile(frame_latency, 90))
    fit = decay(frame_latency, start, max(float(np.percentile(frame_latency, 99.99)), start + 100.0), 20.0)
    if fit:
        slope, intercept = fit
        result["frame_decay_per_100ns"] = math.exp(slope * 100.0)
        result["frame_over_deadline_fit"] = math.exp(intercept + slope * DEADLINE_NS)
    return result


# clock offset: one lane of back-to-back frames, received faster than sent.
# Time is counted in sixteenths of a byte time of the board oscillator, 25 to
# a scan clock, and the simulation steps one scan clock at a time.

LINE_CLOCK = 25
LINE_BYTE = 16
PREAMBLE = 8 * LINE_BYTE
GAP = 12 * LINE_BYTE
SHORT_GAP = 8 * LINE_BYTE
MAC_BEATS = 41
OUT_BEATS = 4
CROSS_CLOCKS = 3
START_BEATS = 4
SYNC_CLOCKS = 2
QUEUE_CLOCKS = 2
BACKLOG_WORDS = 800
LAG_LIMIT = 600
WAITED_MAX = 31
LAG_MAX = 2047


def drift(size, ppm, verdict_ns, duration_ns, rule="lag", limit=LAG_LIMIT, words=BACKLOG_WORDS):
    scale = 1 + ppm * 0.5e-6
    unit_ns = 0.5 * scale
    rx = LINE_BYTE * (1 - ppm * 0.5e-6) / scale
    beats = (size + 1) // 2
    frames = int(duration_ns / unit_ns / ((size + 20) * rx))
    begin = np.arange(frames) * (size + 20) * rx
    last = begin + (8 + size) * rx
    decided = np.ceil((last + 2 * verdict_ns) / LINE_CLOCK).astype(np.int64)
    beat_bytes = [2] * (beats - 1) + [2 - size % 2]
    start = np.zeros(frames)
    short = np.zeros(frames, dtype=bool)
    read_clock = np.zeros(frames * beats, dtype=np.int64)

    # lane reader and the words it holds
    reader_frame = reader_beat = reads = 0
    head_open = False
    written = 0
    write_frame = write_beat = 0
    held_peak = 0

    # line model of the lane
    handed = sent = 0
    line_open = False
    ends = collections.deque()
    handover = collections.deque([None, None])

    # lag of the oldest decided frame, registered in two steps
    waited_r = ahead_r = lag = 0
    fresh_r = False
    flag = False
    flags = collections.deque([False] * SYNC_CLOCKS)
    first_high = None
    lag_peak = 0

    # transmit mac
    mode = "gap"
    gap_count = GAP
    preamble_left = beat_left = 0
    mac_frame = mac_beat = consumed = 0

    clock = 0
    while mac_frame < frames:
        now = clock * LINE_CLOCK

        # line model: the words handed over, up to the next frame end, where it
        # steps back by the gap so that the gap is sent like data
        stop = ends[0] if ends else handed
        line_idle = not ends and sent == handed
        boundary = bool(ends) and stop - sent < LINE_CLOCK
        if rule == "words":
            flag = written - reads > words
        elif rule == "wait":
            flag = lag > limit
        elif boundary or line_idle:
            flag = lag > limit
        if boundary:
            ends.popleft()
            sent += LINE_CLOCK - (SHORT_GAP if flag else GAP)
        else:
            sent = stop if stop - sent < LINE_CLOCK else sent + LINE_CLOCK
        if flag and first_high is None:
            first_high = clock

        # words handed over, two clocks after their read
        handing = handover.popleft()
        if handing is not None:
            count, is_last = handing
            handed += LINE_BYTE * count + (0 if line_open else PREAMBLE)
            line_open = not is_last
            if is_last:
                ends.append(handed)

        # lag: the oldest decided frame's wait and the line time ahead of it
        forward = reader_frame < frames and decided[reader_frame] + QUEUE_CLOCKS <= clock
        if fresh_r:
            lag = min(waited_r * LINE_CLOCK + ahead_r, LAG_MAX)
        elif rule == "wait":
            lag = lag if forward else 0
        elif line_idle:
            lag = min(lag + LINE_CLOCK, LAG_MAX) if forward else 0
        lag_peak = max(lag_peak, lag)
        fresh_r = forward and not head_open
        if forward:
            waited_r = min(clock - int(decided[reader_frame]), WAITED_MAX)
        ahead_r = 0 if rule == "wait" else min(handed - sent + GAP * len(ends), LAG_MAX)

        # reader
        handover.append(None)
        if forward and reads - consumed < MAC_BEATS + OUT_BEATS:
            read_clock[reads] = clock
            is_last = reader_beat == beats - 1
            handover[-1] = (beat_bytes[reader_beat], is_last)
            reads += 1
            head_open = not is_last
            reader_beat += 1
            if is_last:
                reader_frame += 1
                reader_beat = 0

        # words written by the copy writer
        if rule == "words":
            while write_frame < frames and begin[write_frame] + (10 + 2 * write_beat) * rx <= now:
                written += 1
                write_beat += 1
                if write_beat == beats:
                    write_frame += 1
                    write_beat = 0
            held_peak = max(held_peak, written - reads)

        # mac: the gap, the preamble and the frame, one byte per 16 units
        flags.append(flag)
        short_gap = flags.popleft()
        credit = LINE_CLOCK
        while credit:
            if mode == "gap":
                need = (SHORT_GAP if short_gap else GAP) - gap_count
                if need > 0:
                    step = min(need, credit)
                    gap_count += step
                    credit -= step
                    continue
                available = np.searchsorted(read_clock[:reads], clock - CROSS_CLOCKS, side="right") \
                    if reads else 0
                if available - mac_frame * beats < min(START_BEATS, beats):
                    gap_count += credit
                    credit = 0
                    continue
                start[mac_frame] = now + LINE_CLOCK - credit
                short[mac_frame] = gap_count < GAP
                mode = "preamble"
                preamble_left = PREAMBLE
            elif mode == "preamble":
                step = min(preamble_left, credit)
                preamble_left -= step
                credit -= step
                if not preamble_left:
                    mode = "data"
                    beat_left = LINE_BYTE * beat_bytes[0]
                    mac_beat = 0
            else:
                step = min(beat_left, credit)
                beat_left -= step
                credit -= step
                if beat_left:
                    continue
                consumed += 1
                mac_beat += 1
                if mac_beat == beats:
                    mode = "gap"
                    gap_count = 0
                    mac_frame += 1
                    if mac_frame == frames:
                        break
                else:
                    beat_left = LINE_BYTE * beat_bytes[mac_beat]
        clock += 1

    latency = RECEIVE_NS + (start - last) * unit_ns + TRANSMIT_NS
    over = np.nonzero(latency > 2000.0)[0]
    tail = latency[frames // 2:]
    return {
        "size": size,
        "ppm": ppm,
        "verdict_ns": verdict_ns,
        "rule": rule,
        "limit": limit if rule != "words" else words,
        "frames": frames,
        "latency_max_ns": round(float(latency.max()), 1),
        "latency_last_ns": round(float(latency[-1]), 1),
        "latency_second_half_ns": [round(float(tail.min()), 1), round(float(tail.max()), 1)],
        "bound_passed_ms": round(float(last[over[0]] * unit_ns / 1e6), 3) if len(over) else None,
        "backlog_high_ms": round(first_high * LINE_CLOCK * unit_ns / 1e6, 3) if first_high is not None else None,
        "short_gaps": int(short.sum()),
        "lag_peak_ns": round(lag_peak * unit_ns, 1),
        "held_peak_words": int(held_peak) if rule == "words" else None,
    }


# checks of the revised design's figures, also run with a planted setting

def run_alone(lane_beats, params, cycles):
    trace = {"bus": [], "sweep": []}
    returned = []
    step = run_unit(0, lane_beats, params, cycles * CHAIN_NS, [], returned, trace)
    for _ in step:
        pass
    return trace, returned


def check(params):
    failures = []

    def expect(name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    # settings of the chaining unit and the flow tracker as built
    built = {"turn_read_write": 1, "turn_write_read": 1, "turn_after_read": 1, "release_pace": 8, "live_pace": 24,
             "sweep_queue": 8, "stash_sets": 512, "sweeps_out": 1, "release_points": 1, "release_spread": 1,
             "sweep_read": 0}
    wrong = {name: params[name] for name, value in built.items() if params[name] != value}
    expect("settings", not wrong, f"differ from the design as built: {wrong}" if wrong else "as built")

    # release points: 768 - 4p - lane, the ways of a set 64 apart, its tables
    # 16 apart and the lanes one apart
    spread = bool(params["release_spread"])
    points = {(slot, lane): release_point(slot, lane, spread)
              for slot in range(RESERVED_SLOT) for lane in range(LANES)}
    samples = {(0, 0): 768, (63 << 2, 0): 516, (1 << 8 | 5 << 2 | 2, 1): 768 - 4 * (5 ^ 0b100100) - 1}
    got = {key: points[key] for key in samples}
    expect("release point values", got == samples, f"{got}, expected {samples}")
    low, high = min(points.values()), max(points.values())
    expect("release point range", (low, high) == (513, 768), f"{low} to {high}")
    ways = [sorted(points[(table << 8 | group << 2 | way, 0)] for way in range(4))
            for table in range(4) for group in range(64) if (table << 8 | group << 2) < RESERVED_SLOT]
    spacing = {b - a for w in ways for a, b in zip(w, w[1:])}
    expect("ways of a set", spacing == {64}, f"{len(ways)} sets, the ways' points {sorted(spacing)} apart")
    tables = [sorted(points[(table << 8 | group << 2, 0)] for table in range(4)) for group in range(62)]
    spacing = {b - a for t in tables for a, b in zip(t, t[1:])}
    expect("tables of a set", all(gap and gap % 16 == 0 for gap in spacing),
           f"the tables' points of one set index {sorted(spacing)} apart")
    lanes = {points[(slot, lane)] - points[(slot, 0)] + lane
             for slot in range(RESERVED_SLOT) for lane in range(LANES)}
    expect("lanes", lanes == {0}, f"R(lane) - R(0) + lane takes {sorted(lanes)[:4]}")

    # bus turns: hits on new addresses on every lane keep the bus saturated
    beats = []
    for lane in range(LANES):
        lane_beats = [(0.0, "marker", 0, False, None)]
        lane_beats += [(SCAN_NS * (1 + n), "hit", 0, (lane, n), 0) for n in range(2000)]
        lane_beats.append((SCAN_NS * 2001, "end", 0, None, None))
        beats.append(lane_beats)
    trace, _ = run_alone(beats, params, 2000)
    bus = ["turn" if spent == "turn to writes" else spent for spent in trace["bus"][200:1800]]
    runs = []
    for spent in bus:
        if runs and runs[-1][0] == spent:
            runs[-1][1] += 1
        else:
            runs.append([spent, 1])
    turns = collections.Counter()
    for (before, _), (idle, count), (after, _) in zip(runs, runs[1:], runs[2:]):
        if idle == "turn" and before != after:
            turns[(before, after, count)] += 1
    adjacent = sum(1 for (a, _), (b, _) in zip(runs, runs[1:]) if {a, b} == {"read", "write"})
    accesses = sum(1 for spent in bus if spent in ("read", "write"))
    share = accesses / len(bus)
    expect("idle clock at each turn", adjacent == 0 and set(turns) == {("read", "write", 1), ("write", "read", 1)},
           f"{adjacent} turns without an idle clock, turns seen {dict(turns)}")
    expect("saturated bus", abs(share - 16 / 18) < 0.01, f"{share:.3f} of clocks carry an access (16 / 18 = 0.889)")

    # a turn to writes on an idle bus: a fresh flow's hits read nothing, and
    # their writes start without an idle clock unless a read came just before
    hits = [(SCAN_NS * 5 * (1 + n), "hit", 0, (0, n), 0) for n in range(200)]
    beats = [[(0.0, "marker", 0, True, None)] + hits + [(SCAN_NS * 1005, "end", 0, None, None)], [], [], []]
    trace, _ = run_alone(beats, params, 1200)
    bus = trace["bus"]
    starts = [n for n in range(1, len(bus)) if bus[n] == "write" and bus[n - 1] != "write"]
    idle = [n for n in starts if bus[n - 1] == "turn to writes" and bus[n - 2] != "read"]
    expect("turn to writes on an idle bus", starts and not idle,
           f"{len(idle)} of {len(starts)} write runs wait an idle clock that follows no read")

    # pacing: a release sweep on lane 0 and a live sweep on lane 1, alone
    release = {"lane": 0, "live": False}
    live = {"lane": 1, "live": True}
    beats = [[(0.0, "sweep", 0, release, None)], [(0.0, "sweep", 0, live, None)], [], []]
    trace, returned = run_alone(beats, params, 12000)
    for job, pace in ((release, 8), (live, 24)):
        words = [cycle for cycle, kind, owner in trace["sweep"] if owner is job and kind == "word"]
        stash = [cycle for cycle, kind, owner in trace["sweep"] if owner is job and kind == "stash"]
        gaps = {b - a for a, b in zip(words, words[1:])}
        name = "live" if job["live"] else "release"
        expect(f"{name} pace", len(words) == 256 and gaps == {pace},
               f"{len(words)} words {sorted(gaps)} clocks apart, expected 256 words {pace} apart")
        span = stash[-1] - words[0] if words and stash else None
        returns = [owner for owner, _ in returned if owner is job]
        expect(f"{name} sweep length", len(stash) == 512 and span == 255 * pace + 512 and len(returns) == 1,
               f"{len(stash)} stash sets, {span} clocks from the first word to the last stash set "
               f"({255 * pace + 512} expected), returned {len(returns)} times")

    # one sweep out per lane: 64 slots due in a row on every lane from 1 ms on
    result = run("minimum", 1, 3e6, 9.0, params, 0.0, None, 64)
    out_peak = max(tracker["out_peak"] for tracker in result["flow_trackers"])
    expect("sweeps out per lane", out_peak <= 1, f"at most {out_peak}")
    expect("sweep queue", result["sweep_queue_peak"] <= 4 and not any(result["sweep_wait_cycles"]),
           f"peak {result['sweep_queue_peak']} of {params['sweep_queue']}, "
           f"{sum(result['sweep_wait_cycles'])} clocks of a SWEEP beat waiting")
    expect("burst absorbed", result["hits_dropped"] == 0 and result["late_frames"] == 0,
           f"{result['hits_dropped']} hits dropped, {result['late_frames']} late frames")
    return failures


def apply_settings(params, settings):
    for item in settings:
        name, _, value = item.partition("=")
        if name not in params or not value.isdigit():
            sys.exit(f"bad parameter setting {item}, expected one of {', '.join(params)}=N")
        params[name] = int(value)
    return params


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "check":
        parser = argparse.ArgumentParser(prog="queue_model.py check")
        parser.add_argument("check")
        parser.add_argument("--plant", action="append", default=[], metavar="NAME=VALUE",
                            help="change a setting of the revised design, which some check must then catch")
        args = parser.parse_args()
        failures = check(apply_settings(dict(DESIGNS["revised"]), args.plant))
        print(f"{len(failures)} checks failed" if failures else "every check passed")
        sys.exit(1 if failures else 0)
    if len(sys.argv) > 1 and sys.argv[1] == "drift":
        parser = argparse.ArgumentParser(prog="queue_model.py drift")
        parser.add_argument("drift")
        parser.add_argument("--size", type=int, nargs="+", default=[64, 1518])
        parser.add_argument("--ppm", type=float, default=200.0)
        parser.add_argument("--verdict-ns", type=float, default=DEADLINE_NS)
        parser.add_argument("--ms", type=float, default=15.0)
        parser.add_argument("--rule", choices=("lag", "wait", "words"), default="lag",
                            help="lag of the oldest decided frame with the line model (as built), "
                                 "its wait alone, or the words held")
        parser.add_argument("--limit", type=int, default=LAG_LIMIT,
                            help="lag limit in sixteenths of a byte time")
        parser.add_argument("--threshold", type=int, default=BACKLOG_WORDS, help="words, for --rule words")
        args = parser.parse_args()
        for size in args.size:
            print(json.dumps(drift(size, args.ppm, args.verdict_ns, args.ms * 1e6, args.rule, args.limit,
                                   args.threshold)))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("profile", choices=sorted(PROFILES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--us", type=float, default=2000.0, help="simulated time per lane")
    parser.add_argument("--bytes-per-hit", type=float, default=9.0)
    parser.add_argument("--skew", type=float, default=0.0,
                        help="share of cold hits sent to unit 0 (0 keeps the hash)")
    parser.add_argument("--sweep-burst", type=int, default=0, metavar="N",
                        help="N slots on each lane due for a release sweep at the end of N frames in a row "
                             "from 1 ms on (in place of the random draws when release_points=0)")
    parser.add_argument("--hot-unit", type=int, choices=(0, 1),
                        help="send every hot flow to one unit")
    parser.add_argument("--design", choices=sorted(DESIGNS), default="revised",
                        help="settings to start from, before the revision or revised")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="setting of the chaining unit or the flow trackers, or carry for the parser's "
                             "carried bytes")
    args = parser.parse_args()
    params = apply_settings(dict(DESIGNS[args.design]), args.set)
    if params["release_pace"] < 1 or params["live_pace"] < 1 or params["carry"] > 31:
        sys.exit("release_pace and live_pace must be at least 1 and carry at most 31")
    result = run(args.profile, args.seed, args.us * 1e3, args.bytes_per_hit, params, args.skew,
                 args.hot_unit, args.sweep_burst)
    result["design"] = args.design
    result["params"] = params
    json.dump(result, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
