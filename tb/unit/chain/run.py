#!/usr/bin/env python3
"""Builds the chaining unit testbench, runs every scenario and compares results."""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from scenario import check_case, load_case, random_scenario, rate_scenario, sweep_lanes_scenario  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
CLOCK = 90e6
SOURCES = [
    "tb/models/ecp5_prims.sv",
    "rtl/gw_pkg.sv",
    "rtl/lib/gw_fifo.sv",
    "rtl/lib/gw_ram_sdp.sv",
    "rtl/chain/gw_chain_gap_ram.sv",
    "rtl/chain/gw_chain_gap.sv",
    "rtl/chain/gw_chain_equal.sv",
    "rtl/chain/gw_chain_index_queue.sv",
    "rtl/chain/gw_chain_overflow.sv",
    "rtl/chain/gw_chain_table.sv",
    "rtl/chain/gw_sram_port.sv",
    "rtl/chain/gw_chain.sv",
    "tb/unit/chain/sram_model.sv",
    "tb/unit/chain/tb_chain.sv",
]


def build(simulator, build_dir, io_cells, rtl=None, clear=4096, trace=False):
    sources = [str(ROOT / s) for s in SOURCES]
    if rtl:
        sources = [str(pathlib.Path(rtl).resolve() / pathlib.Path(s).name) if s.startswith("rtl/chain/")
                   else str(ROOT / s) for s in SOURCES]
    out = build_dir / (f"{simulator}{'' if io_cells else '_fabric'}{'' if clear == 4096 else '_clear'}"
                       f"{'_trace' if trace else ''}")
    out.mkdir(parents=True, exist_ok=True)
    params = [f"CLEAR_ADDRESSES={clear}", f"IO_CELLS={int(io_cells)}"]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_chain", "-j", "4", "--Mdir", str(out), "-o", "tb_chain"]
        command += [f"-G{p}" for p in params] + (["+define+CHAIN_TRACE"] if trace else []) + sources
    else:
        command = ["iverilog", "-g2012", "-o", str(out / "tb_chain"), "-s", "tb_chain"]
        command += [f"-Ptb_chain.{p}" for p in params] + (["-DCHAIN_TRACE"] if trace else []) + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{simulator} build failed:\n{result.stdout[-4000:]}{result.stderr[-4000:]}")
    binary = out / "tb_chain"
    return ([str(binary)] if simulator == "verilator" else ["vvp", "-n", str(binary)]), out


def compare(scenario, observed_path):
    results, sweeps = scenario.expected()
    got = {lane: [] for lane in range(4)}
    got_sweeps = {lane: [] for lane in range(4)}
    summary = {}
    words = {}
    for line in observed_path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "W":
            words[int(parts[1], 16)] = parts[2]
        elif parts[0] == "O":
            lane, kind, payload = int(parts[1]), int(parts[2]), int(parts[3], 16)
            (got_sweeps if kind == 2 else got)[lane].append((kind, payload))
        else:
            summary[parts[0]] = parts[1:]
    problems = []
    if "X" not in summary:
        problems.append("no summary, the run did not finish")
    elif summary["X"] != ["0", "0"]:
        problems.append(f"checks failed in the testbench: {' '.join(summary['X'])}")
    counts = dict(zip(("reads", "writes", "bypasses"), summary.get("C", [None] * 8)[1:4]))
    counts["engine"] = summary.get("V", [None])[0]
    for number, address, want in scenario.words:
        have = words.get(address)
        if have is None or not all(c in "0123456789abcdef" for c in have) or int(have, 16) != want:
            problems.append(f"line {number}: SRAM word {address:05x} holds {have}, expected {want:09x}")
    if scenario.release_span is not None:
        span = int(summary.get("L", ["-1"])[0])
        if not 0 < span <= scenario.release_span:
            problems.append(f"release sweep words span {span} cycles, at most {scenario.release_span} allowed")
    for name, want in scenario.counts.items():
        if counts[name] is None or int(counts[name]) != want:
            problems.append(f"{want} {name} expected, {counts[name]} counted")
    for lane in range(4):
        for label, want, have in (("results", results[lane], got[lane]),
                                  ("sweeps", sweeps[lane], got_sweeps[lane])):
            if want != have:
                first = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b),
                             min(len(want), len(have)))
                problems.append(
                    f"lane {lane} {label} differ at {first}: expected "
                    f"{[(k, hex(p)) for k, p in want[first:first + 2]]}, got "
                    f"{[(k, hex(p)) for k, p in have[first:first + 2]]} "
                    f"({len(want)} expected, {len(have)} got)")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build", default=str(ROOT / "build/chain/sim"))
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/chain"))
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--frames", type=int, default=150)
    parser.add_argument("--crowded", type=int, default=4, help="random scenarios that fill the overflow table")
    parser.add_argument("--rate-hits", type=int, default=4000)
    parser.add_argument("--fabric", action="store_true", help="plain registers for the I/O cells")
    parser.add_argument("--rtl", default="", help="another directory in place of rtl/chain")
    parser.add_argument("--full-clear", action="store_true", help="clear all 2^20 addresses")
    parser.add_argument("--only", default="")
    parser.add_argument("--trace", action="store_true", help="log every op, access and return")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build)
    runner, out = build(args.simulator, build_dir, not args.fabric, args.rtl,
                   (1 << 20) if args.full_clear else 4096, args.trace)

    scenarios = []
    for path in sorted(pathlib.Path(args.cases).glob("*.txt")):
        scenario = load_case(path)
        problems = check_case(scenario)
        if problems:
            sys.exit(f"{path.name}: the reference disagrees with the case: {problems}")
        scenarios.append(scenario)
    for seed in range(1, args.seeds + 1):
        scenarios.append(random_scenario(seed, args.frames))
    for seed in range(1, args.crowded + 1):
        scenarios.append(random_scenario(100 + seed, 2 * args.frames, crowded=True))
    for seed in range(1, 3):
        scenarios.append(sweep_lanes_scenario(seed))
    scenarios.append(rate_scenario("hot", args.rate_hits))
    scenarios.append(rate_scenario("random", args.rate_hits))
    scenarios.append(rate_scenario("fresh", args.rate_hits))
    if args.only:
        scenarios = [s for s in scenarios if args.only in s.name]

    # each build has its own run folder, so that runs of several builds can go at once
    failed = 0
    work = out / "runs"
    work.mkdir(parents=True, exist_ok=True)
    for scenario in scenarios:
        stimulus = work / f"{scenario.name}.stim"
        observed = work / f"{scenario.name}.out"
        scenario.write(stimulus)
        run = subprocess.run(runner + [f"+stimulus={stimulus}", f"+observed={observed}"],
                             capture_output=True, text=True)
        log = work / f"{scenario.name}.log"
        log.write_text(run.stdout + run.stderr)
        problems, summary = compare(scenario, observed) if observed.exists() else (["no output"], {})
        counts = summary.get("C", ["?"] * 8)
        line = (f"{scenario.name:22s} hits {scenario.hits:5d} reads {counts[1]:>5s} writes {counts[2]:>5s} "
                f"bypasses {counts[3]:>5s} inserts {counts[4]:>3s} full {counts[5]:>3s} sweeps {counts[6]:>3s}"
                f" engine {summary.get('V', ['?'])[0]:>4s}")
        if scenario.name.startswith("rate") and "H" in summary:
            first, last, hits = (int(x) for x in summary["H"])
            rate = hits / (last - first + 1) * CLOCK
            line += f"  {rate / 1e6:.1f} M hits/s, {int(counts[1]) / max(1, scenario.hits):.3f} reads a hit"
        print(line + ("  FAIL" if problems else "  pass"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    print(f"{len(scenarios) - failed} of {len(scenarios)} scenarios pass on {args.simulator}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
