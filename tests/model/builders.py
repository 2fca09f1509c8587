import ipaddress
import re
import struct
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import gwmodel
from gwmodel.__main__ import main as gwmodel_main

MODEL_PATH = str(Path(gwmodel.__file__).resolve().parent.parent)

TCP = 6
UDP = 17
FIN = 0x01
RST = 0x04
PSH = 0x08
ACK = 0x10

IPV4 = 0x0800
IPV6 = 0x86DD
VLAN = 0x8100
QINQ = 0x88A8

EPOCH = 1 << 18
SESSION_NS = 13_000_000

# from the end of a closing flow's last frame to the start of its next frame
HOLD_JOIN_NS = 4_000
HOLD_NEW_NS = 8_000


# frames

def mac(number):
    return bytes([2, 0, 0, 0, 0, number])


def fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


def ethernet(ethertype, body, vlans=(), pad=True, dst=1, src=2):
    frame = mac(dst) + mac(src)
    for tpid, vid in vlans:
        frame += struct.pack("!HH", tpid, vid)
    frame += struct.pack("!H", ethertype) + body
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + fcs(frame)


def tcp(payload=b"", sport=40000, dport=80, flags=ACK | PSH, options=b"", offset=None):
    offset = (20 + len(options)) // 4 if offset is None else offset
    header = struct.pack("!HHIIBBHHH", sport, dport, 1, 0, offset << 4, flags, 0xFFFF, 0, 0)
    return header + options + payload


def udp(payload=b"", sport=40000, dport=53):
    return struct.pack("!HHHH", sport, dport, 8 + len(payload), 0) + payload


def ipv4(protocol, body, src="10.0.0.1", dst="10.0.0.2", options=b"", fragment=0, total=None, ihl=None):
    ihl = (20 + len(options)) // 4 if ihl is None else ihl
    total = 20 + len(options) + len(body) if total is None else total
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, total, 1, fragment, 64, protocol, 0,
                         ipaddress.IPv4Address(src).packed, ipaddress.IPv4Address(dst).packed)
    return header + options + body


def ipv6(next_header, body, src="fd00::1", dst="fd00::2", length=None):
    length = len(body) if length is None else length
    header = struct.pack("!IHBB16s16s", 6 << 28, length, next_header, 64,
                         ipaddress.IPv6Address(src).packed, ipaddress.IPv6Address(dst).packed)
    return header + body


def tcp4(payload=b"", sport=40000, dport=80, flags=ACK | PSH, src="10.0.0.1", dst="10.0.0.2", **ethernet_options):
    return ethernet(IPV4, ipv4(TCP, tcp(payload, sport, dport, flags), src, dst), **ethernet_options)


def udp4(payload=b"", sport=40000, dport=53, src="10.0.0.1", dst="10.0.0.2", **ethernet_options):
    return ethernet(IPV4, ipv4(UDP, udp(payload, sport, dport), src, dst), **ethernet_options)


def tcp6(payload=b"", sport=40000, dport=80, flags=ACK | PSH, src="fd00::1", dst="fd00::2", **ethernet_options):
    return ethernet(IPV6, ipv6(TCP, tcp(payload, sport, dport, flags), src, dst), **ethernet_options)


def udp6(payload=b"", sport=40000, dport=53, src="fd00::1", dst="fd00::2", **ethernet_options):
    return ethernet(IPV6, ipv6(UDP, udp(payload, sport, dport), src, dst), **ethernet_options)


def place(length, pieces, filler=0x2E):
    payload = bytearray([filler]) * length
    for offset, data in pieces.items():
        payload[offset:offset + len(data)] = data
    return bytes(payload)


# flow keys and hashes

def crc64(data):
    crc = (1 << 64) - 1
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = crc >> 63 ^ byte >> bit & 1
            crc = crc << 1 & (1 << 64) - 1
            if feedback:
                crc ^= 0x42F0E1EBA9EA3693
    return crc


def key4(protocol, sport, dport, src="10.0.0.1", dst="10.0.0.2"):
    return (bytes([4, protocol]) + ipaddress.IPv4Address(src).packed + ipaddress.IPv4Address(dst).packed
            + struct.pack("!HH", sport, dport))


def key6(protocol, sport, dport, src="fd00::1", dst="fd00::2"):
    return (bytes([6, protocol]) + ipaddress.IPv6Address(src).packed + ipaddress.IPv6Address(dst).packed
            + struct.pack("!HH", sport, dport))


def hash4(protocol=TCP, sport=40000, dport=80, src="10.0.0.1", dst="10.0.0.2"):
    return crc64(key4(protocol, sport, dport, src, dst))


def hash6(protocol=TCP, sport=40000, dport=80, src="fd00::1", dst="fd00::2"):
    return crc64(key6(protocol, sport, dport, src, dst))


def one_frame_hash(lane, sequence):
    return 0xFFFF000000000000 | lane << 32 | sequence


# traffic files

class Traffic:
    def __init__(self, enable=True, start_ns=SESSION_NS):
        self.lines = []
        self.now = 0
        self.free = [0] * 4
        if enable:
            self.enable(1)
        self.now = start_ns

    def frame(self, port, frame, flags="-"):
        time = max(self.now, self.free[port])
        self.lines.append(f"F {time} {port} {flags} {frame.hex()}")
        self.free[port] = time + (8 + len(frame) + 12) * 8
        self.now = time

    def wait(self, ns):
        self.now += ns

    def after(self, port, ns):
        # the next frame of the port starts ns after the end of its last one
        self.now = self.free[port] - 12 * 8 + ns

    def enable(self, value):
        self.now = max([self.now] + self.free)
        self.lines.append(f"S {self.now} {value}")

    def reset(self, domain, time=None):
        self.now = max([self.now] + self.free) if time is None else time
        self.lines.append(f"R {self.now} {domain}")

    def write(self, path):
        Path(path).write_text("".join(line + "\n" for line in self.lines))


# model runs

def error_line(text):
    found = re.search(r":(\d+):", text)
    return int(found.group(1)) if found else None


@dataclass
class Outcome:
    events: list
    forwarded: list
    flows: list
    ids: dict
    names: dict = field(default_factory=dict)
    table: Path = None

    def __post_init__(self):
        self.names = {number: name for name, number in self.ids.items()}

    def result(self, lane, flow_hash, index=0):
        rows = [row for row in self.flows if row[0] == lane and row[1] == flow_hash]
        return self.named(rows[index][5])

    def named(self, result):
        if result == "clean":
            return "clean"
        found = re.fullmatch(r"match:(\d+)@(\d+)", result)
        return (self.names[int(found.group(1))], int(found.group(2)))

    def named_events(self):
        return [(lane, flow_hash, self.names[sig], end) for lane, flow_hash, sig, end in self.events]


def read_lines(path):
    return Path(path).read_text().splitlines()


def read_sigmap(directory):
    ids = {}
    for line in read_lines(Path(directory) / "sigmap.txt"):
        if line.startswith("#"):
            continue
        number, name = line.split()
        ids[name] = int(number)
    return ids


def read_results(directory, ids):
    events = []
    for line in read_lines(Path(directory) / "events.txt"):
        kind, lane, flow_hash, sig, end = line.split()
        assert kind == "E" and len(flow_hash) == 16, line
        events.append((int(lane), int(flow_hash, 16), int(sig), int(end)))
    forwarded = []
    for line in read_lines(Path(directory) / "forwarded.txt"):
        kind, lane, sequence, text = line.split()
        assert kind == "T", line
        forwarded.append((int(lane), int(sequence), bytes.fromhex(text)))
    flows = []
    for line in read_lines(Path(directory) / "flows.txt"):
        kind, lane, flow_hash, first, frames, scanned, result = line.split()
        assert kind == "W" and len(flow_hash) == 16, line
        flows.append((int(lane), int(flow_hash, 16), int(first), int(frames), int(scanned), result))
    return Outcome(events, forwarded, flows, ids)


class Gateway:
    def __init__(self, root):
        self.root = Path(root)
        self.runs = 0

    def compile(self, signatures):
        self.runs += 1
        folder = self.root / f"run{self.runs}"
        folder.mkdir(parents=True)
        source = folder / "signatures.txt"
        source.write_text(signatures if isinstance(signatures, str) else "\n".join(signatures) + "\n")
        assert gwmodel_main(["compile", str(source), "-o", str(folder / "table")]) == 0, "compile failed"
        return folder

    def run(self, signatures, traffic, *options):
        folder = self.compile(signatures)
        traffic.write(folder / "traffic.txt")
        status = gwmodel_main(["run", "--table", str(folder / "table"), "--traffic", str(folder / "traffic.txt"),
                               "-o", str(folder / "results"), *options])
        assert status == 0, "run failed"
        outcome = read_results(folder / "results", read_sigmap(folder / "table"))
        outcome.table = folder / "table"
        return outcome

    def flow(self, signatures, payloads, *options):
        # one tcp flow on lane 0, one frame per payload
        traffic = Traffic()
        for payload in payloads:
            traffic.frame(0, tcp4(payload))
        outcome = self.run(signatures, traffic, *options)
        assert len(outcome.flows) == 1, outcome.flows
        return outcome.result(0, hash4())


# table images

IMAGES = {"bitmap": ("bitmap.hex", 2048), "bucket": ("bucket.hex", 4096), "meta": ("meta.hex", 8192),
          "bytes": ("bytes.hex", 16384), "gap": ("gap.hex", 8192)}

Q = (0x7928, 0xDFF9, 0x2BB8, 0x3CE0, 0x210B, 0xDEF2, 0x5AB9, 0x862B,
     0x27AF, 0x24DC, 0x404B, 0xB637, 0x92FA, 0x7451, 0x1CDF, 0x73AE,
     0xF3D2, 0x24D5, 0x87B5, 0x895E, 0x29AA, 0x0F97, 0xBD04, 0xFA3E,
     0x90E6, 0xA4C4, 0x3E68, 0xCCD8, 0xA437, 0xD9F9, 0x4FDD, 0xD09F)


def anchor_hash(data):
    word = int.from_bytes(bytes(data), "big")
    value = 0
    for bit in range(32):
        if word >> bit & 1:
            value ^= Q[bit]
    return value


def read_image(path):
    # $readmemh comment lines are allowed, every other line is one word
    words = []
    for line in read_lines(path):
        if line.startswith("//"):
            continue
        assert re.fullmatch(r"[0-9a-f]{8}", line), f"{path}: {line!r}"
        words.append(int(line, 16))
    return words


@dataclass
class Images:
    bitmap: list
    bucket: list
    meta: list
    bytes: list
    gap: list
    ids: dict


def load_images(directory):
    directory = Path(directory)
    words = {name: read_image(directory / file) for name, (file, _) in IMAGES.items()}
    return Images(**words, ids=read_sigmap(directory))


@dataclass
class Entry:
    index: int
    sig: int
    j: int
    last: bool
    last_in_bucket: bool
    pair: int
    chain: int
    length: int
    anchor_offset: int
    data: bytes
    mask: bytes
    word0: int
    word1: int

    @property
    def anchor_hash(self):
        return anchor_hash(self.data[self.anchor_offset:self.anchor_offset + 4])

    @property
    def bucket(self):
        return self.anchor_hash & 0xFFF

    def text(self):
        return "".join("??" if m else f"{d:02x}" for d, m in zip(self.data, self.mask))


def decode_fragments(images):
    entries = []
    for index in range(4096):
        word0, word1 = images.meta[2 * index], images.meta[2 * index + 1]
        if not word1:
            break
        length = (word1 >> 15 & 0x1F) + 1
        pair = word0 & 0x3FFF
        data = bytearray()
        mask = bytearray()
        for k in range(length):
            word = images.bytes[pair + k // 2] >> (9 if k & 1 else 0)
            wildcard = word >> 8 & 1
            data.append(0 if wildcard else word & 0xFF)
            mask.append(wildcard)
        entries.append(Entry(index, word0 >> 21, word0 >> 17 & 0xF, bool(word0 >> 16 & 1), bool(word0 >> 15 & 1),
                             pair, word1 >> 20, length, word1 >> 10 & 0x1F, bytes(data), bytes(mask), word0, word1))
    return entries


def decode_gaps(images, chain, count):
    gaps = []
    for entry in range(chain, chain + count):
        low, high = images.gap[2 * entry], images.gap[2 * entry + 1]
        gaps.append((low & 0xFFFF, low >> 16, high & 1, high >> 1))
    return gaps
