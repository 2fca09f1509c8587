#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from gwmodel.classify import classify  # noqa: E402
from gwmodel.run import CARRY  # noqa: E402

EPOCH_BITS = 18


class Flow:
    def __init__(self, flow_hash, first_stamp):
        self.flow_hash = flow_hash
        self.first_stamp = first_stamp
        self.offset = 0
        self.carry = b""


def check_frames(path):
    frames = {}
    count = 0
    failures = 0
    with open(path) as dump:
        for line in dump:
            lane, seq, start, end, one, fin, flow_hash, data = line.split()
            lane, seq, start, end = int(lane), int(seq), int(start), int(end)
            frame = bytes.fromhex(data)
            got = classify(frame, lane, seq)
            frames[lane, seq] = got
            want = frame[start:end] if end > start else b""
            problems = []
            if got.scanned != want:
                problems.append(f"scanned {len(got.scanned)} bytes, testbench {start}..{end}")
            if got.one_frame != bool(int(one)):
                problems.append(f"one_frame {got.one_frame}")
            if got.fin_or_rst != bool(int(fin)):
                problems.append(f"fin_or_rst {got.fin_or_rst}")
            if got.flow_hash != int(flow_hash, 16):
                problems.append(f"hash {got.flow_hash:016x}, testbench {flow_hash}")
            if problems:
                failures += 1
                if failures <= 10:
                    print(f"lane {lane} frame {seq} ({len(frame)} bytes): " + "; ".join(problems))
            count += 1
    print(f"{count} frames compared with the classifier, {failures} differ")
    return frames, count, failures


# the scan stream of every frame against the model's carry rule, with each
# slot's flow followed from its fresh marker
def check_stream(path, frames):
    flows = {}
    count = 0
    failures = 0
    carried = 0
    dropped_count = 0
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "offset":
                lane, slot, offset = (int(x) for x in fields[1:])
                flows[lane, slot].offset = offset
                continue
            lane, seq, chained, fresh, slot, offset, carry, stamp, start, serial, dropped = (int(x) for x in fields[:11])
            sent = bytes.fromhex(fields[11]) if len(fields) > 11 else b""
            cls = frames[lane, seq]
            # a frame dropped at the receive path is read for its flow but
            # scans nothing
            scanned = b"" if dropped else cls.scanned
            dropped_count += dropped
            problems = []
            if not chained:
                if carry or offset or fresh or sent != scanned:
                    problems.append("frame without a slot sends flow state or a carry")
            else:
                if fresh:
                    flows[lane, slot] = Flow(cls.flow_hash, stamp)
                flow = flows.get((lane, slot))
                if flow is None or flow.flow_hash != cls.flow_hash:
                    problems.append("frame continues a flow that its slot does not hold")
                    flow = flows[lane, slot] = Flow(cls.flow_hash, stamp)
                if cls.one_frame and not fresh:
                    problems.append("one-frame flow without fresh")
                want = min(CARRY, flow.offset) if scanned else 0
                if carry != want or offset + carry != flow.offset:
                    problems.append(f"carry {carry} offset {offset}, flow at {flow.offset} wants {want}")
                if stamp != (flow.first_stamp + (offset >> EPOCH_BITS)) % 2048 or serial != flow.first_stamp % 8:
                    problems.append(f"stamp {stamp} serial {serial}, first stamp {flow.first_stamp}")
                front = flow.carry[len(flow.carry) - carry:] if carry else b""
                if sent != front + scanned:
                    problems.append(f"sent {len(sent)} bytes, not the {len(front)} carried and "
                                    f"{len(scanned)} scanned")
                flow.carry = (flow.carry + scanned)[-CARRY:]
                flow.offset += len(scanned)
                carried += carry
            if problems:
                failures += 1
                if failures <= 10:
                    print(f"lane {lane} frame {seq} slot {slot}: " + "; ".join(problems))
            count += 1
    print(f"{count} scan streams compared with the carry rule, {carried} carried bytes, {dropped_count} dropped "
          f"frames, {failures} differ")
    return count, failures


def main():
    frames, count, failures = check_frames(sys.argv[1])
    streams, stream_failures = check_stream(sys.argv[2], frames)
    if count == 0 or streams != count or failures or stream_failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
