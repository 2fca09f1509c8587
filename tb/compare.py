#!/usr/bin/env python3
import argparse
import os
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gwmodel.classify import classify  # noqa: E402
from gwmodel.run import Model, Options  # noqa: E402
from gwmodel.traffic import TrafficError, read_traffic  # noqa: E402

PORTS = 4
CAUSES = ("QUEUE_OVERFLOW", "STASH_FULL", "LATE", "FLOW_TABLE_FULL",
          "FRAME_BUFFER_FULL", "EVENT_LOST", "STATE_DISCARD", "LINK_LOSS")
CAUSE_BASE = 61
TX_SENT_BASE = 37
TX_LOST_BASE = 38
FRAMES_PER_LANE = 9
LATE_BASE = 95
LANE_COUNTERS = 9
DROPPED_BLOCKED = 5
RX_DROP_BASE = 99
FRAMES_STEP = 9
DOMAINS = ("scan", "chain", "tx", "host")
DEFAULT_LATENCY_NS = 2000
DEFAULT_GAP_BYTES = 8
DEFAULT_LOSS_US = {"scan": (40, 20), "chain": (0, 0), "tx": (20, 10), "host": (0, 0)}
DEFAULT_CUT_US = 20
CUT_MARGIN_NS = 1000
TESTBENCH_KEYS = ("drain", "table_mode", "osc_ppm", "max_time_us", "frames_full", "set")
TESTBENCH_CLEAR_US = 182.044
DROP_CAUSES = ("QUEUE_OVERFLOW", "FLOW_TABLE_FULL")


class CheckError(Exception):
    pass


def counter_id(lane, cause):
    return CAUSE_BASE + 8 * lane + CAUSES.index(cause)


@dataclass
class Scenario:
    no_flags: bool = False
    quiet_lanes: list = field(default_factory=list)
    flags: list = field(default_factory=list)
    boundaries: list = field(default_factory=list)
    losses: dict = field(default_factory=dict)
    cut_us: float = None
    frames_counted: bool = False
    slot_reuse: bool = False
    all_flagged: bool = False
    latency_ns: int = DEFAULT_LATENCY_NS
    raw_latency_ns: int = None
    gap_bytes: int = DEFAULT_GAP_BYTES
    clock_offset_ppm: float = None
    dropped: list = field(default_factory=list)
    blocked_count: bool = False
    settings: dict = field(default_factory=dict)
    receive_drops: bool = False
    drop_lanes: list = field(default_factory=list)


def read_scenario(path):
    scenario = Scenario()
    if path is None:
        return scenario
    if not os.path.exists(path):
        raise CheckError(f"missing scenario file {path}")
    with open(path) as source:
        for number, text in enumerate(source, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            key, rest = words[0], words[1:]
            try:
                if key == "expect_no_flags" and not rest:
                    scenario.no_flags = True
                elif key == "expect_no_flags" and len(rest) == 2 and rest[0] == "lane":
                    scenario.quiet_lanes.append(int(rest[1]))
                elif key == "expect_flag" and len(rest) == 3 and rest[0] in CAUSES and rest[1] == "lane":
                    scenario.flags.append((rest[0], int(rest[2])))
                elif key == "expect_boundary" and len(rest) == 1 and rest[0] in DOMAINS:
                    scenario.boundaries.append(rest[0])
                elif key == "allow_loss" and len(rest) in (1, 3) and rest[0] in DOMAINS:
                    before, after = DEFAULT_LOSS_US[rest[0]] if len(rest) == 1 else map(float, rest[1:])
                    scenario.losses[rest[0]] = (before, after)
                elif key == "allow_cut" and len(rest) in (1, 2) and rest[0] == "tx":
                    scenario.cut_us = float(rest[1]) if len(rest) == 2 else DEFAULT_CUT_US
                elif key == "expect_frames_counted" and not rest:
                    scenario.frames_counted = True
                elif key == "allow_all_flagged" and not rest:
                    scenario.all_flagged = True
                elif key == "allow_receive_drops" and not rest:
                    scenario.receive_drops = True
                elif key == "expect_receive_drop" and len(rest) == 2 and rest[0] == "lane":
                    scenario.receive_drops = True
                    scenario.drop_lanes.append(int(rest[1]))
                elif key == "expect_event_slot_reused" and not rest:
                    scenario.slot_reuse = True
                elif key == "max_latency_ns" and len(rest) == 1:
                    scenario.latency_ns = int(rest[0])
                elif key == "max_raw_latency_ns" and len(rest) == 1:
                    scenario.raw_latency_ns = int(rest[0])
                elif key == "min_gap_bytes" and len(rest) == 1:
                    scenario.gap_bytes = int(rest[0])
                elif key == "expect_clock_offset_ppm" and len(rest) == 1:
                    scenario.clock_offset_ppm = float(rest[0])
                elif key == "expect_dropped" and len(rest) >= 3 and rest[0] == "lane":
                    scenario.dropped += [(int(rest[1]), int(sequence)) for sequence in rest[2:]]
                elif key == "expect_blocked_count" and not rest:
                    scenario.blocked_count = True
                elif key in TESTBENCH_KEYS and len(rest) >= 1:
                    scenario.settings[key] = " ".join(rest)
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {text.strip()!r}") from None
    return scenario


# a missing file, an unknown record or a missing end line is an error
def read_lines(path, kinds, need_end=True):
    if not os.path.exists(path):
        raise CheckError(f"missing file {path}")
    records = []
    ended = False
    with open(path) as source:
        for number, text in enumerate(source, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            if text == "end":
                ended = True
                continue
            words = text.split()
            if ended or words[0] not in kinds:
                raise CheckError(f"{path}:{number}: unexpected line {text[:60]!r}")
            records.append(words)
    if need_end and not ended:
        raise CheckError(f"{path} has no end line, so the simulation did not finish")
    return records


@dataclass
class Frame:
    port: int
    position: int
    sequence: int
    start_ns: int
    end_ns: int
    cut: bool
    flags: str
    data: bytes
    flow: int = 0
    rx_end_ps: int = None
    optional: bool = False
    info: "Info" = None


def read_frames(stimulus):
    ports = [[] for _ in range(PORTS)]
    path = os.path.join(stimulus, "frames.txt")
    if not os.path.exists(path):
        raise CheckError(f"missing file {path}")
    with open(path) as source:
        for number, text in enumerate(source, 1):
            words = text.split()
            if len(words) != 9 or words[0] != "I":
                raise CheckError(f"{path}:{number}: unexpected line")
            port, position, sequence, start, end, cut = map(int, words[1:7])
            frame = Frame(port, position, sequence, start, end, bool(cut), words[7], bytes.fromhex(words[8]))
            frame.flow = classify(frame.data, port, sequence).flow_hash
            ports[port].append(frame)
    if not any(ports):
        raise CheckError(f"{path} lists no frame")
    return ports


def read_expected(expected, frames):
    forwarded = [[] for _ in range(PORTS)]
    cursor = [0] * PORTS
    for words in read_lines(os.path.join(expected, "forwarded.txt"), ("T",), need_end=False):
        lane, sequence, data = int(words[1]), int(words[2]), bytes.fromhex(words[3])
        port = frames[lane]
        while cursor[lane] < len(port) and not (port[cursor[lane]].sequence == sequence
                                                and port[cursor[lane]].data == data):
            cursor[lane] += 1
        if cursor[lane] == len(port):
            raise CheckError(f"model forwards lane {lane} sequence {sequence}, which was never received")
        forwarded[lane].append(port[cursor[lane]])
        cursor[lane] += 1
    events = [[] for _ in range(PORTS)]
    for words in read_lines(os.path.join(expected, "events.txt"), ("E",), need_end=False):
        events[int(words[1])].append((int(words[2], 16), int(words[3]), int(words[4])))
    return forwarded, events


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def match_transmitted(observed, frames, report, cut_moments=()):
    sent = [[] for _ in range(PORTS)]
    unmatched = [[] for _ in range(PORTS)]
    aborted = []
    for port in range(PORTS):
        path = os.path.join(observed, f"transmitted{port}.txt")
        for words in read_lines(path, ("X", "U")):
            if words[0] == "U":
                report.fail(f"port {port} drives an unknown value: {' '.join(words[2:])}")
                continue
            lane, start, end, gap, flags = int(words[1]), int(words[3]), int(words[4]), int(words[5]), words[6]
            data = b"" if words[7] == "-" else bytes.fromhex(words[7])
            if lane != port ^ 1:
                raise CheckError(f"{path}: lane {lane} on port {port}")
            if "p" in flags and not data and on_wire_at(cut_moments, start / 1000, end / 1000):
                report.note(f"lane {lane}: a frame cut in its preamble by the transmit reset at {start // 1000} ns")
                continue
            if "p" in flags:
                report.fail(f"lane {lane} frame at {start // 1000} ns has a bad preamble")
            if "e" in flags:
                aborted.append((lane, start, end))
                continue
            received = frames[lane]
            cursor = sent[lane][-1][0].position + 1 if sent[lane] else 0
            found = next((f for f in received[cursor:] if f.data == data and not f.cut and not receive_dropped(f)),
                         None)
            if found is None:
                lost = next((f for f in received[cursor:] if f.data == data and receive_dropped(f)), None)
                if lost is not None:
                    report.fail(f"lane {lane}: frame {lost.sequence} (position {lost.position}) was dropped at the "
                                f"receive path, but it left at {start // 1000} ns")
                    continue
                earlier = next((f for f in received[:cursor] if f.data == data), None)
                if earlier is not None:
                    report.fail(f"lane {lane}: frame {earlier.sequence} (position {earlier.position}) "
                                f"transmitted again or out of order at {start // 1000} ns")
                    continue
                unmatched[lane].append((start, end, data))
            else:
                sent[lane].append((found, start, end, gap))
    return sent, unmatched, aborted


def read_receive_times(observed, frames):
    for port in range(PORTS):
        by_position = {f.position: f for f in frames[port]}
        for words in read_lines(os.path.join(observed, f"received{port}.txt"), ("Q",)):
            position, end = int(words[1]), int(words[3])
            if position in by_position:
                by_position[position].rx_end_ps = end
        missing = [f.position for f in frames[port] if f.rx_end_ps is None]
        if missing:
            raise CheckError(f"port {port} never played frames {missing[:5]}")


def loss_windows(scenario, resets):
    windows = []
    for domain, asserted, released in resets:
        if domain in scenario.losses:
            before, after = scenario.losses[domain]
            windows.append((domain, asserted - before * 1000, released + after * 1000))
    return windows


def in_window(windows, start, end, domains=DOMAINS):
    return any(domain in domains and start <= high and end >= low for domain, low, high in windows)


# a frame on the wire when a transmit reset is asserted, in ns
# the rest of a cut frame, in 2-byte words at one a scan clock, after the
# reset has crossed into scan_clk
SCAN_PS = 12_500
MAX_FRAME_BYTES = 1_536


def drop_ps(rest_bytes):
    return (max(0, rest_bytes) + 1) // 2 * SCAN_PS + 8 * SCAN_PS


def on_wire_at(moments, start, end):
    return any(start - CUT_MARGIN_NS <= moment <= end + CUT_MARGIN_NS for moment in moments)


def link_drops(stimulus, frames):
    if any(f.cut for port in frames for f in port):
        return True
    path = os.path.join(stimulus, "traffic.txt")
    if not os.path.exists(path):
        raise CheckError(f"missing file {path}")
    with open(path) as source:
        return any(line.startswith("R ") and line.split()[2].startswith("rx") for line in source)


# an optional expected frame may be missing
def compare_lane(lane, expected, observed, report):
    i = j = 0
    lost = 0
    differences = 0
    while i < len(expected) or j < len(observed):
        if i < len(expected) and j < len(observed) and expected[i] is observed[j]:
            i += 1
            j += 1
            continue
        if i < len(expected) and expected[i].optional:
            lost += 1
            i += 1
            continue
        differences += 1
        if differences == 1:
            missing = expected[i] if i < len(expected) and expected[i] not in observed[j:] else None
            extra = observed[j] if j < len(observed) and observed[j] not in expected[i:] else None
            if missing is not None:
                report.fail(f"lane {lane}: frame {missing.sequence} (position {missing.position}, flow "
                            f"{missing.flow:016x}) expected but not forwarded")
            elif extra is not None:
                report.fail(f"lane {lane}: frame {extra.sequence} (position {extra.position}, flow "
                            f"{extra.flow:016x}) forwarded but the model drops it")
            else:
                have, want = observed[j], expected[i]
                report.fail(f"lane {lane}: frame {have.sequence} (flow {have.flow:016x}) forwarded where the "
                            f"model forwards frame {want.sequence} (flow {want.flow:016x}) first")
        # resynchronise on whichever list holds the other's frame later
        if j < len(observed) and observed[j] in expected[i:]:
            i += 1
        elif i < len(expected) and expected[i] in observed[j:]:
            j += 1
        else:
            i += i < len(expected)
            j += j < len(observed)
    if differences > 1:
        report.fail(f"lane {lane}: {differences} differences in forwarded frames in all")
    return lost


def sum_counters(observed):
    totals = defaultdict(int)
    snapshots = []
    for words in read_lines(os.path.join(observed, "counters.txt"), ("N", "C")):
        if words[0] == "N":
            snapshots.append(int(words[2]))
        else:
            totals[int(words[1])] += int(words[2])
    if not snapshots:
        raise CheckError("counters were never read")
    return totals, snapshots


# Counters are cumulative and return to zero at a host reset, so the last
# read before each host reset is added to the last read of the run.
def counter_totals(observed, host_resets):
    segments = {}
    snapshot = None
    for words in read_lines(os.path.join(observed, "counters.txt"), ("N", "C")):
        if words[0] == "N":
            time = int(words[2])
            snapshot = segments[sum(1 for asserted in host_resets if asserted <= time)] = {}
        elif snapshot is None:
            raise CheckError("counters.txt gives a count before its first N line")
        else:
            snapshot[int(words[1])] = int(words[2])
    if not segments:
        raise CheckError("counters were never read")
    totals = defaultdict(int)
    for counts in segments.values():
        for counter, value in counts.items():
            totals[counter] += value
    return totals


def cause_counts(totals):
    return {cause: [totals[counter_id(lane, cause)] for lane in range(PORTS)] for cause in CAUSES}


def late_frames(totals):
    return [totals[LATE_BASE + lane] for lane in range(PORTS)]


def receive_drops(totals):
    return [totals[RX_DROP_BASE + lane] for lane in range(PORTS)]


def one_frame(flow):
    return flow >> 34 == 0xFFFF << 14


@dataclass
class Info:
    lane: int
    sequence: int
    slot: int
    flow: int
    dropped: bool
    time: int


def read_infos(observed):
    infos = [[] for _ in range(PORTS)]
    for words in read_lines(os.path.join(observed, "infos.txt"), ("I",)):
        try:
            if len(words) != 7 or len(words[5]) != 5 or set(words[5]) - {"0", "1"}:
                raise ValueError
            info = Info(int(words[1]), int(words[2]), int(words[3]), int(words[4], 16), words[5][4] == "1",
                        int(words[6]))
        except ValueError:
            raise CheckError(f"infos.txt: cannot read {' '.join(words)!r}") from None
        infos[info.lane].append(info)
    return infos


def receive_dropped(frame):
    return frame.info is not None and frame.info.dropped


def next_place(places, cursor):
    index = bisect_left(places, cursor)
    return places[index] if index < len(places) else None


# The infos of a lane are matched to its frames in order, by flow hash. A
# frame cut by a link drop or near a reset may reach the parser as a
# one-frame flow or not at all, so it needs no info, and after it the
# sequence numbers may start again from another offset.
def take_infos(infos, frames, report):
    untaken = [[] for _ in range(PORTS)]
    for lane in range(PORTS):
        cursor = 0
        offset = 0
        damaged = False
        strays = []
        renumbered = []
        places = defaultdict(list)
        for index, frame in enumerate(frames[lane]):
            places[frame.flow].append(index)
        damaged_places = [k for k, f in enumerate(frames[lane]) if f.cut or f.optional]
        for info in infos[lane]:
            found = [next_place(places.get(info.flow, []), cursor)]
            if one_frame(info.flow):
                found.append(next_place(damaged_places, cursor))
            found = [k for k in found if k is not None]
            if not found:
                strays.append(info)
                continue
            match = min(found)
            for frame in frames[lane][cursor:match + 1]:
                damaged |= frame.cut or frame.optional
            untaken[lane] += [f for f in frames[lane][cursor:match] if not f.cut and not f.optional]
            cursor = match + 1
            frame = frames[lane][match]
            frame.info = info
            shift = (frame.sequence - info.sequence) & 0xFFFFFFFF
            if damaged:
                offset = shift
                damaged = False
            elif shift != offset:
                renumbered.append(frame)
        untaken[lane] += [f for f in frames[lane][cursor:] if not f.cut and not f.optional]
        if renumbered:
            first = renumbered[0]
            report.fail(f"lane {lane}: {len(renumbered)} frame infos carry another sequence than their frame, the "
                        f"first frame {first.sequence} (position {first.position}) with {first.info.sequence}")
        if strays:
            report.fail(f"lane {lane}: {len(strays)} frame infos match no received frame, the first with sequence "
                        f"{strays[0].sequence} and flow {strays[0].flow:016x}")
    return untaken


# positions of the frames that the model scans, from the retimed traffic
def scanned_positions(stimulus, clear_us):
    model = Model(None, Options(clear_us=clear_us))
    positions = [0] * PORTS
    scanned = set()
    try:
        for record in read_traffic(os.path.join(stimulus, "traffic.txt")):
            if record.kind != "F":
                model.control(record)
                continue
            if model.in_session(record):
                scanned.add((record.port, positions[record.port]))
            positions[record.port] += 1
    except (OSError, TrafficError) as error:
        raise CheckError(f"cannot replay the sessions of {stimulus}/traffic.txt: {error}") from None
    return scanned


def dropped_hits(totals):
    return sum(totals[counter_id(lane, cause)] for lane in range(PORTS) for cause in ("QUEUE_OVERFLOW", "STASH_FULL"))


# peak levels from the testbench probes: S domain clocks, L group place peak
# capacity time_ns
def read_queues(observed):
    clocks = {}
    levels = []
    for words in read_lines(os.path.join(observed, "queues.txt"), ("S", "L")):
        try:
            if words[0] == "S" and len(words) == 3:
                clocks[words[1]] = int(words[2])
            elif words[0] == "L" and len(words) == 6:
                levels.append((words[1], words[2], int(words[3]), int(words[4]), int(words[5])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"queues.txt: cannot read {' '.join(words)!r}") from None
    if not levels:
        raise CheckError("queues.txt lists no level")
    return clocks, levels


# peaks of each group in file order (lanes, lanes and units, or units) and
# the group's capacity
def peak_groups(levels):
    groups = {}
    for group, _, peak, capacity, _ in levels:
        peaks, capacities = groups.setdefault(group, ([], set()))
        peaks.append(peak)
        capacities.add(capacity)
    return {group: ("/".join(map(str, peaks)), "/".join(map(str, sorted(capacities))))
            for group, (peaks, capacities) in groups.items()}


# the model drops a frame of good length and FCS only for its blocked flow,
# and the lane's dropped-blocked counter counts each such frame once. A
# flagged flow or an unscanned frame leaves the count open, so the check
# fails on either.
def check_blocked_count(expected, observed, frames, expected_forwarded, flagged, resets, report):
    summary = os.path.join(expected, "summary.txt")
    if not os.path.exists(summary):
        raise CheckError(f"missing file {summary}")
    with open(summary) as source:
        figures = dict(line.split(None, 1) for line in source if line.strip() and not line.startswith("#"))
    if int(figures.get("unscanned", "0")):
        report.fail("the model leaves frames unscanned, so the dropped-blocked count cannot be checked")
        return
    totals = counter_totals(observed, [asserted for domain, asserted, _ in resets if domain == "host"])
    for lane in range(PORTS):
        if any(l == lane for l, _ in flagged):
            report.fail(f"lane {lane} has flagged flows, so its dropped-blocked count cannot be checked")
            continue
        forwarded = {id(f) for f in expected_forwarded[lane]}
        want = 0
        for frame in frames[lane]:
            kind = classify(frame.data, lane, frame.sequence)
            good = kind.fcs_ok and kind.length_error is None and not frame.cut and "e" not in frame.flags
            good = good and not receive_dropped(frame)
            want += good and id(frame) not in forwarded
        have = totals[LANE_COUNTERS * lane + DROPPED_BLOCKED]
        if have != want:
            report.fail(f"lane {lane}: {have} frames counted dropped blocked, the model drops {want}")


def check(args):
    report = Report()
    scenario = read_scenario(args.scenario)
    frames = read_frames(args.stimulus)
    expected_forwarded, expected_events = read_expected(args.expected, frames)
    observed = args.observed

    # simulation health
    log = os.path.join(observed, "sim.log")
    if not os.path.exists(log):
        raise CheckError(f"missing file {log}")
    with open(log) as source:
        text = source.read()
    if "simulation done" not in text:
        raise CheckError("the simulation log has no completion line")
    for line in text.splitlines():
        if line.startswith("ERROR") or line.startswith("%Error") or line.startswith("%Warning: Assert"):
            report.fail(f"simulation: {line.strip()[:160]}")

    read_receive_times(observed, frames)
    resets = []
    boundary = {}
    for words in read_lines(os.path.join(observed, "resets.txt"), ("B",)):
        resets.append((words[1], int(words[2]), int(words[3])))
        boundary.setdefault(words[1], []).append((int(words[3]), " ".join(words[4:])))
    windows = loss_windows(scenario, resets)
    cut_moments = []
    if scenario.cut_us is not None:
        cut_moments = [asserted for domain, asserted, _ in resets if domain == "tx"]

    # frames around a reset may be lost
    for lane in range(PORTS):
        for frame in frames[lane]:
            frame.optional = in_window(windows, frame.start_ns, frame.end_ns)

            # a frame received whole before a transmit reset may have been
            # on the wire or in the transmit FIFO when it came
            if any(moment - scenario.cut_us * 1000 <= frame.end_ns <= moment for moment in cut_moments):
                frame.optional = True
    optional_flows = {(lane, f.flow) for lane in range(PORTS) for f in frames[lane] if f.optional}

    untaken = take_infos(read_infos(observed), frames, report)
    sent, unmatched, aborted = match_transmitted(observed, frames, report, cut_moments)

    # observed forwarded frames in the model's format
    with open(os.path.join(observed, "forwarded.txt"), "w") as out:
        for lane in range(PORTS):
            for frame, _, _, _ in sent[lane]:
                out.write(f"T {lane} {frame.sequence} {frame.data.hex()}\n")

    # a scan or transmit reset may abort the frame on the wire with TX_ER
    for lane, start, end in aborted:
        if any(d in ("scan", "tx") and d in scenario.losses and start / 1000 <= released + 1000
               and end / 1000 >= asserted for d, asserted, released in resets):
            report.note(f"lane {lane}: a frame aborted with TX_ER by a reset at {start // 1000} ns")
        elif on_wire_at(cut_moments, start / 1000, end / 1000):
            report.note(f"lane {lane}: a frame aborted with TX_ER by the transmit reset at {start // 1000} ns")
        else:
            report.fail(f"lane {lane} frame at {start // 1000} ns asserts TX_ER")

    # the rest of a frame cut by a transmit reset is dropped at one word per
    # scan clock from the start of the reset, and the frames behind it leave
    # after that (specification, Sessions and resets)
    drop_ends = defaultdict(list)
    tx_asserted = [asserted * 1000 for d, asserted, _ in resets if d == "tx"]
    for lane, start, end in aborted:
        for asserted in tx_asserted:
            if start <= asserted + 1_000_000 and end >= asserted:
                drop_ends[lane].append((asserted, asserted + drop_ps(MAX_FRAME_BYTES)))
    for lane in range(PORTS):
        for start, end, data in unmatched[lane]:
            received = frames[lane]
            cut = any(f.data.startswith(data) for f in received) and (
                in_window(windows, start / 1000, end / 1000, ("tx",))
                or on_wire_at(cut_moments, start / 1000, end / 1000))
            if cut:
                report.note(f"lane {lane}: a frame cut by the transmit reset at {start // 1000} ns")
                whole = max(len(f.data) for f in received if f.data.startswith(data))
                for asserted in tx_asserted:
                    if start <= asserted + 1_000_000 and end >= asserted - 1_000_000:
                        drop_ends[lane].append((asserted, asserted + drop_ps(whole - len(data))))
            else:
                flow = classify(data, lane, 0).flow_hash if len(data) >= 18 else None
                report.fail(f"lane {lane}: transmitted a frame of {len(data)} bytes at {start // 1000} ns that was "
                            f"never received on port {lane}" + (f" (flow {flow:016x})" if flow is not None else ""))

    # flags: reports into the host bus, and events that the queue lost
    flagged = defaultdict(set)
    flag_times = defaultdict(list)
    for words in read_lines(os.path.join(observed, "flags.txt"), ("G",)):
        lane, flow = int(words[1]), int(words[2], 16)
        causes = set() if words[3] == "-" else set(words[3].split(","))
        if causes - set(CAUSES):
            raise CheckError(f"unknown flag cause in {words}")
        flagged[(lane, flow)] |= causes
    reported_events = []
    slots = defaultdict(set)
    for words in read_lines(os.path.join(observed, "reports.txt"), ("V", "G")):
        lane, flow, time = int(words[1]), int(words[2], 16), int(words[-1])
        if words[0] == "V":
            reported_events.append((lane, flow, int(words[3]), int(words[4]), int(words[5]), time))
            if words[6] != "-":
                flagged[(lane, flow)] |= set(words[6].split(","))
                flag_times[(lane, flow)].append(time)
                if "FLOW_TABLE_FULL" not in words[6].split(","):
                    slots[(lane, int(words[5]))].add(time)
        else:
            flag_times[(lane, flow)].append(time)
            # a frame without a slot sets no sticky bit (host port, Flag bits)
            if "FLOW_TABLE_FULL" not in words[3].split(","):
                slots[(lane, int(words[4]))].add(time)
    drained = Counter()
    observed_events = [[] for _ in range(PORTS)]
    for words in read_lines(os.path.join(observed, "events.txt"), ("E",)):
        lane, flow, sig, end = int(words[1]), int(words[2], 16), int(words[3]), int(words[4])
        observed_events[lane].append((flow, sig, end))
        drained[(lane, flow, sig, end)] += 1
    lost_events = 0
    for lane, flow, sig, end, slot, time in reported_events:
        key = (lane, flow, sig, end)
        if drained[key]:
            drained[key] -= 1
        else:
            lost_events += 1
            flagged[(lane, flow)].add("EVENT_LOST")
            flag_times[(lane, flow)].append(time)
            slots[(lane, slot)].add(time)
    for key, count in drained.items():
        if count:
            report.fail(f"lane {key[0]}: event of flow {key[1]:016x} read from the queue but never reported")

    # a later frame of a flagged flow may be reported without a cause of its
    # own, but some report must name one
    for (lane, flow), causes in sorted(flagged.items()):
        if not causes:
            report.fail(f"lane {lane} flow {flow:016x}: flagged, but no report names a cause")

    # causes must be counted
    totals, snapshots = sum_counters(observed)
    exempt = [(low, high) for domain, low, high in
              [(d, a - 1_000_000, r) for d, a, r in resets if d == "host"]]
    for (lane, flow), causes in sorted(flagged.items()):
        times = flag_times[(lane, flow)]
        if times and all(any(low <= t <= high for low, high in exempt) for t in times):
            continue
        for cause in sorted(causes):
            if totals[counter_id(lane, cause)] == 0:
                report.fail(f"lane {lane} flow {flow:016x} flagged with {cause}, but its counter is zero")

    # sticky bits after the last host reset
    last_host = max([r for d, a, r in resets if d == "host"], default=None)
    sticky = {(int(w[1]), int(w[2])) for w in read_lines(os.path.join(observed, "sticky.txt"), ("K",))}
    for (lane, slot), times in sorted(slots.items()):
        if (last_host is None or max(times) > last_host) and (lane, slot) not in sticky:
            report.fail(f"lane {lane} slot {slot} was flagged, but its sticky bit is clear")
    for lane, slot in sorted(sticky):
        if (lane, slot) not in slots:
            report.fail(f"lane {lane} slot {slot} has its sticky bit set without a flag report")

    # Every frame gets a frame info and counts once, as a frame or, when the
    # info says dropped, as a receive drop. A dropped frame in a session
    # flags its flow. LINK_LOSS needs a frame that a link drop cut.
    drops = receive_drops(totals)
    scanned = scanned_positions(args.stimulus, args.clear_us)
    counted_whole = not any(domain in ("scan", "host") for domain, _, _ in resets)
    for lane in range(PORTS):
        if untaken[lane]:
            first = untaken[lane][0]
            report.fail(f"lane {lane}: {len(untaken[lane])} frames got no frame info, the first frame "
                        f"{first.sequence} (position {first.position})")
        dropped = [f for f in frames[lane] if receive_dropped(f)]
        if dropped and not scenario.receive_drops:
            report.fail(f"lane {lane}: {len(dropped)} frames dropped at the receive path, the first frame "
                        f"{dropped[0].sequence} (position {dropped[0].position}), none allowed")
        for frame in dropped:
            if (lane, frame.position) not in scanned or frame.optional:
                continue
            if not flagged.get((lane, frame.info.flow), set()) & set(DROP_CAUSES):
                report.fail(f"lane {lane}: frame {frame.sequence} (position {frame.position}) was dropped at the "
                            f"receive path in a session, but flow {frame.info.flow:016x} is not flagged with "
                            f"{' or '.join(DROP_CAUSES)}")
        if counted_whole:
            taken = sum(1 for f in frames[lane] if f.info is not None)
            if len(dropped) != drops[lane]:
                report.fail(f"lane {lane}: {len(dropped)} frame infos say dropped, {drops[lane]} counted as "
                            f"receive drops")
            if taken - len(dropped) != totals[FRAMES_STEP * lane]:
                report.fail(f"lane {lane}: {taken - len(dropped)} frame infos of frames not dropped, "
                            f"{totals[FRAMES_STEP * lane]} counted as frames")
        cut = sum(1 for f in frames[lane] if f.cut)
        if totals[counter_id(lane, "LINK_LOSS")] > cut:
            report.fail(f"lane {lane}: {totals[counter_id(lane, 'LINK_LOSS')]} LINK_LOSS flags, but a link drop "
                        f"cut {cut} frames")
    for lane in scenario.drop_lanes:
        if not drops[lane]:
            report.fail(f"no frame dropped at the receive path on lane {lane}")
    skipped = set(flagged)

    # forwarded frames and events of unflagged flows
    summary = []
    for lane in range(PORTS):
        expected = [f for f in expected_forwarded[lane] if (lane, f.flow) not in skipped and not receive_dropped(f)]
        have = [f for f, _, _, _ in sent[lane] if (lane, f.flow) not in skipped]
        lost = compare_lane(lane, expected, have, report)
        if lost and "tx" in scenario.losses and "scan" not in scenario.losses:
            counted = totals[TX_LOST_BASE + 2 * lane]
            if lost > counted:
                report.fail(f"lane {lane}: {lost} frames lost at the transmit reset, {counted} counted")
        if lost and scenario.cut_us is not None:
            counted = totals[TX_LOST_BASE + 2 * lane]
            if lost > counted:
                report.fail(f"lane {lane}: {lost} frames cut at the transmit reset, {counted} counted lost")
        want_events = [e for e in expected_events[lane] if (lane, e[0]) not in skipped]
        got_events = [e for e in observed_events[lane] if (lane, e[0]) not in skipped]
        if want_events != got_events:
            optional = [e for e in want_events if (lane, e[0]) in optional_flows]
            rest = [e for e in want_events if e not in optional]
            if [e for e in got_events if e not in optional] != rest:
                first = next((k for k, (a, b) in enumerate(zip(want_events, got_events)) if a != b),
                             min(len(want_events), len(got_events)))
                want = want_events[first] if first < len(want_events) else None
                got = got_events[first] if first < len(got_events) else None
                show = lambda e: "none" if e is None else f"flow {e[0]:016x} signature {e[1]} end {e[2]}"
                report.fail(f"lane {lane}: event {first} differs: model {show(want)}, design {show(got)}")
        flows = {f for (l, f) in flagged if l == lane}
        summary.append((lane, len(expected), len(have), lost, len(want_events), len(got_events), len(flows)))

    # timing at the ports; a frame that waits for the one before it to
    # leave the port, or for the end of a transmit reset, is charged only
    # from the end of that frame or reset
    latencies = []
    added = []
    tx_resets = [(asserted * 1000, released * 1000) for d, asserted, released in resets if d == "tx"]
    for lane in range(PORTS):
        previous_end = None
        for frame, start, end, gap in sent[lane]:
            raw = (start - frame.rx_end_ps) / 1000
            ready = frame.rx_end_ps if previous_end is None else max(frame.rx_end_ps, previous_end + 64_000)
            for asserted, released in tx_resets:
                if asserted <= start and released > ready:
                    ready = released
            for asserted, dropped in drop_ends[lane]:
                if asserted <= start and dropped > ready:
                    ready = dropped
            extra = (start - ready) / 1000
            latencies.append(raw)
            added.append(extra)
            previous_end = end
            if extra > scenario.latency_ns:
                report.fail(f"lane {lane}: frame {frame.sequence} leaves {extra:.0f} ns after its last byte "
                            f"and the port was free, over {scenario.latency_ns} ns")
            if scenario.raw_latency_ns is not None and raw > scenario.raw_latency_ns:
                report.fail(f"lane {lane}: frame {frame.sequence} leaves {raw:.0f} ns after its last byte, "
                            f"over {scenario.raw_latency_ns} ns")
            if 0 <= gap < scenario.gap_bytes:
                report.fail(f"lane {lane}: gap of {gap} bytes before frame {frame.sequence}")

    # scenario expectations
    if scenario.no_flags and (flagged or lost_events):
        lanes = sorted({lane for lane, _ in flagged})
        report.fail(f"{len(flagged)} flows flagged on lanes {lanes}, none expected")
    for lane in scenario.quiet_lanes:
        count = sum(1 for l, _ in flagged if l == lane)
        if count:
            report.fail(f"{count} flows flagged on lane {lane}, none expected")
    for cause, lane in scenario.flags:
        if not any(l == lane and cause in causes for (l, _), causes in flagged.items()):
            report.fail(f"no flow flagged with {cause} on lane {lane}")
    for domain in scenario.boundaries:
        releases = boundary.get(domain, [])
        if not releases:
            report.fail(f"the {domain} domain was never reset")
        for release, waiting in releases:
            busy = [p for p in range(PORTS) for f in frames[p] if f.start_ns <= release <= f.end_ns]
            pending = any("=" in item and set(item.split("=")[1]) - {"0"} for item in waiting.split())
            if not busy and not pending:
                report.fail(f"nothing was offered to the {domain} domain when its reset ended at {release} ns")
    if scenario.cut_us is not None:
        if not cut_moments:
            report.fail("allow_cut tx, but the tx domain was never reset")
        for lane in range(PORTS):
            counted = totals[TX_SENT_BASE + 2 * lane]
            if counted != len(sent[lane]):
                report.fail(f"lane {lane}: {counted} frames counted as sent, {len(sent[lane])} left whole")
    if scenario.frames_counted:
        if link_drops(args.stimulus, frames):
            raise CheckError("expect_frames_counted needs every link up, and the traffic drops one")
        for lane in range(PORTS):
            counted = totals[FRAMES_PER_LANE * lane]
            if counted + drops[lane] != len(frames[lane]):
                report.fail(f"lane {lane}: {counted} frames and {drops[lane]} receive drops counted, "
                            f"{len(frames[lane])} received")
            causes = totals[counter_id(lane, "LINK_LOSS")]
            flows = sum(1 for (l, _), c in flagged.items() if l == lane and "LINK_LOSS" in c)
            if causes or flows:
                report.fail(f"lane {lane}: {flows} flows flagged with LINK_LOSS ({causes} counted) "
                            "while every link is up")
    if scenario.slot_reuse:
        reused = False
        for lane, flow, sig, end, slot, time in reported_events:
            if any(t > time for t in slots.get((lane, slot), ())):
                reused = True
        infos = os.path.join(observed, "infos.txt")
        if not reused and os.path.exists(infos):
            taken = defaultdict(list)
            for words in read_lines(infos, ("I",)):
                taken[(int(words[1]), int(words[3]))].append((int(words[4], 16), int(words[-1])))
            reused = any(h != flow and t > time for lane, flow, sig, end, slot, time in reported_events
                         for h, t in taken[(lane, slot)])
        if not reused:
            report.fail("no event's slot was taken by another flow before the event was read")
    if scenario.dropped:
        received = {(lane, f.sequence) for lane in range(PORTS) for f in frames[lane]}
        left = {(lane, f.sequence) for lane in range(PORTS) for f, _, _, _ in sent[lane]}
        for lane, sequence in scenario.dropped:
            if (lane, sequence) not in received:
                report.fail(f"lane {lane}: frame {sequence} must be dropped but was never received")
            elif (lane, sequence) in left:
                report.fail(f"lane {lane}: frame {sequence} forwarded, the scenario drops it")
    if scenario.blocked_count:
        check_blocked_count(args.expected, observed, frames, expected_forwarded, flagged, resets, report)
    if scenario.clock_offset_ppm is not None:
        clocks = {w[0]: w for w in read_lines(os.path.join(observed, "clocks.txt"), ("tx_clk",))}
        period = float(clocks["tx_clk"][2]) if "tx_clk" in clocks else 0.0
        if period <= 0:
            report.fail("the transmit clock period was not measured")
        else:
            offset = (8000.0 / period - 1) * 1e6
            if abs(offset - scenario.clock_offset_ppm) > 5:
                report.fail(f"tx_clk runs at {offset:+.1f} ppm, the scenario needs "
                            f"{scenario.clock_offset_ppm:+.1f} ppm")

    # summary
    print("lane  expected  forwarded  lost  events(model/design)  flagged flows  late frames")
    for lane, want, have, lost, want_events, got_events, flows in summary:
        print(f"{lane:4}  {want:8}  {have:9}  {lost:4}  {want_events:9}/{got_events:<10}  {flows:13}  "
              f"{totals[LATE_BASE + lane]:11}")
    if latencies:
        ordered = sorted(latencies)
        print(f"latency max {ordered[-1]:.0f} ns, 99% {ordered[int(0.99 * (len(ordered) - 1))]:.0f} ns, "
              f"mean {sum(ordered) / len(ordered):.0f} ns, past a busy port max {max(added):.0f} ns, "
              f"lost events {lost_events}, counter snapshots {len(snapshots)}")
    for name in ("a", "b"):
        path = os.path.join(observed, f"sram_{name}.txt")
        if os.path.exists(path):
            with open(path) as source:
                figures = dict(line.split() for line in source if line.strip())
            cycles = int(figures.get("cycles", 0)) or 1
            accesses = int(figures.get("reads", 0)) + int(figures.get("writes", 0))
            print(f"sram {name}: {accesses} accesses in {cycles} cycles ({100.0 * accesses / cycles:.1f}%), "
                  f"{figures.get('turnarounds', '?')} read after write")
    try:
        totals_run = counter_totals(observed, [asserted for domain, asserted, _ in resets if domain == "host"])
        raised = [f"{cause} {'/'.join(map(str, lanes))}" for cause, lanes in cause_counts(totals_run).items()
                  if any(lanes)]
        print(f"flags by cause, lanes 0/1/2/3: {', '.join(raised) if raised else 'none'}")
        print(f"late frames {'/'.join(map(str, late_frames(totals_run)))}, dropped hits {dropped_hits(totals_run)}, "
              f"receive drops {'/'.join(map(str, receive_drops(totals_run)))}")
        if os.path.exists(os.path.join(observed, "queues.txt")):
            _, levels = read_queues(observed)
            print("queue peaks " + ", ".join(f"{group} {peaks} of {capacity}"
                                              for group, (peaks, capacity) in peak_groups(levels).items()))
    except CheckError as error:
        print(f"figures unreadable: {error}")
    for note in report.notes:
        print(f"note: {note}")
    for failure in report.failures:
        print(f"FAIL {failure}")
    total_expected = sum(len(f) for f in expected_forwarded)
    compared = sum(row[1] + row[4] for row in summary)
    if total_expected == 0 and not any(expected_events):
        report.fail("the model expects nothing, so the case checks nothing")
        print("FAIL the model expects nothing, so the case checks nothing")
    elif compared == 0 and not (scenario.all_flagged and scenario.flags):
        report.fail("every flow with a result was flagged, so nothing was compared")
        print("FAIL every flow with a result was flagged, so nothing was compared")
    print("compare " + ("passed" if not report.failures else f"failed with {len(report.failures)} problems"))
    return 0 if not report.failures else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare a top-level simulation with the reference model")
    parser.add_argument("--expected", required=True, help="model results")
    parser.add_argument("--stimulus", required=True, help="stimulus written by the converter")
    parser.add_argument("--observed", required=True, help="testbench outputs")
    parser.add_argument("--scenario", help="scenario.txt of the case")
    parser.add_argument("--clear-us", type=float, default=TESTBENCH_CLEAR_US,
                        help="session start delay that the model was run with")
    args = parser.parse_args(argv)
    try:
        return check(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("compare failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
