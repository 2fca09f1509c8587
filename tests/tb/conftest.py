import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
for folder in ("model", "tb", os.path.join("tb", "top")):
    sys.path.insert(0, os.path.join(ROOT, folder))

import stimulus  # noqa: E402
from gwmodel.classify import classify  # noqa: E402
from gwmodel.compiler import Table  # noqa: E402
from gwmodel.run import Model, Options, write_results  # noqa: E402

CLEAR_NS = 182_044
CASE = os.path.join(ROOT, "tests", "cases", "interleave")


def run_model(traffic, directory, clear_ns=CLEAR_NS):
    table = Table.load(os.path.join(CASE, "table"))
    options = Options(clear_us=clear_ns / 1000)
    results = Model(table, options).run(stimulus_records(traffic))
    write_results(results, directory)
    return results


def stimulus_records(path):
    from gwmodel.traffic import read_traffic
    return read_traffic(path)


def write_lines(path, lines, end=True):
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        if end:
            out.write("end\n")


# outputs of a design that does exactly what the model says
def perfect_outputs(work):
    stimulus_dir = os.path.join(work, "stimulus")
    expected = os.path.join(work, "expected")
    observed = os.path.join(work, "output")
    os.makedirs(observed)
    frames = {}
    with open(os.path.join(stimulus_dir, "frames.txt")) as source:
        for text in source:
            words = text.split()
            port, position, sequence, start, end = map(int, words[1:6])
            frames.setdefault(port, []).append((position, sequence, start, end, words[8]))
    for port, items in frames.items():
        write_lines(os.path.join(observed, f"received{port}.txt"),
                    [f"Q {p} {s * 1000} {e * 1000}" for p, _, s, e, _ in items])
    sent = {lane: [] for lane in range(4)}
    cursor = {lane: 0 for lane in range(4)}
    with open(os.path.join(expected, "forwarded.txt")) as source:
        for text in source:
            _, lane, sequence, data = text.split()
            lane = int(lane)
            items = frames[lane]
            while not (items[cursor[lane]][1] == int(sequence) and items[cursor[lane]][4] == data):
                cursor[lane] += 1
            position, _, start, end, _ = items[cursor[lane]]
            cursor[lane] += 1
            sent[lane].append(f"X {lane} {len(sent[lane])} {end * 1000 + 900_000} {end * 1000 + 990_000} "
                              f"{12 if sent[lane] else -1} - {data}")
    for lane in range(4):
        write_lines(os.path.join(observed, f"transmitted{lane ^ 1}.txt"), sent[lane])
    events, reports = [], []
    with open(os.path.join(expected, "events.txt")) as source:
        for index, text in enumerate(source):
            _, lane, flow, sig, end = text.split()
            events.append(text.strip())
            reports.append(f"V {lane} {flow} {sig} {end} {index} - {1_300_000 + index}")
    write_lines(os.path.join(observed, "events.txt"), events)
    write_lines(os.path.join(observed, "reports.txt"), reports)
    write_lines(os.path.join(observed, "flags.txt"), [])
    counts = {9 * port: len(items) for port, items in frames.items()}
    write_lines(os.path.join(observed, "counters.txt"),
                ["N 0 1500000"] + [f"C {k} {counts.get(k, 0)}" for k in range(103)])
    write_lines(os.path.join(observed, "sticky.txt"), [])
    write_lines(os.path.join(observed, "resets.txt"), [])
    write_lines(os.path.join(observed, "infos.txt"),
                [f"I {port} {sequence} 0 {classify(bytes.fromhex(data), port, sequence).flow_hash:016x} 10000 "
                 f"{end + 200}" for port, items in sorted(frames.items()) for _, sequence, _, end, data in items])
    write_lines(os.path.join(observed, "clocks.txt"), ["tx_clk 1000 8000.000"])
    with open(os.path.join(observed, "sim.log"), "w") as out:
        out.write("simulation done at 2000000000 ps with 0 errors\n")
    return observed


@pytest.fixture(scope="session")
def prepared(tmp_path_factory):
    work = str(tmp_path_factory.mktemp("case"))
    traffic = stimulus.convert(os.path.join(CASE, "traffic.txt"), os.path.join(work, "stimulus"), CLEAR_NS)
    run_model(traffic, os.path.join(work, "expected"))
    return work


@pytest.fixture
def case(prepared, tmp_path):
    work = str(tmp_path / "work")
    shutil.copytree(prepared, work)
    perfect_outputs(work)
    return work
