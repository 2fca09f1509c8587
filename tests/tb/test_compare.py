import os

import compare
from conftest import write_lines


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


def test_frame_dropped_at_the_receive_path(case, capsys):
    # a forwarded frame of a five-tuple flow never reaches the parser's output
    lane = busy_lane(case)
    with open(transmitted_lane(case, lane)) as source:
        data = source.read().splitlines()[1].split()[7]
    flow = compare.classify(bytes.fromhex(data), lane, 0).flow_hash
    assert not compare.one_frame(flow)
    edit(transmitted_lane(case, lane), lambda lines: [line for line in lines if line.split()[-1] != data])
    with open(output(case, "infos.txt")) as source:
        infos = [line.split() for line in source if line.startswith("I")]
    dropped = next(k for k, words in enumerate(infos) if int(words[1]) == lane and int(words[4], 16) == flow)
    edit(output(case, "infos.txt"),
         lambda lines: [line for k, line in enumerate(lines) if k != dropped])
    assert run(case) == 1
    text = capsys.readouterr().out
    assert "frames dropped at the receive path" in text
    assert "1 frames got no frame info, 0 counted as receive drops" in text
    assert run(case, ["allow_receive_drops"]) == 1
    frames = compare.FRAMES_STEP * lane
    set_counter(case, frames, counter_value(case, frames) - 1)
    set_counter(case, compare.RX_DROP_BASE + lane, 1)
    assert run(case, ["allow_receive_drops"]) == 0
    assert run(case, [f"expect_receive_drop lane {lane}"]) == 0
    assert run(case, [f"expect_receive_drop lane {lane ^ 1}"]) == 1
    assert f"no frame dropped at the receive path on lane {lane ^ 1}" in capsys.readouterr().out


def test_every_frame_counts_once(case, capsys):
    counter = compare.FRAMES_STEP * 2
    set_counter(case, counter, counter_value(case, counter) + 1)
    assert run(case) == 1
    assert "counted as frames or receive drops" in capsys.readouterr().out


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
