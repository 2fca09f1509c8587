import os
import shutil

import pytest

import compare
import stimulus
from conftest import CASE, CLEAR_NS, perfect_outputs, run_model, write_lines


def run(work, scenario_lines=None):
    arguments = ["--expected", os.path.join(work, "expected"), "--stimulus", os.path.join(work, "stimulus"),
                 "--observed", os.path.join(work, "output")]
    if scenario_lines is not None:
        path = os.path.join(work, "scenario.txt")
        with open(path, "w") as out:
            out.write("\n".join(scenario_lines) + "\n")
        arguments += ["--scenario", path]
    return compare.main(arguments)


def edit(path, change):
    with open(path) as source:
        lines = source.read().splitlines()
    with open(path, "w") as out:
        out.write("\n".join(change(lines)) + "\n")


def output(work, name):
    return os.path.join(work, "output", name)


def transmitted_lane(work, lane):
    return output(work, f"transmitted{lane ^ 1}.txt")


def busy_lane(work):
    counts = {}
    for lane in range(4):
        with open(transmitted_lane(work, lane)) as source:
            counts[lane] = sum(1 for line in source if line.startswith("X"))
    return max(counts, key=counts.get)


def test_perfect_design_passes(case, capsys):
    assert run(case, ["expect_no_flags"]) == 0
    assert "compare passed" in capsys.readouterr().out


def test_missing_frame_fails(case, capsys):
    lane = busy_lane(case)
    edit(transmitted_lane(case, lane), lambda lines: lines[:2] + lines[3:])
    assert run(case) == 1
    assert "expected but not forwarded" in capsys.readouterr().out


def test_altered_frame_fails(case, capsys):
    lane = busy_lane(case)

    def flip(lines):
        words = lines[1].split()
        data = bytearray.fromhex(words[7])
        data[40] ^= 0x01
        words[7] = data.hex()
        lines[1] = " ".join(words)
        return lines
    edit(transmitted_lane(case, lane), flip)
    assert run(case) == 1
    assert "never received" in capsys.readouterr().out


def test_swapped_frames_fail(case):
    lane = busy_lane(case)

    def swap(lines):
        lines[1], lines[2] = lines[2], lines[1]
        return lines
    edit(transmitted_lane(case, lane), swap)
    assert run(case) == 1


def test_frame_the_model_drops_fails(case, capsys):
    # a frame of a blocked flow appears on the wire
    dropped = None
    forwarded = set()
    with open(os.path.join(case, "expected", "forwarded.txt")) as source:
        forwarded = {line.split()[3] for line in source}
    with open(os.path.join(case, "stimulus", "frames.txt")) as source:
        for line in source:
            words = line.split()
            if words[8] not in forwarded and words[6] == "0":
                dropped = words
                break
    assert dropped is not None
    lane = int(dropped[1])
    start = int(dropped[5]) * 1000 + 900000
    line = f"X {lane} 99 {start} {start + 90000} 12 - {dropped[8]}"

    def insert(lines):
        later = next((k for k, text in enumerate(lines) if text.startswith("X") and int(text.split()[3]) > start),
                     len(lines) - 1)
        return lines[:later] + [line] + lines[later:]
    edit(transmitted_lane(case, lane), insert)
    assert run(case) == 1
    assert "model drops it" in capsys.readouterr().out


def test_wrong_event_fails(case, capsys):
    def change(lines):
        words = lines[0].split()
        words[4] = str(int(words[4]) + 1)
        lines[0] = " ".join(words)
        return lines
    edit(output(case, "events.txt"), change)
    assert run(case) == 1
    assert "never reported" in capsys.readouterr().out


def test_lost_event_without_counter_fails(case, capsys):
    edit(output(case, "events.txt"), lambda lines: lines[1:])
    assert run(case) == 1
    assert "EVENT_LOST, but its counter is zero" in capsys.readouterr().out


def test_flagged_flow_with_counted_cause_is_excluded(case, capsys):
    # drop the first frame of a flow, flag the flow and count the cause
    lane = busy_lane(case)
    with open(transmitted_lane(case, lane)) as source:
        first = source.readline().split()
    frame = bytes.fromhex(first[7])
    flow = compare.classify(frame, lane, 0).flow_hash
    assert flow >> 48 != 0xFFFF
    removed = []

    def strip(lines):
        keep = []
        for line in lines:
            words = line.split()
            if words[0] == "X" and compare.classify(bytes.fromhex(words[7]), lane, 0).flow_hash == flow:
                removed.append(line)
                continue
            keep.append(line)
        return keep
    edit(transmitted_lane(case, lane), strip)
    assert removed
    assert run(case) == 1
    write_lines(output(case, "flags.txt"), [f"G {lane} {flow:016x} LATE"])
    edit(output(case, "reports.txt"), lambda lines: [f"G {lane} {flow:016x} LATE 5 1400000"] + lines)
    write_lines(output(case, "sticky.txt"), [f"K {lane} 5"])
    assert run(case) == 1
    assert "LATE, but its counter is zero" in capsys.readouterr().out
    cause = compare.counter_id(lane, "LATE")
    edit(output(case, "counters.txt"),
         lambda lines: [f"C {cause} 1" if line == f"C {cause} 0" else line for line in lines])
    assert run(case) == 0
    assert run(case, ["expect_no_flags"]) == 1


def test_sticky_bit_must_follow_flag(case, capsys):
    lane = 0
    flow = 0x1234
    cause = compare.counter_id(lane, "STASH_FULL")
    write_lines(output(case, "flags.txt"), [f"G {lane} {flow:016x} STASH_FULL"])
    edit(output(case, "reports.txt"), lambda lines: [f"G {lane} {flow:016x} STASH_FULL 9 1400000"] + lines)
    edit(output(case, "counters.txt"),
         lambda lines: [f"C {cause} 1" if line == f"C {cause} 0" else line for line in lines])
    assert run(case) == 1
    assert "sticky bit is clear" in capsys.readouterr().out
    write_lines(output(case, "sticky.txt"), [f"K {lane} 9"])
    assert run(case) == 0
    write_lines(output(case, "sticky.txt"), [f"K {lane} 9", "K 3 3"])
    assert run(case) == 1


def test_missing_output_file_fails(case, capsys):
    os.remove(output(case, "counters.txt"))
    assert run(case) == 1
    assert "missing file" in capsys.readouterr().out


def test_unfinished_simulation_fails(case, capsys):
    edit(output(case, "events.txt"), lambda lines: [line for line in lines if line != "end"])
    assert run(case) == 1
    assert "did not finish" in capsys.readouterr().out


def test_crash_log_fails(case, capsys):
    with open(output(case, "sim.log"), "w") as out:
        out.write("%Error: gw_tb.sv:10: assertion failed\n")
    assert run(case) == 1
    assert "no completion line" in capsys.readouterr().out


def test_error_line_fails(case, capsys):
    with open(output(case, "sim.log"), "a") as out:
        out.write("ERROR sram a at 100 ps: write data meets read data on the bus\n")
    assert run(case) == 1
    assert "write data meets read data" in capsys.readouterr().out


def test_unparsed_line_fails(case, capsys):
    edit(output(case, "flags.txt"), lambda lines: ["garbage here"] + lines)
    assert run(case) == 1
    assert "unexpected line" in capsys.readouterr().out


def test_unknown_scenario_key_fails(case, capsys):
    assert run(case, ["expect_miracles"]) == 1
    assert "cannot read" in capsys.readouterr().out


def test_empty_model_results_fail(case, capsys):
    for name in ("forwarded.txt", "events.txt"):
        open(os.path.join(case, "expected", name), "w").close()
    for lane in range(4):
        write_lines(transmitted_lane(case, lane), [])
    write_lines(output(case, "events.txt"), [])
    write_lines(output(case, "reports.txt"), [])
    assert run(case) == 1
    assert "checks nothing" in capsys.readouterr().out


def test_latency_and_gap_limits(case, capsys):
    lane = busy_lane(case)

    def slow(lines):
        words = lines[1].split()
        words[3] = str(int(words[3]) + 1_500_000)
        words[5] = "7"
        lines[1] = " ".join(words)
        return lines
    edit(transmitted_lane(case, lane), slow)
    assert run(case) == 1
    text = capsys.readouterr().out
    assert "and the port was free, over 2000 ns" in text
    assert "gap of 7 bytes" in text
    assert run(case, ["max_raw_latency_ns 500"]) == 1


def test_unknown_output_value_fails(case, capsys):
    edit(transmitted_lane(case, 0), lambda lines: ["U 1 500 tx_ctl=x txd=xxxx"] + lines)
    assert run(case) == 1
    assert "unknown value" in capsys.readouterr().out


def test_expected_flag_must_appear(case, capsys):
    assert run(case, ["expect_flag LINK_LOSS lane 2"]) == 1
    assert "no flow flagged with LINK_LOSS on lane 2" in capsys.readouterr().out


def test_reset_boundary_needs_a_reset(case, capsys):
    assert run(case, ["expect_boundary scan"]) == 1
    assert "never reset" in capsys.readouterr().out


def test_loss_window_allows_frames_near_a_reset(case, capsys):
    lane = busy_lane(case)
    with open(transmitted_lane(case, lane)) as source:
        second = source.read().splitlines()[1].split()
    frame_end = (int(second[3]) - 900_000) // 1000
    edit(transmitted_lane(case, lane), lambda lines: lines[:1] + lines[2:])
    assert run(case, ["allow_loss scan"]) == 1
    write_lines(output(case, "resets.txt"), [f"B scan {frame_end - 5000} {frame_end + 1000} rx_valid=0000 res_valid=0"])
    assert run(case, ["allow_loss scan"]) == 0
    assert run(case) == 1


def test_clock_offset_is_checked(case, capsys):
    assert run(case, ["expect_clock_offset_ppm -100"]) == 1
    assert "tx_clk runs at +0.0 ppm" in capsys.readouterr().out
    write_lines(output(case, "clocks.txt"), ["tx_clk 1000 8000.800"])
    assert run(case, ["expect_clock_offset_ppm -100"]) == 0


def test_aborted_frame_only_near_a_reset(case, capsys):
    lane = busy_lane(case)
    with open(transmitted_lane(case, lane)) as source:
        first = source.read().splitlines()[0].split()
    start = int(first[3])
    aborted = f"X {lane} 98 {start - 20_000_000} {start - 19_000_000} 12 e {first[7][:80]}"
    edit(transmitted_lane(case, lane), lambda lines: [aborted] + lines)
    assert run(case) == 1
    assert "asserts TX_ER" in capsys.readouterr().out
    at = (start - 20_000_000) // 1000
    write_lines(output(case, "resets.txt"), [f"B scan {at - 9000} {at - 4000} rx_valid=0001 res_valid=0"])
    assert run(case, ["allow_loss scan"]) == 1
    write_lines(output(case, "resets.txt"), [f"B scan {at + 500} {at + 5000} rx_valid=0001 res_valid=0"])
    assert run(case, ["allow_loss scan"]) == 0


def test_flag_reports_must_name_a_cause(case, capsys):
    write_lines(output(case, "flags.txt"), ["G 2 0000000000000077 -"])
    edit(output(case, "reports.txt"), lambda lines: ["G 2 0000000000000077 - 4 1400000"] + lines)
    write_lines(output(case, "sticky.txt"), ["K 2 4"])
    assert run(case) == 1
    assert "no report names a cause" in capsys.readouterr().out


def test_everything_flagged_compares_nothing(case, capsys):
    flows = set()
    for lane in range(4):
        with open(transmitted_lane(case, lane)) as source:
            for line in source:
                if line.startswith("X"):
                    flows.add((lane, compare.classify(bytes.fromhex(line.split()[7]), lane, 0).flow_hash))
    with open(os.path.join(case, "expected", "events.txt")) as source:
        for line in source:
            words = line.split()
            flows.add((int(words[1]), int(words[2], 16)))
    with open(os.path.join(case, "stimulus", "frames.txt")) as source:
        for line in source:
            words = line.split()
            flows.add((int(words[1]), compare.classify(bytes.fromhex(words[8]), int(words[1]),
                                                       int(words[3])).flow_hash))
    write_lines(output(case, "flags.txt"), [f"G {lane} {flow:016x} LATE" for lane, flow in sorted(flows)])
    edit(output(case, "reports.txt"),
         lambda lines: [f"G {lane} {flow:016x} LATE {lane} 1400000" for lane, flow in sorted(flows)] + lines)
    write_lines(output(case, "sticky.txt"), [f"K {lane} {lane}" for lane in range(4)])
    counts = {compare.counter_id(lane, "LATE") for lane in range(4)}
    edit(output(case, "counters.txt"),
         lambda lines: [f"C {l.split()[1]} 1" if l.startswith("C ") and int(l.split()[1]) in counts else l
                        for l in lines])
    assert run(case) == 1
    assert "nothing was compared" in capsys.readouterr().out
    # an overload case may flag everything, but only with a flag it expects
    assert run(case, ["allow_all_flagged"]) == 1
    assert "nothing was compared" in capsys.readouterr().out
    assert run(case, ["allow_all_flagged", "expect_flag LATE lane 0"]) == 0


def test_frame_waiting_for_a_transmit_reset_is_charged_from_its_end(case, capsys):
    lane = busy_lane(case)
    with open(transmitted_lane(case, lane)) as source:
        start = int(source.read().splitlines()[1].split()[3]) + 1_500_000

    def slow(lines):
        words = lines[1].split()
        words[3] = str(int(words[3]) + 1_500_000)
        lines[1] = " ".join(words)
        return lines
    edit(transmitted_lane(case, lane), slow)
    assert run(case) == 1
    assert "and the port was free, over 2000 ns" in capsys.readouterr().out
    # a transmit reset that ends 100 ns before the frame leaves covers the wait
    write_lines(output(case, "resets.txt"), [f"B tx {start // 1000 - 5000} {start // 1000 - 100} tx_valid=0000"])
    assert run(case, ["allow_loss tx"]) == 0
    # one that ends before the frame was ready does not
    write_lines(output(case, "resets.txt"), [f"B tx {start // 1000 - 9000} {start // 1000 - 4000} tx_valid=0000"])
    assert run(case, ["allow_loss tx"]) == 1
    assert "and the port was free, over 2000 ns" in capsys.readouterr().out


def set_counter(work, counter, value):
    edit(output(work, "counters.txt"),
         lambda lines: [f"C {counter} {value}" if line.startswith(f"C {counter} ") else line for line in lines])


def counter_value(work, counter):
    with open(output(work, "counters.txt")) as source:
        return next(int(line.split()[2]) for line in source if line.startswith(f"C {counter} "))


def frame_lines(work):
    with open(os.path.join(work, "stimulus", "frames.txt")) as source:
        return [line.split() for line in source]


def mark_dropped(work, lane, sequence):
    def change(lines):
        result = []
        for line in lines:
            words = line.split()
            if words[0] == "I" and int(words[1]) == lane and int(words[2]) == sequence:
                words[5] = words[5][:4] + "1"
                line = " ".join(words)
            result.append(line)
        return result
    edit(output(work, "infos.txt"), change)


def count_receive_drop(work, lane):
    frames = compare.FRAMES_STEP * lane
    set_counter(work, frames, counter_value(work, frames) - 1)
    drops = compare.RX_DROP_BASE + lane
    set_counter(work, drops, counter_value(work, drops) + 1)


def flag_flow(work, lane, flow, cause, slot):
    edit(output(work, "flags.txt"), lambda lines: [f"G {lane} {flow:016x} {cause}"] + lines)
    edit(output(work, "reports.txt"), lambda lines: [f"G {lane} {flow:016x} {cause} {slot} 1400000"] + lines)
    edit(output(work, "sticky.txt"), lambda lines: [f"K {lane} {slot}"] + lines)
    set_counter(work, compare.counter_id(lane, cause), 1)


def data_position(work, lane, data):
    return next(w[2] for w in frame_lines(work) if int(w[1]) == lane and w[8] == data)


def untransmit(work, lane, data):
    edit(transmitted_lane(work, lane), lambda lines: [line for line in lines if line.split()[-1] != data])


def second_forwarded(work):
    lane = busy_lane(work)
    with open(transmitted_lane(work, lane)) as source:
        data = source.read().splitlines()[1].split()[7]
    words = next(w for w in frame_lines(work) if int(w[1]) == lane and w[8] == data)
    return lane, int(words[3]), data, compare.classify(bytes.fromhex(data), lane, 0).flow_hash


def test_frame_without_info_fails(case, capsys):
    lane, sequence, data, flow = second_forwarded(case)
    edit(output(case, "infos.txt"),
         lambda lines: [line for line in lines if line.split()[:3] != ["I", str(lane), str(sequence)]])
    assert run(case, ["allow_receive_drops"]) == 1
    text = capsys.readouterr().out
    assert f"lane {lane}: 1 frames got no frame info, the first frame {sequence} " in text
    assert "counted as frames" in text


def test_frame_dropped_at_the_receive_path(case, capsys):
    # a forwarded frame of a five-tuple flow is dropped at the receive path
    lane, sequence, data, flow = second_forwarded(case)
    assert not compare.one_frame(flow)
    untransmit(case, lane, data)
    mark_dropped(case, lane, sequence)
    assert run(case) == 1
    text = capsys.readouterr().out
    assert f"lane {lane}: 1 frames dropped at the receive path, the first frame {sequence}" in text
    assert "1 frame infos say dropped, 0 counted as receive drops" in text
    assert "counted as frames" in text
    assert f"but flow {flow:016x} is not flagged with QUEUE_OVERFLOW or FLOW_TABLE_FULL" in text
    count_receive_drop(case, lane)
    assert run(case, ["allow_receive_drops"]) == 1
    assert "is not flagged with QUEUE_OVERFLOW" in capsys.readouterr().out
    flag_flow(case, lane, flow, "LATE", 7)
    assert run(case, ["allow_receive_drops"]) == 1
    assert "is not flagged with QUEUE_OVERFLOW" in capsys.readouterr().out
    flag_flow(case, lane, flow, "QUEUE_OVERFLOW", 7)
    assert run(case, ["allow_receive_drops"]) == 0
    assert run(case) == 1
    assert run(case, [f"expect_receive_drop lane {lane}"]) == 0
    assert run(case, [f"expect_receive_drop lane {lane ^ 1}"]) == 1
    assert f"no frame dropped at the receive path on lane {lane ^ 1}" in capsys.readouterr().out


def test_dropped_frame_must_not_leave(case, capsys):
    lane, sequence, data, flow = second_forwarded(case)
    mark_dropped(case, lane, sequence)
    count_receive_drop(case, lane)
    flag_flow(case, lane, flow, "QUEUE_OVERFLOW", 7)
    assert run(case, ["allow_receive_drops"]) == 1
    position = data_position(case, lane, data)
    assert f"frame {sequence} (position {position}) was dropped at the receive path, but it left" \
        in capsys.readouterr().out
    untransmit(case, lane, data)
    assert run(case, ["allow_receive_drops"]) == 0


def test_frame_info_sequence_must_follow_the_frames(case, capsys):
    lane, sequence, data, flow = second_forwarded(case)

    def renumber(lines):
        return [" ".join(line.split()[:2] + [str(sequence + 1)] + line.split()[3:])
                if line.split()[:3] == ["I", str(lane), str(sequence)] else line for line in lines]
    edit(output(case, "infos.txt"), renumber)
    assert run(case) == 1
    assert f"1 frame infos carry another sequence than their frame, the first frame {sequence} " \
        in capsys.readouterr().out


def test_frame_info_without_the_dropped_bit_is_rejected(case, capsys):
    edit(output(case, "infos.txt"), lambda lines: [line.replace(" 10000 ", " 1000 ") for line in lines])
    assert run(case) == 1
    assert "infos.txt: cannot read" in capsys.readouterr().out


# one-frame flows on lane 1 after the case's traffic, and one more frame
# after the end of the session
ONE_FRAME_FLOWS = 6


@pytest.fixture(scope="module")
def one_frame_prepared(tmp_path_factory):
    from gwmodel.frames import ethernet, with_fcs
    work = str(tmp_path_factory.mktemp("one_frame"))
    with open(os.path.join(CASE, "traffic.txt")) as source:
        lines = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    time = max(int(line.split()[1]) for line in lines if line.startswith("F ")) + 20_000
    for index in range(ONE_FRAME_FLOWS + 1):
        if index == ONE_FRAME_FLOWS:
            lines.append(f"S {time} 0")
            time += 20_000
        frame = with_fcs(ethernet(bytes([2, 0, 0, 0, 0, 1]), bytes([2, 0, 0, 0, 0, index]), 0x88B5, bytes(40)))
        lines.append(f"F {time} 1 - {frame.hex()}")
        time += 2_000
    traffic = os.path.join(work, "traffic.txt")
    with open(traffic, "w") as out:
        out.write("\n".join(lines) + "\n")
    retimed = stimulus.convert(traffic, os.path.join(work, "stimulus"), CLEAR_NS)
    run_model(retimed, os.path.join(work, "expected"))
    return work


@pytest.fixture
def one_frame_case(one_frame_prepared, tmp_path):
    work = str(tmp_path / "work")
    shutil.copytree(one_frame_prepared, work)
    perfect_outputs(work)
    return work


def one_frame_frames(work):
    return [w for w in frame_lines(work) if int(w[1]) == 1 and compare.one_frame(
        compare.classify(bytes.fromhex(w[8]), 1, int(w[3])).flow_hash)]


def test_one_frame_flows_after_a_drop_are_compared(one_frame_case, capsys):
    runts = one_frame_frames(one_frame_case)
    assert len(runts) == ONE_FRAME_FLOWS + 1
    dropped, later = int(runts[1][3]), runts[3]
    flow = compare.classify(bytes.fromhex(runts[1][8]), 1, dropped).flow_hash
    untransmit(one_frame_case, 1, runts[1][8])
    mark_dropped(one_frame_case, 1, dropped)
    count_receive_drop(one_frame_case, 1)
    flag_flow(one_frame_case, 1, flow, "QUEUE_OVERFLOW", 1016)
    assert run(one_frame_case, ["allow_receive_drops"]) == 0
    untransmit(one_frame_case, 1, later[8])
    assert run(one_frame_case, ["allow_receive_drops"]) == 1
    assert f"frame {later[3]} (position {later[2]}" in capsys.readouterr().out


def test_dropped_frame_outside_a_session_needs_no_flag(one_frame_case, capsys):
    runts = one_frame_frames(one_frame_case)
    last = runts[-1]
    scanned = compare.scanned_positions(os.path.join(one_frame_case, "stimulus"), CLEAR_NS / 1000)
    assert (1, int(last[2])) not in scanned and (1, int(runts[0][2])) in scanned
    untransmit(one_frame_case, 1, last[8])
    assert run(one_frame_case) == 1
    assert "expected but not forwarded" in capsys.readouterr().out
    mark_dropped(one_frame_case, 1, int(last[3]))
    count_receive_drop(one_frame_case, 1)
    assert run(one_frame_case, ["allow_receive_drops"]) == 0


def test_frames_counted_include_receive_drops(case, capsys):
    lane, sequence, data, flow = second_forwarded(case)
    assert run(case, ["expect_frames_counted"]) == 0
    untransmit(case, lane, data)
    mark_dropped(case, lane, sequence)
    count_receive_drop(case, lane)
    flag_flow(case, lane, flow, "QUEUE_OVERFLOW", 7)
    assert run(case, ["expect_frames_counted", "allow_receive_drops"]) == 0
    set_counter(case, compare.RX_DROP_BASE + lane, 0)
    assert run(case, ["expect_frames_counted", "allow_receive_drops"]) == 1
    assert f"lane {lane}: {counter_value(case, compare.FRAMES_STEP * lane)} frames and 0 receive drops counted" \
        in capsys.readouterr().out


def test_every_frame_counts_once(case, capsys):
    counter = compare.FRAMES_STEP * 2
    set_counter(case, counter, counter_value(case, counter) + 1)
    assert run(case) == 1
    assert "counted as frames" in capsys.readouterr().out


def test_link_loss_needs_a_link_drop(case, capsys):
    lane = 2
    flow = 0x4321
    cause = compare.counter_id(lane, "LINK_LOSS")
    write_lines(output(case, "flags.txt"), [f"G {lane} {flow:016x} LINK_LOSS"])
    edit(output(case, "reports.txt"), lambda lines: [f"G {lane} {flow:016x} LINK_LOSS 6 1400000"] + lines)
    write_lines(output(case, "sticky.txt"), [f"K {lane} 6"])
    set_counter(case, cause, 1)
    assert run(case) == 1
    assert "1 LINK_LOSS flags, but a link drop cut 0 frames" in capsys.readouterr().out
