import os
import subprocess
import sys

import pytest

from builders import (ACK, FIN, HOLD_JOIN_NS, HOLD_NEW_NS, MODEL_PATH, TCP, UDP, Traffic, error_line, ethernet, hash4,
                      hash6, one_frame_hash, place, tcp4, udp4, udp6)

A = bytes.fromhex("a1a2a3a4")
B = bytes.fromhex("b1b2b3b4")
C = bytes.fromhex("c1c2c3c4c5")
SIGNATURES = "# command line\n\nalpha: a1a2a3a4 {2-10} b1b2b3b4\nbeta: c1c2c3c4c5\n"


def gwmodel(*arguments, cwd):
    environment = dict(os.environ, PYTHONPATH=MODEL_PATH)
    return subprocess.run([sys.executable, "-m", "gwmodel", *map(str, arguments)], cwd=cwd, env=environment,
                          capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module")
def table(tmp_path_factory):
    folder = tmp_path_factory.mktemp("command")
    (folder / "signatures.txt").write_text(SIGNATURES)
    done = gwmodel("compile", "signatures.txt", "-o", "table", cwd=folder)
    assert done.returncode == 0, done.stderr
    return folder / "table"


def test_compile_and_run(tmp_path, table):
    first = tcp4(place(20, {8: A}), sport=1000)
    second = tcp4(place(20, {2: B}), sport=1000)
    third = tcp4(b"tail", sport=1000)
    other = tcp4(place(30, {}), sport=1001)
    six = udp6(place(12, {5: C}), sport=5353)
    arp = ethernet(0x0806, bytes(range(1, 29)))

    traffic = Traffic()
    traffic.frame(0, first)
    traffic.frame(1, six)
    traffic.frame(0, second)
    traffic.frame(2, arp)
    traffic.frame(0, third)
    traffic.frame(0, other)
    traffic.write(tmp_path / "traffic.txt")

    done = gwmodel("run", "--table", table, "--traffic", "traffic.txt", "-o", "results", cwd=tmp_path)
    assert done.returncode == 0, done.stderr
    results = tmp_path / "results"
    assert (results / "events.txt").read_text() == (
        f"E 0 {hash4(TCP, 1000):016x} 0 26\n"
        f"E 1 {hash6(UDP, 5353, 53):016x} 4 10\n")
    assert (results / "forwarded.txt").read_text() == (
        f"T 0 0 {first.hex()}\n"
        f"T 0 3 {other.hex()}\n"
        f"T 2 0 {arp.hex()}\n")
    assert (results / "flows.txt").read_text() == (
        f"W 0 {hash4(TCP, 1000):016x} 0 3 44 match:0@26\n"
        f"W 0 {hash4(TCP, 1001):016x} 3 1 30 clean\n"
        f"W 1 {hash6(UDP, 5353, 53):016x} 0 1 12 match:4@10\n"
        f"W 2 {one_frame_hash(2, 0):016x} 0 1 46 clean\n")
    assert (results / "summary.txt").exists()


def test_compile_error(tmp_path):
    (tmp_path / "signatures.txt").write_text(SIGNATURES + "gamma: a1a2a3 * b1b2b3b4\n")
    done = gwmodel("compile", "signatures.txt", "-o", "table", cwd=tmp_path)
    assert done.returncode != 0
    assert error_line(done.stderr) == 5, done.stderr
    assert not (tmp_path / "table").exists() or not any((tmp_path / "table").iterdir())


FRAME = udp4(b"payload").hex()
LONG = tcp4(place(1400, {})).hex()

BAD_TRAFFIC = {
    "unknown record": (["S 0 1", f"F 13000000 0 - {FRAME}", "X 13100000 0"], 3),
    "port out of range": (["S 0 1", f"F 13000000 0 - {FRAME}", f"F 13100000 4 - {FRAME}"], 3),
    "bad flags": (["S 0 1", f"F 13000000 0 - {FRAME}", f"F 13100000 1 q {FRAME}"], 3),
    "bad hex": (["S 0 1", f"F 13000000 0 - {FRAME}", "F 13100000 1 - 0g1234"], 3),
    "missing hex": (["S 0 1", f"F 13000000 0 - {FRAME}", "F 13100000 1 -"], 3),
    "bad domain": (["S 0 1", f"F 13000000 0 - {FRAME}", "R 13100000 rx4"], 3),
    "bad enable": (["S 0 1", f"F 13000000 0 - {FRAME}", "S 13100000 2"], 3),
    "out of time order": (["S 0 1", f"F 13000000 0 - {FRAME}", f"F 12900000 1 - {FRAME}"], 3),
    "overlapping frames": (["S 0 1", f"F 13000000 0 - {LONG}", f"F 13011000 0 - {FRAME}"], 3),
    "frame at session start": (["# start", "S 0 1", f"F 12000000 0 - {FRAME}"], 3),
}


@pytest.mark.parametrize("name", BAD_TRAFFIC)
def test_bad_traffic_rejected(tmp_path, table, name):
    lines, line = BAD_TRAFFIC[name]
    (tmp_path / "traffic.txt").write_text("".join(text + "\n" for text in lines))
    done = gwmodel("run", "--table", table, "--traffic", "traffic.txt", "-o", "results", cwd=tmp_path)
    assert done.returncode != 0
    assert error_line(done.stderr) == line, done.stderr
    assert not (tmp_path / "results").exists() or not any((tmp_path / "results").iterdir())


@pytest.mark.parametrize("gap", [HOLD_JOIN_NS, 6_000, HOLD_NEW_NS])
def test_gap_in_the_hold_rejected(tmp_path, table, gap):
    closing = tcp4(b"bye", sport=1000, flags=FIN | ACK)
    start = 13_000_000 + (8 + len(closing)) * 8 + gap
    lines = ["S 0 1", f"F 13000000 0 - {closing.hex()}", f"F {start} 0 - {tcp4(b'next', sport=1000).hex()}"]
    (tmp_path / "traffic.txt").write_text("".join(text + "\n" for text in lines))
    done = gwmodel("run", "--table", table, "--traffic", "traffic.txt", "-o", "results", cwd=tmp_path)
    assert done.returncode != 0
    assert error_line(done.stderr) == 3, done.stderr


def test_idle_time_at_timeout_rejected(tmp_path, table):
    # a one-second timeout is 76 ticks, 996.1472 ms
    lines = ["S 0 1", f"F 13000000 0 - {FRAME}", f"F {13000000 + 996_147_200} 0 - {FRAME}"]
    (tmp_path / "traffic.txt").write_text("".join(text + "\n" for text in lines))
    done = gwmodel("run", "--table", table, "--traffic", "traffic.txt", "-o", "results", "--idle-timeout-s", "1",
                   cwd=tmp_path)
    assert done.returncode != 0
    assert error_line(done.stderr) == 3, done.stderr
