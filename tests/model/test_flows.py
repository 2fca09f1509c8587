import pytest

from builders import (ACK, FIN, HOLD_JOIN_NS, HOLD_NEW_NS, IPV4, PSH, RST, SESSION_NS, UDP, Traffic, ethernet, hash4,
                      hash6, ipv4, one_frame_hash, place, tcp4, tcp6, udp, udp4)

A = bytes.fromhex("a1a2a3a4")
B = bytes.fromhex("b1b2b3b4")
PAIR = ["pair: a1a2a3a4 * b1b2b3b4"]
SINGLE = ["single: a1a2a3a4"]
SECOND = 1_000_000_000
OPTIONS = ("--idle-timeout-s", "1", "--block-hold-s", "3")


def with_a(length=20):
    return place(length, {8: A})


def with_b(length=20):
    return place(length, {8: B})


# ends of a flow

@pytest.mark.parametrize("flags", [FIN | ACK, RST, RST | ACK, FIN | PSH | ACK])
@pytest.mark.parametrize("version", [4, 6])
def test_fin_or_rst_ends_flow(gateway, flags, version):
    frame, flow_hash = (tcp4, hash4()) if version == 4 else (tcp6, hash6())
    traffic = Traffic()
    traffic.frame(0, frame(with_a()))
    traffic.frame(0, frame(b"bye", flags=flags))
    traffic.after(0, HOLD_NEW_NS + 1)
    traffic.frame(0, frame(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.events == []
    assert outcome.flows == [(0, flow_hash, 0, 2, 23, "clean"), (0, flow_hash, 2, 1, 20, "clean")]
    assert [row[1] for row in outcome.forwarded] == [0, 1, 2]


def test_fin_in_dropped_frame_ends_flow(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    bad = tcp4(b"bye", flags=FIN | ACK)
    traffic.frame(0, bad[:-1] + bytes([bad[-1] ^ 1]))
    traffic.after(0, HOLD_NEW_NS + 1)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert [row[3:] for row in outcome.flows] == [(2, 23, "clean"), (1, 20, "clean")]


# frames that follow a FIN or RST of their flow

@pytest.mark.parametrize("flags", [FIN | ACK, RST, RST | ACK])
@pytest.mark.parametrize("gap", [0, HOLD_JOIN_NS - 1])
def test_frame_in_the_hold_continues_the_flow(gateway, flags, gap):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(0, tcp4(b"bye", flags=flags))
    traffic.after(0, gap)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.named_events() == [(0, hash4(), "pair", 35)]
    assert outcome.flows == [(0, hash4(), 0, 3, 43, "match:0@35")]
    assert [row[1] for row in outcome.forwarded] == [0, 1]


def test_hold_counts_from_the_last_frame(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a(), flags=FIN | ACK))
    for _ in range(5):
        traffic.after(0, HOLD_JOIN_NS - 500)
        traffic.frame(0, tcp4(b"....."))
    traffic.after(0, HOLD_NEW_NS + 500)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.events == []
    assert outcome.flows == [(0, hash4(), 0, 6, 45, "clean"), (0, hash4(), 6, 1, 20, "clean")]


# the match completes in the FIN frame, and the retransmission and the next
# segment come at once
@pytest.mark.parametrize("flags", [FIN | ACK, RST | ACK])
def test_match_in_fin_frame_drops_the_frames_in_its_hold(gateway, flags):
    signature = bytes.fromhex("5a5b5c5d5e5f6061")
    completing = tcp4(place(80, {30: signature}), flags=flags)
    traffic = Traffic()
    traffic.frame(0, tcp4(place(100, {})))
    traffic.frame(0, completing)
    traffic.frame(0, completing)
    traffic.frame(0, tcp4(place(60, {}), flags=ACK))
    traffic.after(0, HOLD_NEW_NS + 1)
    traffic.frame(0, tcp4(place(60, {}), flags=ACK))
    outcome = gateway.run(["fin: 5a5b5c5d5e5f6061"], traffic)
    assert outcome.named_events() == [(0, hash4(), "fin", 138)]
    assert outcome.flows == [(0, hash4(), 0, 5, 380, "match:0@138")]
    assert [row[1] for row in outcome.forwarded] == [0]


def test_match_in_the_hold_keeps_the_flow(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a(), flags=FIN | ACK))
    traffic.frame(0, tcp4(with_b()))
    traffic.after(0, HOLD_NEW_NS + 1)
    traffic.frame(0, tcp4(b"blocked", flags=FIN | ACK))
    traffic.after(0, HOLD_NEW_NS + 1)
    traffic.frame(0, tcp4(b"still"))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.flows == [(0, hash4(), 0, 4, 52, "match:0@32")]
    assert [row[1] for row in outcome.forwarded] == [0]


def test_one_frame_flow_ends_with_its_frame(gateway):
    traffic = Traffic()
    traffic.frame(1, ethernet(IPV4, ipv4(UDP, udp(with_a()), fragment=0x2000)))
    traffic.frame(1, ethernet(IPV4, ipv4(UDP, udp(with_b()), fragment=0x2000)))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.events == []
    assert [row[:4] for row in outcome.flows] == [(1, one_frame_hash(1, 0), 0, 1), (1, one_frame_hash(1, 1), 1, 1)]


def test_fin_frame_is_scanned(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(0, tcp4(with_b(), flags=FIN | ACK))
    traffic.frame(0, tcp4(with_a(), flags=ACK))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.named_events() == [(0, hash4(), "pair", 32)]
    assert outcome.flows == [(0, hash4(), 0, 3, 60, "match:0@32")]
    assert [row[1] for row in outcome.forwarded] == [0]


def test_idle_timeout(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND * 7 // 10)
    traffic.frame(0, tcp4(b"....."))
    traffic.wait(SECOND * 7 // 10)
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND * 12 // 10)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic, *OPTIONS)
    assert outcome.events == []
    assert outcome.flows == [(0, hash4(), 0, 3, 45, "clean"), (0, hash4(), 3, 1, 20, "clean")]

    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND * 8 // 10)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic, *OPTIONS)
    assert outcome.flows == [(0, hash4(), 0, 2, 40, "match:0@32")]


def test_default_idle_timeout(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND * 29)
    traffic.frame(0, tcp4(b"....."))
    traffic.wait(SECOND * 31)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert [row[2:5] for row in outcome.flows] == [(0, 2, 25), (2, 1, 20)]


def test_blocked_hold(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND * 2)
    traffic.frame(0, tcp4(with_b()))
    traffic.wait(SECOND * 2)
    traffic.frame(0, tcp4(b"still blocked"))
    traffic.wait(SECOND * 35 // 10)
    traffic.frame(0, tcp4(b"free again"))
    outcome = gateway.run(SINGLE, traffic, *OPTIONS)
    assert outcome.named_events() == [(0, hash4(), "single", 12)]
    assert [row[1] for row in outcome.forwarded] == [3]
    assert outcome.flows == [(0, hash4(), 0, 3, 53, "match:0@12"), (0, hash4(), 3, 1, 10, "clean")]


def test_one_frame_flows(gateway):
    traffic = Traffic()
    traffic.frame(1, ethernet(IPV4, ipv4(UDP, udp(with_a()), fragment=0x2000)))
    traffic.frame(1, ethernet(IPV4, ipv4(UDP, with_b(), fragment=0x0003)))
    traffic.frame(1, ethernet(IPV4, ipv4(47, with_a())))
    traffic.frame(1, ethernet(0x88B5, with_a(46)))
    outcome = gateway.run(PAIR + SINGLE, traffic)
    hashes = [one_frame_hash(1, sequence) for sequence in range(4)]
    assert outcome.named_events() == [(1, hashes[0], "single", 20), (1, hashes[2], "single", 12),
                                      (1, hashes[3], "single", 12)]
    assert [row[:5] for row in outcome.flows] == [(1, hashes[0], 0, 1, 28), (1, hashes[1], 1, 1, 20),
                                                  (1, hashes[2], 2, 1, 20), (1, hashes[3], 3, 1, 46)]
    assert [row[1] for row in outcome.forwarded] == [1]


def test_lanes_hold_separate_flows(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(2, tcp4(with_a()))
    traffic.frame(2, tcp4(with_b()))
    traffic.frame(1, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.named_events() == [(2, hash4(), "pair", 32)]
    assert [row[:2] + row[5:] for row in outcome.flows] == [(0, hash4(), "clean"), (1, hash4(), "clean"),
                                                            (2, hash4(), "match:0@32")]


def test_blocked_flow_drops_the_rest(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(3, udp4(with_b()))
    traffic.frame(0, tcp4(with_b()))
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(0, tcp4(b"."))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.named_events() == [(0, hash4(), "pair", 32)]
    assert [row[:2] for row in outcome.forwarded] == [(0, 0), (3, 0)]
    assert outcome.flows[0] == (0, hash4(), 0, 4, 61, "match:0@32")


def test_fin_in_completing_frame(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(0, tcp4(with_b(), flags=FIN | ACK))
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.flows == [(0, hash4(), 0, 3, 60, "match:0@32")]
    assert len(outcome.events) == 1


def test_sequence_counts_every_frame_of_a_lane(gateway):
    traffic = Traffic()
    traffic.frame(1, udp4(b"one"))
    bad = udp4(b"two")
    traffic.frame(1, bad[:-1] + bytes([bad[-1] ^ 1]))
    traffic.frame(0, udp4(b"zero"))
    traffic.frame(1, udp4(b"three"))
    outcome = gateway.run(SINGLE, traffic)
    assert [row[:2] for row in outcome.forwarded] == [(0, 0), (1, 0), (1, 2)]
    assert outcome.forwarded[2][2] == udp4(b"three")


# sessions

@pytest.mark.parametrize("end", ["enable", "scan", "chain", "host"])
def test_session_end_ends_flows(gateway, end):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    if end == "enable":
        traffic.enable(0)
        traffic.wait(SECOND // 100)
        traffic.enable(1)
    else:
        traffic.reset(end)
        if end == "host":
            traffic.wait(SECOND // 100)
            traffic.enable(1)
    traffic.wait(SESSION_NS)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.events == []
    assert [(row[0], row[1], row[3], row[4], row[5]) for row in outcome.flows] == [
        (0, hash4(), 1, 20, "clean"), (0, hash4(), 1, 20, "clean")]


@pytest.mark.parametrize("domain", ["rx0", "rx1", "tx"])
def test_resets_that_keep_flows(gateway, domain):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a()))
    traffic.wait(SECOND // 1000)
    traffic.reset(domain)
    traffic.wait(SECOND // 1000)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert outcome.flows == [(0, hash4(), 0, 2, 40, "match:0@32")]


def test_receive_reset_inside_frame(gateway):
    traffic = Traffic()
    traffic.frame(0, tcp4(with_a(200)))
    traffic.reset("rx0", traffic.now + 800)
    traffic.frame(0, tcp4(with_b()))
    outcome = gateway.run(PAIR, traffic)
    assert [row[1] for row in outcome.forwarded] == []
    assert outcome.flows[0][:4] == (0, hash4(), 0, 2)
    assert outcome.flows[0][5].startswith("match:0@")


def test_frames_outside_a_session(gateway):
    traffic = Traffic(enable=False, start_ns=0)
    traffic.frame(0, tcp4(with_a()))
    traffic.frame(0, udp4(with_a()))
    bad = tcp4(with_b())
    traffic.frame(0, bad[:-1] + bytes([bad[-1] ^ 1]))
    traffic.wait(SECOND // 100)
    traffic.enable(1)
    traffic.wait(SECOND * 5 // 1000)
    traffic.frame(1, tcp4(with_a()))
    traffic.wait(SECOND * 8 // 1000)
    traffic.frame(1, tcp4(with_a()))
    traffic.enable(0)
    traffic.wait(SECOND // 1000)
    traffic.frame(1, tcp4(with_a()))

    outcome = gateway.run(SINGLE, traffic)
    assert outcome.named_events() == [(1, hash4(), "single", 12)]
    assert outcome.flows == [(1, hash4(), 1, 1, 20, "match:0@12")]
    assert [row[:2] for row in outcome.forwarded] == [(0, 0), (0, 1), (1, 0), (1, 2)]

    outcome = gateway.run(SINGLE, traffic, "--unscanned", "drop")
    assert outcome.flows == [(1, hash4(), 1, 1, 20, "match:0@12")]
    assert outcome.forwarded == []
