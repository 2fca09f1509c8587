import os
from dataclasses import dataclass, replace

PORTS = 4
PREAMBLE = 8
MIN_GAP = 12
BYTE_NS = 8
CLEAR_NS = 11_650_844
SESSION_EARLY_NS = 100_000
SESSION_LATE_NS = 1_000_000
SESSION_MARGIN_NS = 20_000
TICK_NS = 13_107_200
DOMAINS = ("rx0", "rx1", "rx2", "rx3", "tx", "scan", "chain", "host")
SESSION_RESETS = ("scan", "chain")
REGISTERS = ("FLAG_POLICY", "IDLE_TIMEOUT", "BLOCK_HOLD", "DEADLINE")
SEED_OPTIONS = ("idle_timeout_s", "block_hold_s", "unscanned")

# link outage of a receive port: the clock stops, then runs with the link
# reported down, then with the link up for the 1,024 cycles that the mac
# needs before it receives again
STOP_MIN_NS = 2_000
STOP_MAX_NS = 40_000
RESTART_NS = 2_000
QUALIFY_NS = 8_192
RESUME_MARGIN_NS = 12_000
SNAPSHOT_NS = 400_000


class StimulusError(ValueError):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line = line
        self.message = message


@dataclass
class Record:
    kind: str
    time: int
    line: int
    port: int = 0
    flags: str = "-"
    frame: bytes = b""
    domain: str = ""
    value: int = 0
    ppm: float = 0.0

    @property
    def wire_end(self):
        return self.time + (PREAMBLE + len(self.frame)) * BYTE_NS

    def text(self):
        if self.kind == "F":
            return f"F {self.time} {self.port} {self.flags} {self.frame.hex()}"
        if self.kind == "R":
            return f"R {self.time} {self.domain}"
        if self.kind == "S":
            return f"S {self.time} {self.value}"
        if self.kind == "W":
            return f"W {self.time} {self.domain} {self.value}"
        return f"P {self.time} {self.port} {self.ppm:g}"


def parse_line(text, line):
    fields = text.split(" ")
    kind = fields[0]
    try:
        time = int(fields[1])
        if kind == "F" and len(fields) == 5:
            port = int(fields[2])
            if not 0 <= port < PORTS or (fields[3] != "-" and set(fields[3]) - set("te")):
                raise ValueError
            frame = bytes.fromhex(fields[4])
            if not frame:
                raise ValueError
            return Record("F", time, line, port=port, flags=fields[3], frame=frame)
        if kind == "R" and len(fields) == 3 and fields[2] in DOMAINS:
            return Record("R", time, line, domain=fields[2])
        if kind == "S" and len(fields) == 3 and fields[2] in ("0", "1"):
            return Record("S", time, line, value=int(fields[2]))
        if kind == "P" and len(fields) == 4:
            port = int(fields[2])
            if not 0 <= port < PORTS:
                raise ValueError
            return Record("P", time, line, port=port, ppm=float(fields[3]))
    except (IndexError, ValueError):
        pass
    raise StimulusError(line, f"cannot read record {text[:60]!r}")


def read_traffic(path):
    records = []
    with open(path) as source:
        for line, text in enumerate(source, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            record = parse_line(text, line)
            if records and record.time < records[-1].time:
                raise StimulusError(line, "record before the one above it")
            records.append(record)
    if not any(r.kind == "F" for r in records):
        raise StimulusError(0, f"{path} holds no frame")
    return records


def write_traffic(records, path, comment):
    with open(path, "w") as out:
        out.write(f"# {comment}\n")
        for record in records:
            out.write(record.text() + "\n")


def session_starts(records):
    # index of every record that starts a session, as the model counts them
    enabled = False
    starts = []
    for index, record in enumerate(records):
        if record.kind == "S":
            if record.value and not enabled:
                starts.append(index)
            enabled = bool(record.value)
        elif record.kind == "R" and record.domain in SESSION_RESETS and enabled:
            starts.append(index)
        elif record.kind == "R" and record.domain == "host":
            enabled = False
    return starts


# the wait after every session start shrinks to the simulated clear; the first
# record after the clear keeps the model's margin, and later ones their spacing
def retime(records, clear_ns, source_clear_ns=CLEAR_NS):
    if clear_ns <= SESSION_EARLY_NS + SESSION_MARGIN_NS:
        raise StimulusError(0, f"clear of {clear_ns} ns leaves no room before the session starts")
    starts = set(session_starts(records))
    result = []
    shift = 0
    index = 0
    while index < len(records):
        record = records[index]
        result.append(replace(record, time=record.time - shift))
        if index not in starts:
            index += 1
            continue

        origin, new_origin = record.time, record.time - shift
        index += 1
        early = []
        while index < len(records) and records[index].kind != "S" and not (
                records[index].kind == "R" and records[index].domain in SESSION_RESETS + ("host",)) \
                and records[index].time < origin + source_clear_ns - SESSION_EARLY_NS:
            early.append(records[index])
            index += 1

        # what arrives during the source clear keeps its offset if it fits
        room = clear_ns - SESSION_EARLY_NS - SESSION_MARGIN_NS
        fits = all(item.time - origin + (PREAMBLE + len(item.frame)) * BYTE_NS <= room for item in early)
        scale = 1.0 if fits else room / (source_clear_ns - SESSION_EARLY_NS)
        free = [new_origin] * PORTS
        for item in early:
            time = new_origin + round((item.time - origin) * scale)
            if item.kind == "F":
                time = max(time, free[item.port])
                free[item.port] = time + (PREAMBLE + len(item.frame) + MIN_GAP) * BYTE_NS
                if free[item.port] > new_origin + clear_ns - SESSION_EARLY_NS:
                    raise StimulusError(item.line, "traffic during the clear does not fit the shortened clear")
            result.append(replace(item, time=max(time, result[-1].time)))

        # the first record after the clear lands just past the model's window
        if index < len(records):
            following = records[index]
            wanted = new_origin + clear_ns + SESSION_LATE_NS + SESSION_MARGIN_NS
            if following.time >= origin + source_clear_ns + SESSION_LATE_NS:
                shift = following.time - wanted
            else:
                shift = origin - new_origin
                if following.time - shift < result[-1].time:
                    shift = following.time - result[-1].time
    return result


def sequences(records):
    # sequence of every frame on its lane; a scan reset restarts the count
    count = [0] * PORTS
    result = {}
    for index, record in enumerate(records):
        if record.kind == "F":
            result[index] = count[record.port]
            count[record.port] = (count[record.port] + 1) & 0xFFFFFFFF
        elif record.kind == "R" and record.domain == "scan":
            count = [0] * PORTS
    return result


# frames as (record index, wire bytes, drop) and outages as (start, stop)
def port_events(records, port):
    frames = []
    outages = []
    last = None
    for index, record in enumerate(records):
        if record.kind == "F" and record.port == port:
            wire = PREAMBLE + len(record.frame)
            drop = "t" in record.flags
            frames.append([index, wire, drop])
            last = frames[-1]
        elif record.kind == "R" and record.domain == f"rx{port}":
            if last is not None and records[last[0]].time < record.time <= records[last[0]].wire_end:
                frame = records[last[0]]
                last[1] = min(last[1], (record.time - frame.time) // BYTE_NS)
                last[2] = True
            else:
                outages.append(record.time)

    # every drop becomes an outage that ends before the port's next frame
    starts = sorted([records[i].time + wire * BYTE_NS for i, wire, drop in frames if drop] + outages)
    frame_times = [records[i].time for i, _, _ in frames]
    stops = []
    for start in starts:
        following = [t for t in frame_times if t >= start]
        if following:
            room = following[0] - start - RESTART_NS - QUALIFY_NS - RESUME_MARGIN_NS
            if room < STOP_MIN_NS:
                line = records[next(i for i, _, _ in frames if records[i].time == following[0])].line
                raise StimulusError(line, f"port {port} resumes {following[0] - start} ns after its link "
                                          "drop, too soon for the receive clock to stop and requalify")
            stops.append((start, start + min(STOP_MAX_NS, room)))
        else:
            stops.append((start, start + STOP_MAX_NS // 2))
    return frames, stops


def error_byte(frame):
    return len(frame) // 2


def write_stimulus(records, directory, settings):
    os.makedirs(directory, exist_ok=True)
    numbers = sequences(records)
    end = 0
    with open(os.path.join(directory, "frames.txt"), "w") as index_file:
        for port in range(PORTS):
            frames, stops = port_events(records, port)
            lines = []
            for position, (index, wire, drop) in enumerate(frames):
                record = records[index]
                data = record.frame[:max(0, wire - PREAMBLE)]
                broken = error_byte(data) if "e" in record.flags and data else -1
                lines.append((record.time, 1, f"F {record.time} {position} {broken} {wire} {len(data)} "
                                              + " ".join(f"{b:02x}" for b in data)))
                index_file.write(f"I {port} {position} {numbers[index]} {record.time} "
                                 f"{record.time + wire * BYTE_NS} {int(drop)} {record.flags} "
                                 f"{record.frame.hex()}\n")
                end = max(end, record.time + wire * BYTE_NS)
            for start, stop in stops:
                lines.append((start, 0, f"D {start} {stop}"))
                end = max(end, stop + RESTART_NS + QUALIFY_NS)
            for record in records:
                if record.kind == "P" and record.port == port:
                    lines.append((record.time, 0, f"P {record.time} {round(record.ppm * 1000)}"))
            with open(os.path.join(directory, f"port{port}.txt"), "w") as out:
                for _, _, text in sorted(lines, key=lambda item: (item[0], item[1])):
                    out.write(text + "\n")
                out.write("E\n")

    with open(os.path.join(directory, "settings.txt"), "w") as out:
        for name, value in settings.get("registers", []):
            out.write(f"W 0 {name} {value}\n")
        out.write("E\n")

    # counters are read before a host reset clears them, at a time when the
    # read delays no record that changes the session
    timed = [r for r in records if r.kind in ("S", "W") or (r.kind == "R" and not r.domain.startswith("rx"))]
    entries = [(r.time, 1, r.text()) for r in timed]
    busy = [r.time for r in timed if r.kind == "S" or r.kind == "R" and r.domain in SESSION_RESETS + ("host",)]
    for record in timed:
        if record.kind == "R" and record.domain == "host":
            moment = record.time - SNAPSHOT_NS
            while moment > 0 and any(moment <= t < moment + SNAPSHOT_NS for t in busy if t != record.time):
                moment = min(t for t in busy if moment <= t) - SNAPSHOT_NS
            if moment < 0 or any(moment <= t < record.time for t in busy):
                raise StimulusError(record.line, "no room to read the counters before the host reset")
            entries.append((moment, 0, f"C {moment}"))
    with open(os.path.join(directory, "control.txt"), "w") as out:
        for _, _, text in sorted(entries):
            out.write(text + "\n")
        if timed:
            end = max(end, timed[-1].time)
        out.write(f"E {end}\n")
    return end


def ticks(seconds):
    return max(1, round(seconds * 1e9 / TICK_NS))


# settings of a case from its seed.txt: "registers NAME value ..." before the
# traffic and "writes time NAME value ..." in it, at traffic times
def seed_options(seed):
    options = {key: seed[key] for key in SEED_OPTIONS if key in seed}
    registers = seed.get("registers", "").split()
    writes = seed.get("writes", "").split()
    try:
        if len(registers) % 2 or len(writes) % 3:
            raise ValueError
        options["registers"] = [(registers[k], int(registers[k + 1])) for k in range(0, len(registers), 2)]
        options["writes"] = [(int(writes[k]), writes[k + 1], int(writes[k + 2])) for k in range(0, len(writes), 3)]
    except ValueError:
        raise StimulusError(0, f"cannot read registers {' '.join(registers)!r} or writes {' '.join(writes)!r}") \
            from None
    names = [name for name, _ in options["registers"]] + [name for _, name, _ in options["writes"]]
    unknown = sorted(set(names) - set(REGISTERS))
    if unknown:
        raise StimulusError(0, f"unknown registers {unknown}")
    return options


# register writes travel with the records through the retiming, and the
# model, which has no such record, gets the traffic without them
def with_writes(records, writes):
    merged = list(records)
    for time, name, value in sorted(writes):
        place = next((k for k, r in enumerate(merged) if r.time > time), len(merged))
        merged.insert(place, Record("W", time, 0, domain=name, value=value))
    return merged


def convert(traffic_path, directory, clear_ns, options=None):
    options = options or {}
    records = read_traffic(traffic_path)
    records = retime(with_writes(records, options.get("writes", [])), clear_ns)
    os.makedirs(directory, exist_ok=True)
    retimed = os.path.join(directory, "traffic.txt")
    write_traffic([r for r in records if r.kind != "W"], retimed,
                  f"retimed for a clear of {clear_ns} ns from {traffic_path}")
    registers = [("IDLE_TIMEOUT", ticks(float(options.get("idle_timeout_s", 30)))),
                 ("BLOCK_HOLD", ticks(float(options.get("block_hold_s", 120))))]
    if options.get("unscanned", "pass") == "drop":
        registers.append(("FLAG_POLICY", 15))
    registers += options.get("registers", [])
    write_stimulus(records, directory, {"registers": registers})
    return retimed
