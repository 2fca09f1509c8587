#!/usr/bin/env python3
"""Check the slot stamp, epoch and sweep arithmetic against unbounded flow offsets at reduced width."""
import argparse
import concurrent.futures
import random
import sys

MAX_OVERLAP = 60
FAULTS = ("none", "frame-stamp", "no-start-advance", "no-sweep", "unsigned-same-epoch", "unsigned-far",
          "rewrite-s0-2")
CARRY = 31


class Widths:
    def __init__(self, stamp_bits, epoch_bits):
        self.stamp_bits = stamp_bits
        self.stamp_mod = 1 << stamp_bits
        self.epoch_bits = epoch_bits
        self.end_mod = 1 << (epoch_bits + 1)
        self.sweep_at = 3 * self.stamp_mod // 8
        self.live_sweep_at = self.stamp_mod // 4


def far_back(fault):
    """How far behind S0 a live sweep rewrites a far entry, which is also the least distance it calls far."""
    return 2 if fault == "rewrite-s0-2" else 3


def decide(widths, fault, progress, entry_stamp, entry_end, start_stamp, hit_stamp, start_low):
    """Return None for an empty entry, 'negative', 'far' or the exact gap."""
    mod = widths.stamp_mod
    if progress == 0:
        return None
    if (entry_stamp - start_stamp) % mod > (hit_stamp + 1 - start_stamp) % mod:
        return None
    distance = (hit_stamp - entry_stamp) % mod
    if distance == mod - 1:
        return "negative"
    low = (start_low - entry_end) % widths.end_mod
    if distance == 0:
        if fault == "unsigned-same-epoch":
            return low
        return low - widths.end_mod if low >= widths.end_mod // 2 else low
    if distance == 1:
        return low
    return "far"


def truth_matches(widths, decision, gap):
    if decision == "negative":
        return gap < 0
    if decision == "far":
        return gap > (1 << widths.epoch_bits)
    return decision == gap


def exhaustive(widths, fault):
    """Every entry and hit position of one flow within the stamp window that the sweeps keep."""
    epoch = 1 << widths.epoch_bits
    window = widths.stamp_mod // 2 - 3
    checked = 0
    for start_stamp in range(widths.stamp_mod):
        for end_epoch in range(window):
            for hit_epoch in range(max(0, end_epoch - 1), window):
                for end_low in range(0, epoch, 5):
                    end = end_epoch * epoch + end_low
                    for start_low in range(0, epoch, 7):
                        start = hit_epoch * epoch + start_low
                        if start < end - MAX_OVERLAP:
                            continue
                        entry_stamp = (start_stamp + end // epoch) % widths.stamp_mod
                        hit_stamp = (start_stamp + start // epoch) % widths.stamp_mod
                        decision = decide(widths, fault, 1, entry_stamp, end % widths.end_mod,
                                          start_stamp, hit_stamp, start % widths.end_mod)
                        checked += 1
                        if decision is None or not truth_matches(widths, decision, start - end):
                            return checked, f"flow F={start_stamp} e={end} s={start}: read as {decision}, gap {start - end}"
    return checked, None


class Slot:
    def __init__(self, widths, addresses):
        self.widths = widths
        self.stamp = 0
        self.since_sweep = 0
        self.flow = None
        self.flow_count = 0
        self.entries = {address: None for address in range(addresses)}
        self.sweep = None


def simulate(widths, fault, seed, steps, addresses=4):
    rng = random.Random(seed)
    epoch = 1 << widths.epoch_bits
    slot = Slot(widths, addresses)
    reads = 0

    def stamp_of(offset):
        return (slot.flow["base"] + offset // epoch) % widths.stamp_mod

    def start_sweep(live):
        # a live sweep started by S - F returns with F + live_sweep_at - 3, which is S0 - 3 unless
        # the sweep had to wait for another one of the lane
        start = None
        if live and (slot.stamp - slot.flow["start"]) % widths.stamp_mod >= widths.live_sweep_at:
            start = (slot.flow["start"] + widths.live_sweep_at - far_back(fault)) % widths.stamp_mod
        slot.sweep = {"live": live, "stamp": slot.stamp, "pending": list(range(addresses)), "start": start}
        rng.shuffle(slot.sweep["pending"])

    def sweep_step():
        sweep = slot.sweep
        address = sweep["pending"].pop()
        entry = slot.entries[address]
        if entry is not None:
            back = far_back(fault)
            if not sweep["live"] or entry["flow"] != slot.flow["id"]:
                slot.entries[address] = None
            elif fault == "unsigned-far" and (sweep["stamp"] - entry["stamp"]) % widths.stamp_mod >= back:
                entry["stamp"] = (sweep["stamp"] - back) % widths.stamp_mod
            elif back <= (sweep["stamp"] - entry["stamp"]) % widths.stamp_mod < widths.stamp_mod // 2:
                entry["stamp"] = (sweep["stamp"] - back) % widths.stamp_mod
        if not sweep["pending"]:
            if sweep["live"] and fault != "no-start-advance":
                slot.flow["start"] = sweep["start"] if sweep["start"] is not None \
                    else (sweep["stamp"] - far_back(fault)) % widths.stamp_mod
            slot.since_sweep = 0
            slot.sweep = None

    deferred = 0
    for _ in range(steps):
        # a sweep finishes within a small part of an epoch, so frames during it are short
        if slot.sweep is not None and rng.random() < 0.8:
            sweep_step()
            continue

        if slot.flow is None:
            if slot.sweep is not None:
                continue
            if slot.since_sweep >= widths.sweep_at and fault != "no-sweep":
                start_sweep(False)
                continue
            slot.flow_count += 1
            slot.stamp = (slot.stamp + 1) % widths.stamp_mod
            slot.since_sweep += 1
            slot.flow = {"id": slot.flow_count, "base": slot.stamp, "start": slot.stamp, "offset": 0,
                         "end_chance": rng.choice((0.002, 0.02, 0.2))}
            continue

        action = rng.random()
        if action < slot.flow["end_chance"] and slot.sweep is None:
            slot.flow = None
            continue
        # a live sweep that finds another sweep of the lane out waits for a later frame, and the
        # other sweep returns within a small part of an epoch
        waiting = False
        if slot.sweep is None and fault != "no-sweep":
            if slot.since_sweep >= widths.sweep_at or (slot.stamp - slot.flow["start"]) % widths.stamp_mod >= widths.live_sweep_at:
                if deferred < 2 and rng.random() < 0.3:
                    deferred += 1
                    waiting = True
                else:
                    deferred = 0
                    start_sweep(True)
                    continue

        # one frame with a few hits in anchor-end order; the flow's last bytes are
        # scanned again in front of it, and a hit must end in the frame's own bytes
        frame_offset = slot.flow["offset"]
        length = rng.choice((0, 1, 5, 40, 100, rng.randrange(0, epoch)))
        if slot.sweep is not None or waiting:
            length = min(length, epoch // 8)
        carry = min(CARRY, frame_offset) if length else 0
        frame_stamp = stamp_of(frame_offset)
        scanned = carry + length
        anchor_end = 0
        while scanned >= 4:
            anchor_end = rng.randrange(anchor_end, scanned + 1) if anchor_end < scanned else scanned
            if anchor_end < 4 or rng.random() < 0.3:
                break
            fragment = rng.randrange(4, 33)
            anchor_offset = rng.randrange(0, fragment - 3)
            start = anchor_end - 4 - anchor_offset
            end = start + fragment
            if start < 0 or end > scanned or end <= carry:
                continue
            start += frame_offset - carry
            end += frame_offset - carry
            address = rng.randrange(addresses)
            hit_stamp = frame_stamp if fault == "frame-stamp" else stamp_of(start)
            entry = slot.entries[address]
            reads += 1
            if entry is None:
                decision = None
            else:
                decision = decide(widths, fault, 1, entry["stamp"], entry["end"] % widths.end_mod,
                                  slot.flow["start"], hit_stamp, start % widths.end_mod)
            own = entry is not None and entry["flow"] == slot.flow["id"]
            if (decision is None) != (not own):
                return reads, (f"seed {seed}: entry of flow {entry and entry['flow']} "
                               f"(stamp {entry and entry['stamp']}) read as "
                               f"{'empty' if decision is None else 'live'} by flow {slot.flow['id']} "
                               f"(start {slot.flow['start']}, hit stamp {hit_stamp})")
            if own and not truth_matches(widths, decision, start - entry["end"]):
                return reads, (f"seed {seed}: gap {start - entry['end']} read as {decision} "
                               f"(entry stamp {entry['stamp']} end {entry['end']}, hit stamp {hit_stamp} "
                               f"start {start}, flow start {slot.flow['start']} base {slot.flow['base']})")
            if rng.random() < 0.5:
                entry_stamp = frame_stamp if fault == "frame-stamp" else stamp_of(end)
                slot.entries[address] = {"flow": slot.flow["id"], "end": end, "stamp": entry_stamp}
        new_offset = frame_offset + length
        advance = new_offset // epoch - frame_offset // epoch
        slot.flow["offset"] = new_offset
        slot.stamp = (slot.stamp + advance) % widths.stamp_mod
        slot.since_sweep += advance
        if slot.since_sweep >= widths.stamp_mod // 2 - 3:
            return reads, f"seed {seed}: {slot.since_sweep} stamp advances without a sweep"
    return reads, None


def run(args, fault):
    widths = Widths(args.stamp_bits, args.epoch_bits)
    lines = []
    checked, error = exhaustive(widths, fault)
    lines.append(f"exhaustive: {checked} entry and hit positions")
    if error:
        lines.append(f"FAIL exhaustive: {error}")
        return 1, lines
    total = 0
    for seed in range(args.seeds):
        reads, error = simulate(widths, fault, seed, args.steps)
        total += reads
        if error:
            lines.append(f"FAIL simulation: {error}")
            return 1, lines
    lines.append(f"simulation: {args.seeds} seeds, {total} reads, stamps {args.stamp_bits} bits, epoch 2^{args.epoch_bits}")
    lines.append("PASS")
    return 0, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp-bits", type=int, default=6)
    parser.add_argument("--epoch-bits", type=int, default=7)
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--all-faults", action="store_true",
                        help="check the arithmetic and that every planted fault is caught, in parallel")
    args = parser.parse_args()
    if (1 << args.epoch_bits) <= MAX_OVERLAP:
        sys.exit("epoch must be longer than the largest overlap of a state and a later hit")

    if not args.all_faults:
        status, lines = run(args, args.fault)
        print("\n".join(lines))
        return status

    with concurrent.futures.ProcessPoolExecutor() as pool:
        results = dict(zip(FAULTS, pool.map(run, [args] * len(FAULTS), FAULTS)))
    failed = False
    for fault, (status, lines) in results.items():
        expected = 0 if fault == "none" else 1
        verdict = "ok" if status == expected else "WRONG"
        failed |= status != expected
        print(f"{fault:20s} {'passes' if status == 0 else 'caught':7s} {verdict}: {lines[-1]}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
