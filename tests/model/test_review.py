import pytest

from builders import ACK, EPOCH, FIN, HOLD_NEW_NS, RST, SESSION_NS, Traffic, hash4, place, tcp4

SEGMENT = 1460
SECOND = 1_000_000_000


def fragment(seed):
    return bytes((seed * 37 + k * 101) % 251 | 0x80 for k in range(8))


def send(traffic, port, sport, data, cuts=(), flags=ACK):
    edges = sorted(set(cuts) | set(range(0, len(data), SEGMENT)) | {len(data)})
    for start, end in zip(edges, edges[1:]):
        traffic.frame(port, tcp4(data[start:end], sport=sport, flags=flags))


def test_interleaved_flows_gap(gateway):
    near = [fragment(1), fragment(2)]
    far = [fragment(3), fragment(4)]
    signatures = [f"near: {near[0].hex()} {{0-16}} {near[1].hex()}", f"far: {far[0].hex()} {{2000-}} {far[1].hex()}"]
    traffic = Traffic()
    other = 1002

    traffic.frame(0, tcp4(place(200, {192: near[0]}), sport=1001))
    traffic.frame(0, tcp4(place(1200, {}), sport=other))
    traffic.frame(0, tcp4(place(40, {0: near[1]}), sport=1001))

    traffic.frame(0, tcp4(place(100, {92: far[0]}), sport=1003))
    traffic.frame(0, tcp4(place(1200, {}), sport=other))
    traffic.frame(0, tcp4(place(1200, {}), sport=other))
    traffic.frame(0, tcp4(place(40, {0: far[1]}), sport=1003))

    traffic.frame(0, tcp4(place(100, {92: far[0]}), sport=1004))
    traffic.frame(0, tcp4(place(1200, {}), sport=other))
    traffic.frame(0, tcp4(place(1000, {}), sport=1004))
    traffic.frame(0, tcp4(place(1000, {}), sport=1004))
    traffic.frame(0, tcp4(place(40, {0: far[1]}), sport=1004))

    outcome = gateway.run(signatures, traffic)
    assert outcome.named_events() == [(0, hash4(sport=1001), "near", 208), (0, hash4(sport=1004), "far", 2108)]
    assert [(row[1], row[4], outcome.named(row[5])) for row in outcome.flows] == [
        (hash4(sport=1001), 240, ("near", 208)),
        (hash4(sport=other), 4800, "clean"),
        (hash4(sport=1003), 140, "clean"),
        (hash4(sport=1004), 2140, ("far", 2108)),
    ]


def test_epochs(gateway):
    kept, bound, far, least = ([fragment(2 * k), fragment(2 * k + 1)] for k in range(5, 9))
    signatures = [f"kept: {kept[0].hex()} * {kept[1].hex()}",
                  f"bound: {bound[0].hex()} {{60000-65535}} {bound[1].hex()}",
                  f"far: {far[0].hex()} {{0-65535}} {far[1].hex()}",
                  f"least: {least[0].hex()} {{65535-}} {least[1].hex()}"]
    layouts = [
        (place(3 * EPOCH + 6000, {100: kept[0], 3 * EPOCH + 5000: kept[1]}), ("kept", 3 * EPOCH + 5008)),
        (place(EPOCH + 40000, {EPOCH - 30000: bound[0], EPOCH + 35008: bound[1]}), ("bound", EPOCH + 35016)),
        (place(2 * EPOCH + 1000, {100: far[0], 2 * EPOCH + 100: far[1]}), "clean"),
        (place(2 * EPOCH + 1000, {100: least[0], 2 * EPOCH + 100: least[1]}), ("least", 2 * EPOCH + 108)),
    ]
    traffic = Traffic()
    for port, (data, _) in enumerate(layouts):
        send(traffic, port, 3000 + port, data)
    outcome = gateway.run(signatures, traffic)
    for port, (data, expected) in enumerate(layouts):
        assert outcome.result(port, hash4(sport=3000 + port)) == expected
        assert [row[4] for row in outcome.flows if row[0] == port] == [len(data)]


@pytest.mark.parametrize("end", ["fin", "rst", "idle", "session"])
def test_slot_reuse_equal_position(gateway, end):
    first, second = fragment(20), fragment(21)
    signatures = [f"reuse: {first.hex()} {{0-16}} {second.hex()}"]
    options = ()
    traffic = Traffic()
    traffic.frame(0, tcp4(place(100, {92: first}), flags={"fin": FIN | ACK, "rst": RST}.get(end, ACK)))
    if end in ("fin", "rst"):
        traffic.after(0, HOLD_NEW_NS + 1)
    elif end == "idle":
        options = ("--idle-timeout-s", "1")
        traffic.wait(SECOND * 12 // 10)
    elif end == "session":
        traffic.enable(0)
        traffic.wait(SECOND // 100)
        traffic.enable(1)
        traffic.wait(SESSION_NS)
    traffic.frame(0, tcp4(place(92, {})))
    traffic.frame(0, tcp4(place(40, {8: second})))
    outcome = gateway.run(signatures, traffic, *options)
    assert outcome.events == []
    assert [row[3:] for row in outcome.flows] == [(1, 100, "clean"), (2, 132, "clean")]


@pytest.mark.parametrize("flags", [FIN | ACK, RST, FIN | ACK | 0x08])
def test_blocked_flow_survives_fin(gateway, flags):
    first, second = fragment(30), fragment(31)
    signatures = [f"file: {first.hex()} * {second.hex()}"]
    completing = tcp4(place(300, {250: second}))
    traffic = Traffic()
    traffic.frame(0, tcp4(place(300, {10: first})))
    traffic.frame(0, completing)
    traffic.frame(0, tcp4(b"", flags=flags))
    traffic.frame(0, completing)
    traffic.frame(0, tcp4(place(300, {})))
    traffic.wait(SECOND)
    traffic.frame(0, completing)
    outcome = gateway.run(signatures, traffic)
    assert outcome.named_events() == [(0, hash4(), "file", 558)]
    assert [row[1] for row in outcome.forwarded] == [0]
    assert outcome.flows == [(0, hash4(), 0, 6, 1500, "match:0@558")]


def test_renew_first_fragment(gateway):
    first, second = fragment(40), fragment(41)
    signatures = [f"renew: {first.hex()} {{0-10}} {second.hex()}"]
    assert gateway.flow(signatures, [place(40, {0: first, 8: first, 26: second})]) == ("renew", 34)
    assert gateway.flow(signatures, [place(8, {0: first}), place(40, {0: first, 18: second})]) == ("renew", 34)


def test_renew_unbounded(gateway):
    first, middle, last = fragment(42), fragment(43), fragment(44)
    signatures = [f"renew: {first.hex()} * {middle.hex()} {{0-3}} {last.hex()}"]
    data = place(80, {0: first, 10: middle, 40: middle, 50: last})
    assert gateway.flow(signatures, [data]) == ("renew", 58)


def test_epoch_boundary_inside_frame(gateway):
    start = 524_140
    assert start < 2 * EPOCH < start + 260
    pairs = [(fragment(50), fragment(51)), (fragment(52), fragment(53))]
    signatures = [f"bounded: {pairs[0][0].hex()} {{0-200}} {pairs[0][1].hex()}",
                  f"minimum: {pairs[1][0].hex()} {{200-}} {pairs[1][1].hex()}"]
    traffic = Traffic()
    for port, (first, second) in enumerate(pairs):
        data = place(start + 400, {0: first, start + 260: second})
        send(traffic, port, 4000 + port, data, cuts=[start])
    outcome = gateway.run(signatures, traffic)
    assert outcome.result(0, hash4(sport=4000)) == "clean"
    assert outcome.result(1, hash4(sport=4001)) == ("minimum", start + 268)
    assert [row[4] for row in outcome.flows] == [start + 400] * 2


def test_fragment_across_frames(gateway):
    split = bytes(range(0xC0, 0xE0))
    signatures = [f"split: {split.hex()}"]
    data = place(3 * SEGMENT, {1450: split})
    traffic = Traffic()
    send(traffic, 0, 5000, data)
    outcome = gateway.run(signatures, traffic)
    assert outcome.result(0, hash4(sport=5000)) == ("split", 1482)
