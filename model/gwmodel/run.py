import os
import time as clock
from dataclasses import dataclass, field

from .chain import FlowState, hits_in_frame
from .classify import classify
from .traffic import PORTS, TrafficError, line_bytes, read_traffic

TICK_NS = 13_107_200
CLEAR_NS = 11_650_844
SESSION_EARLY_NS = 100_000
SESSION_LATE_NS = 1_000_000
IDLE_MARGIN_NS = 50_000
CARRY = 31

# a frame of a closing flow that starts within the first bound after the end
# of the flow's last frame continues it, and after the second starts a new flow
HOLD_JOIN_NS = 4_000
HOLD_NEW_NS = 8_000


@dataclass
class Options:
    idle_timeout_s: float = 30.0
    block_hold_s: float = 120.0
    unscanned: str = "pass"
    clear_us: float = 11650.845


@dataclass
class Flow:
    lane: int
    flow_hash: int
    first_sequence: int
    last_time: int
    one_frame: bool
    frames: int = 0
    scanned: int = 0
    blocked: bool = False
    result: str = "clean"
    state: FlowState = None
    carry: bytes = b""
    closing_end: int = None


@dataclass
class Results:
    events: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    forwarded: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    flows: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    counts: dict = field(default_factory=dict)

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


def ticks(seconds):
    return max(1, round(seconds * 1e9 / TICK_NS))


class Model:
    def __init__(self, table, options=None):
        self.table = table
        self.options = options or Options()
        self.idle_ns = ticks(self.options.idle_timeout_s) * TICK_NS
        self.hold_ns = ticks(self.options.block_hold_s) * TICK_NS
        self.results = Results()
        self.enabled = False
        self.session_start = None
        self.live = [dict() for _ in range(PORTS)]
        self.sequence = [0] * PORTS

    def end_session(self):
        for lane_flows in self.live:
            lane_flows.clear()

    def start_session(self, time):
        self.session_start = time + round(self.options.clear_us * 1000)

    def control(self, record):
        if record.kind == "S":
            if record.value and not self.enabled:
                self.enabled = True
                self.start_session(record.time)
            elif not record.value and self.enabled:
                self.enabled = False
                self.end_session()
        elif record.kind == "R":
            if record.domain == "scan":
                self.sequence = [0] * PORTS
            if record.domain in ("scan", "chain", "host"):
                self.end_session()
                if record.domain == "host":
                    self.enabled = False
                elif self.enabled:
                    self.start_session(record.time)

    def in_session(self, record):
        if not self.enabled:
            return False
        if self.session_start - SESSION_EARLY_NS <= record.time < self.session_start + SESSION_LATE_NS:
            raise TrafficError(record.line, "frame too close to the start of a scan session "
                                            "to tell whether it is scanned")
        return record.time >= self.session_start

    def lookup(self, record, lane, cls, sequence):
        flows = self.live[lane]
        flow = flows.get(cls.flow_hash)
        if flow is not None and flow.closing_end is not None:
            gap = record.time - flow.closing_end
            if gap > HOLD_NEW_NS:
                del flows[cls.flow_hash]
                flow = None
            elif gap >= HOLD_JOIN_NS:
                raise TrafficError(record.line, f"gap of {gap} ns on lane {lane} after a closing flow's last frame "
                                                f"is between {HOLD_JOIN_NS} and {HOLD_NEW_NS} ns")
        elif flow is not None:
            idle = record.time - flow.last_time
            limit = self.hold_ns if flow.blocked else self.idle_ns
            if idle >= limit + TICK_NS + IDLE_MARGIN_NS:
                del flows[cls.flow_hash]
                flow = None
            elif idle >= limit - IDLE_MARGIN_NS:
                raise TrafficError(record.line, f"idle time of {idle} ns on lane {lane} is within a tick "
                                                f"of the {'blocked hold' if flow.blocked else 'idle timeout'}")
        if flow is None:
            flow = Flow(lane, cls.flow_hash, sequence, record.time, cls.one_frame)
            flows[cls.flow_hash] = flow
            self.results.flows[lane].append(flow)
        return flow

    def frame(self, record):
        results = self.results
        lane = record.port
        sequence = self.sequence[lane]
        self.sequence[lane] = (sequence + 1) & 0xFFFFFFFF
        results.count("frames")
        results.count("line_bytes", line_bytes(record.frame))
        broken = record.truncated or "e" in record.flags

        if not self.in_session(record):
            results.count("unscanned")
            cls = classify(record.frame, lane, sequence)
            if self.options.unscanned == "pass" and cls.fcs_ok and not cls.length_error and not broken:
                results.forwarded[lane].append((sequence, record.frame))
            return

        cls = classify(record.frame, lane, sequence)
        flow = self.lookup(record, lane, cls, sequence)

        # the flow's last bytes are scanned again in front of the frame, and a
        # hit wholly inside them was reported with an earlier frame
        carried = flow.carry
        hits = []
        if cls.scanned:
            hits = [hit for hit in hits_in_frame(self.table, carried + cls.scanned) if hit.end > len(carried)]
        results.count("hits", len(hits))
        results.count("scanned_bytes", len(cls.scanned))

        if not flow.blocked and hits:
            if flow.state is None:
                flow.state = FlowState(self.table)
            match = flow.state.feed(hits, flow.scanned - len(carried))
            if match is not None:
                flow.blocked = True
                flow.result = f"match:{match.sig}@{match.end}"
                flow.state = None
                results.events[lane].append((flow.flow_hash, match.sig, match.end))

        flow.carry = (carried + cls.scanned)[-CARRY:]
        flow.scanned += len(cls.scanned)
        flow.frames += 1
        flow.last_time = record.time

        dropped = broken or not cls.fcs_ok or cls.length_error is not None or flow.blocked
        if dropped:
            results.count("dropped")
        else:
            results.forwarded[lane].append((sequence, record.frame))

        if flow.one_frame:
            del self.live[lane][cls.flow_hash]
        elif not flow.blocked and (cls.fin_or_rst or flow.closing_end is not None):
            flow.closing_end = record.wire_end
        else:
            flow.closing_end = None

    def run(self, records):
        for record in records:
            if record.kind == "F":
                self.frame(record)
            else:
                self.control(record)
        return self.results


def write_results(results, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "events.txt"), "w") as out:
        for lane, events in enumerate(results.events):
            for flow_hash, sig, end in events:
                out.write(f"E {lane} {flow_hash:016x} {sig} {end}\n")
    with open(os.path.join(directory, "forwarded.txt"), "w") as out:
        for lane, frames in enumerate(results.forwarded):
            for sequence, frame in frames:
                out.write(f"T {lane} {sequence} {frame.hex()}\n")
    with open(os.path.join(directory, "flows.txt"), "w") as out:
        for lane, flows in enumerate(results.flows):
            for flow in flows:
                out.write(f"W {lane} {flow.flow_hash:016x} {flow.first_sequence} {flow.frames} "
                          f"{flow.scanned} {flow.result}\n")
    with open(os.path.join(directory, "summary.txt"), "w") as out:
        out.write("# generated by gwmodel run\n")
        for name, value in summary(results):
            out.write(f"{name} {value}\n")


def summary(results):
    counts = dict(results.counts)
    counts.setdefault("hits", 0)
    flows = [flow for lane in results.flows for flow in lane]
    rows = [(name, counts.get(name, 0)) for name in
            ("frames", "unscanned", "dropped", "line_bytes", "scanned_bytes", "hits")]
    rows.append(("forwarded", sum(len(lane) for lane in results.forwarded)))
    rows.append(("flows", len(flows)))
    rows.append(("events", sum(len(lane) for lane in results.events)))
    rate = counts.get("line_bytes", 0) / counts["hits"] if counts["hits"] else 0
    rows.append(("line_bytes_per_hit", f"{rate:.3f}"))
    return rows


def run_files(table, traffic_path, out_dir, options):
    started = clock.perf_counter()
    records = read_traffic(traffic_path)
    results = Model(table, options).run(records)
    write_results(results, out_dir)
    return results, clock.perf_counter() - started


def main(argv=None):
    # the run command with the session start delay as an option, for the
    # testbench, which shortens the sram clear
    import argparse
    import sys
    from .compiler import Table
    from .traffic import TrafficError
    parser = argparse.ArgumentParser(prog="gwmodel.run")
    parser.add_argument("--table", required=True)
    parser.add_argument("--traffic", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--idle-timeout-s", type=float, default=30.0)
    parser.add_argument("--block-hold-s", type=float, default=120.0)
    parser.add_argument("--unscanned", choices=("pass", "drop"), default="pass")
    parser.add_argument("--clear-us", type=float, default=11650.845)
    args = parser.parse_args(argv)
    options = Options(args.idle_timeout_s, args.block_hold_s, args.unscanned, args.clear_us)
    try:
        results, seconds = run_files(Table.load(args.table), args.traffic, args.output, options)
    except TrafficError as error:
        print(f"{args.traffic}:{error.line}: {error.message}", file=sys.stderr)
        return 1
    print(" ".join(f"{name} {value}" for name, value in summary(results)) + f" seconds {seconds:.2f}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
