from pathlib import Path

import pytest

from builders import (ACK, FIN, HOLD_NEW_NS, RST, SESSION_NS, Traffic, ethernet, hash4, hash6, one_frame_hash, place,
                      tcp4, tcp6, udp4)

WHOLE = bytes(range(0xC0, 0xE0))
LATE_TAIL = bytes.fromhex("f0f1f2f3")
PAIR_A = bytes.fromhex("a1a2a3a4a5a6a7a8")
PAIR_B = bytes.fromhex("b1b2b3b4b5b6b7b8")
SECOND = 1_000_000_000


def split_frames(data, cuts):
    edges = [0] + sorted(cuts) + [len(data)]
    return [data[start:end] for start, end in zip(edges, edges[1:])]


def send(traffic, port, frames, sport=40000):
    for payload in frames:
        traffic.frame(port, tcp4(payload, sport=sport))


def summary(outcome):
    lines = (Path(outcome.table).parent / "results" / "summary.txt").read_text().splitlines()
    return dict(line.split() for line in lines if not line.startswith("#"))


# one fragment cut between two frames

@pytest.mark.parametrize("form", ["plain", "late anchor"])
def test_split_at_every_point(gateway, form):
    if form == "plain":
        signatures = [f"split: {WHOLE.hex()}"]
        piece = WHOLE
    else:
        # 28 wildcards put the anchor at the end, so it lies in the second frame
        signatures = ["split: " + "??" * 28 + LATE_TAIL.hex()]
        piece = WHOLE[:28] + LATE_TAIL
    traffic = Traffic()
    ends = {}
    for cut in range(1, 32):
        sport = 6000 + cut
        lead = cut * 7 % 45
        data = place(lead + 32 + 10, {lead: piece})
        send(traffic, 0, split_frames(data, [lead + cut]), sport)
        ends[sport] = lead + 32
    outcome = gateway.run(signatures, traffic)

    assert outcome.named_events() == [(0, hash4(sport=sport), "split", end) for sport, end in ends.items()]
    assert [row[1] for row in outcome.forwarded] == list(range(0, 62, 2))
    assert summary(outcome)["hits"] == "31"


@pytest.mark.parametrize("segments", [[1] * 32, [5, 1, 3, 1, 10, 12], [2] * 16, [31, 1], [1, 30, 1], [1, 1, 30]],
                         ids=["one byte", "mixed", "two bytes", "31 and 1", "1 30 1", "1 1 30"])
def test_spread_over_frames(gateway, segments):
    lead = 20
    data = place(lead + 32 + 6, {lead: WHOLE})
    cuts = [lead]
    for size in segments[:-1]:
        cuts.append(cuts[-1] + size)
    frames = split_frames(data, cuts)
    traffic = Traffic()
    send(traffic, 0, frames)
    outcome = gateway.run([f"split: {WHOLE.hex()}"], traffic)

    assert outcome.named_events() == [(0, hash4(), "split", lead + 32)]
    assert outcome.flows == [(0, hash4(), 0, len(frames), len(data), f"match:0@{lead + 32}")]
    assert [row[1] for row in outcome.forwarded] == list(range(len(frames) - 1))


def test_two_fragments_spread(gateway):
    # both fragments of a signature are cut, each over three frames
    signatures = [f"pair: {PAIR_A.hex()} {{5}} {PAIR_B.hex()}"]
    data = place(60, {10: PAIR_A, 23: PAIR_B})
    traffic = Traffic()
    send(traffic, 0, split_frames(data, [13, 15, 20, 25, 27]))
    outcome = gateway.run(signatures, traffic)
    assert outcome.named_events() == [(0, hash4(), "pair", 31)]
    assert [row[1] for row in outcome.forwarded] == [0, 1, 2, 3, 4]


def test_carry_through_empty_and_dropped_frames(gateway):
    # a segment without payload leaves the carry alone, and the bytes of a
    # frame with a bad FCS count toward its flow
    traffic = Traffic()
    traffic.frame(0, tcp4(place(30, {20: WHOLE[:10]})))
    traffic.frame(0, tcp4(b"", flags=ACK))
    bad = tcp4(WHOLE[10:20])
    traffic.frame(0, bad[:-1] + bytes([bad[-1] ^ 1]))
    traffic.frame(0, tcp4(WHOLE[20:] + b"...."))
    outcome = gateway.run([f"split: {WHOLE.hex()}"], traffic)
    assert outcome.named_events() == [(0, hash4(), "split", 52)]
    assert outcome.flows == [(0, hash4(), 0, 4, 56, "match:0@52")]
    assert [row[1] for row in outcome.forwarded] == [0, 1]


# the carry belongs to the flow

def test_interleaved_flows(gateway):
    signatures = [f"split: {WHOLE.hex()}"]
    head, tail = WHOLE[:12], WHOLE[12:]
    traffic = Traffic()

    # the flows between the halves end or start with the other half
    traffic.frame(0, tcp4(place(40, {28: head}), sport=7001))
    traffic.frame(0, tcp4(tail + place(20, {}), sport=7002))
    traffic.frame(0, udp4(place(30, {18: head}), sport=7003))
    traffic.frame(0, ethernet(0x88B5, place(46, {0: tail})))
    traffic.frame(0, tcp6(tail + b"..", sport=7004))
    traffic.frame(0, tcp6(place(50, {38: head}), sport=7004))
    traffic.frame(0, tcp4(place(8, {}), sport=7002))
    traffic.frame(0, tcp4(tail + b"....", sport=7001))
    traffic.frame(0, udp4(tail, sport=7003))
    traffic.frame(0, tcp6(tail, sport=7004))

    # the same five-tuple on another lane is another flow
    traffic.frame(2, tcp4(tail + b"....", sport=7001))

    # one-frame flows carry nothing
    traffic.frame(1, ethernet(0x88B5, place(46, {34: head})))
    traffic.frame(1, ethernet(0x88B5, place(46, {0: tail})))

    outcome = gateway.run(signatures, traffic)
    assert sorted(outcome.named_events()) == sorted([
        (0, hash4(sport=7001), "split", 60), (0, hash4(17, sport=7003, dport=53), "split", 50),
        (0, hash6(sport=7004), "split", 92)])
    assert outcome.result(0, hash4(sport=7002)) == "clean"
    assert outcome.result(2, hash4(sport=7001)) == "clean"
    assert [outcome.result(1, one_frame_hash(1, sequence)) for sequence in range(2)] == ["clean", "clean"]


def test_fragment_inside_carry_reported_once(gateway):
    first = bytes.fromhex("d1d2d3d4d5d6d7d8")
    signatures = [f"pair: {first.hex()} * {PAIR_B.hex()}"]
    traffic = Traffic()

    # the first fragment ends 12 bytes before the cut, and at the cut
    data = place(80, {28: first, 44: PAIR_B})
    send(traffic, 0, split_frames(data, [48]), sport=8001)
    data = place(80, {40: first, 52: PAIR_B})
    send(traffic, 0, split_frames(data, [48, 55]), sport=8002)
    outcome = gateway.run(signatures, traffic)

    assert outcome.named_events() == [(0, hash4(sport=8001), "pair", 52), (0, hash4(sport=8002), "pair", 60)]
    assert summary(outcome)["hits"] == "4"


# events that empty the carry

def split_with_event(gateway, event, happens):
    signatures = [f"split: {WHOLE.hex()}"]
    options = ("--idle-timeout-s", "1")
    traffic = Traffic()
    lane = 0 if happens else 1
    flags = {"fin": FIN | ACK, "rst": RST | ACK}.get(event, ACK) if happens else ACK
    traffic.frame(0, tcp4(place(60, {40: WHOLE[:20]}), flags=flags))
    if event in ("fin", "rst"):
        traffic.after(0, HOLD_NEW_NS + 1)
    elif event == "idle":
        traffic.wait(SECOND * (12 if happens else 7) // 10)
    elif event == "receive clock loss":
        traffic.wait(SECOND // 10000)
        traffic.reset(f"rx{lane}")
        traffic.wait(SECOND // 10000)
    elif event in ("link drop", "receive reset inside a frame"):
        other = tcp4(place(400, {}), sport=9000)
        if event == "link drop":
            traffic.frame(lane, other[:200], "t")
        else:
            traffic.frame(lane, other)
            traffic.reset(f"rx{lane}", traffic.now + 1000)
        traffic.wait(SECOND // 5000)
    elif event == "table load":
        traffic.wait(SECOND // 1000)
        if happens:
            traffic.enable(0)
        traffic.wait(SECOND // 100)
        if happens:
            traffic.enable(1)
        traffic.wait(SESSION_NS)
    elif event in ("scan", "chain", "host"):
        traffic.wait(SECOND // 1000)
        if happens:
            traffic.reset(event)
        traffic.wait(SECOND // 100)
        if happens and event == "host":
            traffic.enable(1)
        traffic.wait(SESSION_NS)
    traffic.frame(0, tcp4(WHOLE[20:] + place(10, {})))
    return gateway.run(signatures, traffic, *options)


# a table is loaded outside a session and the traffic file has no record for
# the load, so a table load and a session ended by the enable look the same
@pytest.mark.parametrize("event", ["fin", "rst", "idle", "table load", "scan", "chain", "host"])
def test_fragment_across_event_not_found(gateway, event):
    kept = split_with_event(gateway, event, happens=False)
    assert kept.result(0, hash4()) == ("split", 72)

    emptied = split_with_event(gateway, event, happens=True)
    assert emptied.events == []
    rows = [row for row in emptied.flows if row[1] == hash4()]
    assert [row[3:] for row in rows] == [(1, 60, "clean"), (1, 22, "clean")]


# a receive reset of the lane keeps every flow's carry, whether it comes
# between frames or cuts another flow's frame
@pytest.mark.parametrize("event", ["receive clock loss", "link drop", "receive reset inside a frame"])
def test_fragment_across_lane_reset_found(gateway, event):
    across = split_with_event(gateway, event, happens=True)
    assert across.result(0, hash4()) == ("split", 72)
    rows = [row for row in across.flows if row[1] == hash4()]
    assert [row[3:] for row in rows] == [(2, 82, "match:0@72")]


# hit order at the cut

def test_hit_order_across_frames(gateway):
    # B ends at the cut with its anchor last, and the second A starts inside B
    # and ends in the next frame with an earlier anchor end. A is applied
    # after B, so B advances and C completes. In anchor-end order A would
    # renew first, B would fail its gap and C would find p = 1.
    signatures = ["order: a1a2a3a4" + "??" * 8 + " {0-40} " + "??" * 8 + "b1b2b3b4 * " + WHOLE[:8].hex()]
    first = place(60, {10: bytes.fromhex("a1a2a3a4"), 52: bytes.fromhex("a1a2a3a4"), 56: bytes.fromhex("b1b2b3b4")})
    second = place(30, {25: WHOLE[:5]})
    third = WHOLE[5:8] + place(10, {})
    traffic = Traffic()
    send(traffic, 0, [first, second, third, place(40, {})])
    outcome = gateway.run(signatures, traffic)
    assert outcome.named_events() == [(0, hash4(), "order", 93)]
    assert [row[1] for row in outcome.forwarded] == [0, 1]
    assert summary(outcome)["hits"] == "4"


# gaps across frames

def test_gap_between_split_fragments(gateway):
    signatures = [f"pair: {PAIR_A.hex()} {{10-20}} {PAIR_B.hex()}"]
    traffic = Traffic()
    expected = {}
    for distance in (9, 10, 20, 21):
        start = 30 + 8 + distance
        data = place(start + 30, {30: PAIR_A, start: PAIR_B})
        send(traffic, 0, split_frames(data, [33, start + 6]), sport=2000 + distance)
        expected[distance] = ("pair", start + 8) if 10 <= distance <= 20 else "clean"
    outcome = gateway.run(signatures, traffic)
    assert {distance: outcome.result(0, hash4(sport=2000 + distance)) for distance in expected} == expected


def test_gap_from_fragment_in_carry(gateway):
    # A lies in the carried bytes, B starts in them and ends in the next frame
    signatures = [f"exact: {PAIR_A.hex()} {{3}} {PAIR_B.hex()}", f"loose: {PAIR_B.hex()} {{4-}} {PAIR_A.hex()}"]
    traffic = Traffic()
    send(traffic, 0, split_frames(place(60, {20: PAIR_A, 31: PAIR_B}), [35]), sport=1001)
    send(traffic, 0, split_frames(place(60, {20: PAIR_A, 32: PAIR_B}), [35]), sport=1002)
    send(traffic, 0, split_frames(place(60, {10: PAIR_B, 22: PAIR_A}), [25]), sport=1003)
    send(traffic, 0, split_frames(place(60, {10: PAIR_B, 21: PAIR_A}), [25]), sport=1004)
    outcome = gateway.run(signatures, traffic)
    assert outcome.named_events() == [(0, hash4(sport=1001), "exact", 39), (0, hash4(sport=1003), "loose", 30)]
