import filecmp
import os

import pytest

import stimulus
from conftest import CLEAR_NS, ROOT

CASES = os.path.join(ROOT, "tests", "cases")


def records(*lines):
    return [stimulus.parse_line(text, number) for number, text in enumerate(lines, 1)]


def frame(length=64):
    return "02" + "11" * (length - 1)


def test_first_frame_lands_after_the_short_clear():
    result = stimulus.retime(records("S 0 1", f"F 13000000 0 - {frame()}", f"F 13000600 1 - {frame()}"), CLEAR_NS)
    first = result[1].time
    assert first == CLEAR_NS + stimulus.SESSION_LATE_NS + stimulus.SESSION_MARGIN_NS
    assert result[2].time - first == 600


def test_traffic_inside_the_clear_is_kept_inside_it():
    result = stimulus.retime(records("S 0 1", "S 13000000 0", f"F 13100000 0 - {frame()}", "S 13200000 1",
                                     f"F 16200000 0 - {frame()}", f"F 28000000 0 - {frame()}"), CLEAR_NS)
    enable = result[3].time
    early, late = result[4].time, result[5].time
    assert enable < early < enable + CLEAR_NS - stimulus.SESSION_EARLY_NS
    assert late >= enable + CLEAR_NS + stimulus.SESSION_LATE_NS


def test_short_clear_is_rejected():
    with pytest.raises(stimulus.StimulusError):
        stimulus.retime(records("S 0 1", f"F 13000000 0 - {frame()}"), 100_000)


SCENARIO_CASES = sorted(name for name in os.listdir(CASES) if os.path.exists(os.path.join(CASES, name, "traffic.txt")))


@pytest.mark.parametrize("name", SCENARIO_CASES)
def test_retimed_case_keeps_the_model_results(name, tmp_path):
    from gwmodel.compiler import compile_signatures
    from gwmodel.run import Model, Options, write_results
    from gwmodel.sigparse import parse
    from gwmodel.traffic import read_traffic
    import run_scenarios

    seed = run_scenarios.read_seed(os.path.join(CASES, name, "seed.txt"))
    options = stimulus.seed_options(seed)
    traffic = stimulus.convert(os.path.join(CASES, name, "traffic.txt"), str(tmp_path / "stimulus"), CLEAR_NS,
                               options)
    with open(os.path.join(CASES, name, "signatures.txt")) as source:
        table = compile_signatures(parse(source.read()))
    settings = Options(float(options.get("idle_timeout_s", 30)), float(options.get("block_hold_s", 120)),
                       options.get("unscanned", "pass"), CLEAR_NS / 1000)
    write_results(Model(table, settings).run(read_traffic(traffic)), str(tmp_path / "expected"))
    for result in ("events.txt", "forwarded.txt", "flows.txt"):
        assert filecmp.cmp(os.path.join(CASES, name, "expected", result), str(tmp_path / "expected" / result),
                           shallow=False), result


def test_truncated_frame_stops_the_port_clock(tmp_path):
    items = records("S 0 1", f"F 2000000 1 t {frame(100)}", "R 2000864 rx1", f"F 2100000 1 - {frame()}")
    stimulus.write_stimulus(items, str(tmp_path), {})
    lines = (tmp_path / "port1.txt").read_text().splitlines()
    assert lines[0].startswith("F 2000000 0 -1 108 100 ")
    start, stop = map(int, lines[1].split()[1:])
    assert lines[1].startswith("D ") and start == 2000864
    assert stimulus.STOP_MIN_NS <= stop - start <= stimulus.STOP_MAX_NS
    assert lines[2].startswith("F 2100000 1 ") and lines[-1] == "E"


def test_receive_reset_inside_a_frame_cuts_it(tmp_path):
    items = records("S 0 1", f"F 2000000 2 - {frame(200)}", "R 2000400 rx2", f"F 2200000 2 - {frame()}")
    stimulus.write_stimulus(items, str(tmp_path), {})
    first = (tmp_path / "port2.txt").read_text().splitlines()[0].split()
    assert first[4] == "50" and first[5] == "42"
    assert " 1 - " in (tmp_path / "frames.txt").read_text().splitlines()[0]


def test_link_drop_too_close_to_the_next_frame_is_rejected(tmp_path):
    items = records("S 0 1", f"F 2000000 1 t {frame(100)}", f"F 2005000 1 - {frame()}")
    with pytest.raises(stimulus.StimulusError):
        stimulus.write_stimulus(items, str(tmp_path), {})


def test_receive_errors_and_ppm_reach_the_port(tmp_path):
    items = records("P 0 3 -100", "S 0 1", f"F 2000000 3 e {frame(64)}")
    stimulus.write_stimulus(items, str(tmp_path), {})
    lines = (tmp_path / "port3.txt").read_text().splitlines()
    assert lines[0] == "P 0 -100000"
    assert lines[1].split()[3] == "32"


def test_counters_are_read_before_a_host_reset(tmp_path):
    items = records("S 0 1", f"F 2000000 0 - {frame()}", "R 3000000 host", "S 3100000 1")
    stimulus.write_stimulus(items, str(tmp_path), {"registers": [("IDLE_TIMEOUT", 3)]})
    control = (tmp_path / "control.txt").read_text().splitlines()
    assert control == ["S 0 1", f"C {3000000 - stimulus.SNAPSHOT_NS}", "R 3000000 host", "S 3100000 1",
                       "E 3100000"]
    assert (tmp_path / "settings.txt").read_text().splitlines() == ["W 0 IDLE_TIMEOUT 3", "E"]


def test_sequences_restart_at_a_scan_reset():
    items = records("S 0 1", f"F 10 0 - {frame()}", f"F 1000 0 - {frame()}", "R 2000 scan", f"F 3000 0 - {frame()}")
    assert list(stimulus.sequences(items).values()) == [0, 1, 0]


@pytest.mark.parametrize("text", ["F 10 5 - 0011", "F 10 0 x 0011", "F x 0 - 0011", "R 10 rx9", "S 10 2",
                                  "P 10 1", "Q 10", "F 10 0 - zz"])
def test_bad_records_are_rejected(text):
    with pytest.raises(stimulus.StimulusError):
        stimulus.parse_line(text, 1)


def test_records_out_of_order_or_without_frames_are_rejected(tmp_path):
    path = tmp_path / "traffic.txt"
    path.write_text(f"S 0 1\nF 20 0 - {frame()}\nF 10 1 - {frame()}\n")
    with pytest.raises(stimulus.StimulusError):
        stimulus.read_traffic(str(path))
    path.write_text("S 0 1\n")
    with pytest.raises(stimulus.StimulusError):
        stimulus.read_traffic(str(path))
    with pytest.raises(FileNotFoundError):
        stimulus.read_traffic(str(tmp_path / "missing.txt"))


def test_register_writes_follow_the_retiming(tmp_path):
    path = tmp_path / "traffic.txt"
    path.write_text(f"S 0 1\nF 13000000 0 - {frame()}\nF 13100000 0 - {frame()}\n")
    options = stimulus.seed_options({"registers": "DEADLINE 24", "writes": "13050000 DEADLINE 100"})
    retimed = stimulus.convert(str(path), str(tmp_path / "stimulus"), CLEAR_NS, options)
    with open(retimed) as source:
        lines = [line for line in source.read().splitlines() if not line.startswith("#")]
    assert [line.split()[0] for line in lines] == ["S", "F", "F"]
    first = int(lines[1].split()[1])
    control = (tmp_path / "stimulus" / "control.txt").read_text().splitlines()
    assert control[1] == f"W {first + 50000} DEADLINE 100"
    assert "W 0 DEADLINE 24" in (tmp_path / "stimulus" / "settings.txt").read_text().splitlines()


@pytest.mark.parametrize("seed", [{"registers": "DEADLINE"}, {"writes": "10 DEADLINE"}, {"registers": "SPEED 3"},
                                  {"writes": "x DEADLINE 1"}, {"writes": "10 CONTROL 1"}])
def test_bad_register_settings_are_rejected(seed):
    with pytest.raises(stimulus.StimulusError):
        stimulus.seed_options(seed)
