#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import cases  # noqa: E402
import compare  # noqa: E402
import stimulus  # noqa: E402

# the design clears 2^14 of the 2^20 addresses in simulation, and the sram
# model wipes itself at every clear request in place of the rest
CLEAR_ADDRESSES = 1 << 14
CHAIN_MHZ = 90.0
CLEAR_NS = round(CLEAR_ADDRESSES / CHAIN_MHZ * 1000)

# name, case folder, sets, frames of a long run
SCENARIOS = (
    ("min_max_frames", "min_max_frames", "ci full", None),
    ("fcs_errors", "fcs_errors", "ci full", None),
    ("link_drop", "link_drop", "ci full", None),
    ("interleave", "interleave", "ci full", None),
    ("slot_reuse", "slot_reuse_short", "ci full", None),
    ("hot_burst", "hot_burst", "ci full", None),
    ("back_pressure", "back_pressure", "ci full", None),
    ("reset_scan", "reset_scan", "ci full", None),
    ("reset_chain", "reset_chain", "ci full", None),
    ("reset_tx", "reset_tx", "ci full", None),
    ("reset_host", "reset_host", "ci full", None),
    ("drift", "drift", "ci full", None),
    ("drift_short", "drift_short", "ci full", 10500),
    ("dense_anchors", "dense_anchors", "ci full", None),
    ("event_overflow", "event_overflow", "ci full", None),
    ("event_after_reuse", "event_after_reuse", "ci full", None),
    ("blocked_fin", "blocked_fin", "ci full", None),
    ("overflow_flow", "overflow_flow", "ci full", None),
    ("split_fragments", "split_fragments", "ci full", None),
    ("chain_renew", "chain_renew", "ci full", None),
    ("chain_false_match", "chain_false_match", "ci full", None),
    ("chain_restart", "chain_restart", "ci full", None),
    ("fin_match", "fin_match", "ci full", None),
    ("fin_follow", "fin_follow", "ci full", None),
    ("handover_block", "handover_block", "ci full", None),
    ("handover_flag", "handover_flag", "ci full", None),
    ("reset_tx_room", "reset_tx_room", "ci full", None),
    ("reset_tx_sweep", "reset_tx_sweep", "ci full", None),
    ("runts", "runts", "ci full", None),
    ("late_runts", "late_runts", "ci full", None),
    ("chain_behind", "chain_behind", "ci full", None),
    ("release_sweeps", "release_sweeps", "ci full", 5200),
    ("full_table", "full_table", "full", None),
    ("sessions", "sessions", "full", None),
    ("overload", "overload", "full", None),
    ("slot_reuse_timers", "slot_reuse", "full", None),
    ("epochs", "epochs", "full", 600),
    ("reference_rate", "reference_rate", "full", 13600),
    ("rate_hot", "back_pressure", "full", 8000),
    ("drift_long", "drift", "full", 1600),
    ("live_2048", "live_2048", "full", 13600),
    ("flows_24", "flows_24", "full", 15000),
    ("stash_churn", "stash_churn", "full", 59524),
    ("minimum", "minimum", "full", 214400),
    ("minimum_tcp", "minimum_tcp", "full", 59524),
    ("maximum", "maximum", "full", 10000),
    ("hot", "hot", "full", 10000),
    ("skew", "skew", "full", 13200),
)


def rtl_sources():
    groups = [["rtl/gw_pkg.sv"], sorted(glob.glob("rtl/lib/*.sv"))]
    groups.append(sorted(sum((glob.glob(f"rtl/{unit}/*.sv") for unit in ("mac", "parser", "scan", "router")), [])))
    groups.append(sorted(sum((glob.glob(f"rtl/{unit}/*.sv") for unit in ("chain", "verdict", "host")), [])))
    groups.append(sorted(glob.glob("rtl/top/*.sv")))
    testbench = ["tb/models/ecp5_prims.sv"] + sorted(glob.glob("tb/top/*.sv"))
    return [path for group in groups for path in group] + testbench


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(os.path.join(ROOT, path) if not os.path.isabs(path) else path, "rb") as source:
            hasher.update(path.encode() + source.read())
    return hasher.hexdigest()


# icarus 13 fails an internal assertion on the string compare of two
# parameters of different length in the DELAYG model, so it gets a copy of
# the primitive models with the compare resolved for the two uses in the design
ICARUS_DELAYG = ('localparam int TAPS = DEL_MODE == "SCLK_CENTERED" ? 39 : DEL_VALUE;',
                 'localparam int TAPS = DEL_VALUE == 0 ? 39 : DEL_VALUE;')


def icarus_primitives(sources, directory):
    original = "tb/models/ecp5_prims.sv"
    with open(os.path.join(ROOT, original)) as source:
        text = source.read()
    if ICARUS_DELAYG[0] not in text:
        return sources
    copy = os.path.join(directory, "ecp5_prims.sv")
    with open(copy, "w") as out:
        out.write(text.replace(*ICARUS_DELAYG))
    print("icarus: DELAYG compare resolved in a copy of the primitive models")
    return [copy if path == original else path for path in sources]


def build(simulator, directory, coverage=False):
    sources = rtl_sources()
    os.makedirs(directory, exist_ok=True)
    if simulator == "icarus":
        sources = icarus_primitives(sources, directory)
    stamp = os.path.join(directory, "sources.sha256")
    if simulator == "verilator":
        binary = os.path.join(directory, "gw_tb")
        command = ["verilator", "--binary", "--timing", "-O2", "-CFLAGS", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "gw_tb", f"-GCLEAR_ADDRESSES={CLEAR_ADDRESSES}",
                   "+define+GW_TB_PROBES", "-Itb/top",
                   "-Mdir", os.path.join(directory, "obj"), "-o", os.path.abspath(binary),
                   "--build-jobs", "8"] + sources
        if coverage:
            command[1:1] = ["--coverage-line"]
    else:
        binary = os.path.join(directory, "gw_tb.vvp")
        command = ["iverilog", "-g2012", "-s", "gw_tb", f"-Pgw_tb.CLEAR_ADDRESSES={CLEAR_ADDRESSES}",
                   "-o", binary] + sources
    key = digest(sources + sorted(glob.glob("tb/top/*.svh", root_dir=ROOT)), " ".join(command))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"{simulator}: build is up to date")
        return binary
    started = time.time()
    with open(os.path.join(directory, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(os.path.join(directory, "build.log")) as log:
            lines = [line for line in log.read().splitlines() if "Error" in line or "error" in line]
        print(f"{simulator}: build failed, see {directory}/build.log")
        for line in lines[:15]:
            print(f"  {line}")
        return None
    with open(stamp, "w") as out:
        out.write(key)
    print(f"{simulator}: built in {time.time() - started:.0f} s")
    return binary


def read_seed(path):
    settings = {}
    if os.path.exists(path):
        with open(path) as source:
            for line in source:
                line = line.strip()
                if line and not line.startswith("#"):
                    name, value = line.split(None, 1)
                    settings[name] = value
    return settings


def model(*arguments):
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    return subprocess.run([sys.executable, "-m"] + list(arguments), cwd=ROOT, env=environment,
                          capture_output=True, text=True)


def prepare(name, case, frames, work):
    case_dir = os.path.join(ROOT, "tests", "cases", case)
    if not os.path.isdir(case_dir):
        raise RuntimeError(f"no case folder tests/cases/{case}")
    scenario_path = os.path.join(case_dir, "scenario.txt")
    scenario = compare.read_scenario(scenario_path)
    seed = read_seed(os.path.join(case_dir, "seed.txt"))

    source = case_dir
    if frames:
        source = os.path.join(work, "case")
        if seed.get("generator") == cases.GENERATOR:
            cases.generate(seed["profile"], int(seed["seed"]), source, frames)
        else:
            result = model("gwmodel", "generate", seed["profile"], "--seed", seed["seed"], "--frames",
                           str(frames), "-o", source)
            if result.returncode != 0:
                raise RuntimeError(f"generate failed: {result.stderr.strip()[-300:]}")

    table = os.path.join(work, "table")
    result = model("gwmodel", "compile", os.path.join(source, "signatures.txt"), "-o", table)
    if result.returncode != 0:
        raise RuntimeError(f"compile failed: {result.stderr.strip()[-300:]}")

    options = stimulus.seed_options(seed)
    retimed = stimulus.convert(os.path.join(source, "traffic.txt"), os.path.join(work, "stimulus"), CLEAR_NS,
                               options)
    result = model("gwmodel.run", "--table", table, "--traffic", retimed, "-o", os.path.join(work, "expected"),
                   "--clear-us", f"{CLEAR_NS / 1000:.3f}",
                   "--idle-timeout-s", options.get("idle_timeout_s", "30"),
                   "--block-hold-s", options.get("block_hold_s", "120"),
                   "--unscanned", options.get("unscanned", "pass"))
    if result.returncode != 0:
        raise RuntimeError(f"model failed: {result.stderr.strip()[-300:]}")
    return scenario_path, scenario.settings, table


def run_one(name, case, frames, simulator, binary, build_dir, timeout, coverage=False):
    work = os.path.join(build_dir, simulator + ("-coverage" if coverage else ""), name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "output"))
    started = time.time()
    try:
        scenario_path, settings, table = prepare(name, case, frames, work)
    except (RuntimeError, stimulus.StimulusError, compare.CheckError, KeyError) as error:
        return name, False, f"preparation: {error}", 0.0, 0.0

    plusargs = [f"+stimulus={os.path.join(work, 'stimulus')}", f"+output={os.path.join(work, 'output')}",
                f"+table={table}", f"+table_mode={settings.get('table_mode', 'sparse')}",
                f"+drain={settings.get('drain', 'during')}",
                f"+osc_ppb={round(float(settings.get('osc_ppm', '0')) * 1000)}",
                f"+max_time_us={settings.get('max_time_us', '20000')}"]
    if simulator == "icarus":
        plusargs = [f"+table_mode={settings.get('table_mode', 'direct')}" if p.startswith("+table_mode") else p
                    for p in plusargs]
        command = ["vvp", "-n", binary] + plusargs
    else:
        command = [binary] + plusargs
    if coverage:
        command.append(f"+verilator+coverage+file+{os.path.join(work, 'coverage.dat')}")
    log_path = os.path.join(work, "output", "sim.log")
    simulated = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    simulated = time.time() - simulated
    if status != 0:
        with open(log_path) as log:
            tail = [line for line in log.read().splitlines() if line.strip()][-3:]
        reason = "timed out" if status == "time-out" else status if isinstance(status, str) else f"exited {status}"
        return name, False, f"simulation {reason}: " + " | ".join(tail)[-300:], simulated, time.time() - started

    arguments = ["--expected", os.path.join(work, "expected"), "--stimulus", os.path.join(work, "stimulus"),
                 "--observed", os.path.join(work, "output"), "--scenario", scenario_path,
                 "--clear-us", f"{CLEAR_NS / 1000:.3f}"]
    with open(os.path.join(work, "compare.log"), "w") as out:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "compare.py")] + arguments,
                                stdout=out, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "compare.log")) as source:
        lines = source.read().splitlines()
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    detail = failures[0] if failures else next((line for line in lines if line.startswith("latency")), "")
    if result.returncode != 0 and not failures:
        detail = "checker exited without a reason: " + " | ".join(lines[-3:])
    return name, result.returncode == 0, detail, simulated, time.time() - started


def main(argv=None):
    parser = argparse.ArgumentParser(description="run the top-level scenarios")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--set", choices=("ci", "full"), default="ci")
    parser.add_argument("--scenario", action="append", help="run only this scenario (repeatable)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sim"))
    parser.add_argument("--jobs", type=int, default=min(16, os.cpu_count() or 1))
    parser.add_argument("--timeout", type=float, default=None,
                        help="wall seconds per simulation (900 for a CI scenario in Verilator, "
                             "14,400 otherwise)")
    parser.add_argument("--strict", action="store_true",
                        help="fail on a listed miss as well, as a release must")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage into its own folder, one coverage.dat per scenario")
    args = parser.parse_args(argv)
    if args.coverage and args.simulator != "verilator":
        print("FAIL line coverage needs verilator")
        return 1

    chosen = [s for s in SCENARIOS if (args.scenario and s[0] in args.scenario)
              or (not args.scenario and args.set in s[2].split())]
    unknown = set(args.scenario or ()) - {s[0] for s in SCENARIOS}
    if unknown or not chosen:
        print(f"FAIL unknown scenarios {sorted(unknown)}" if unknown else "FAIL no scenario chosen")
        return 1

    build_dir = os.path.abspath(args.build)
    variant = args.simulator + ("-coverage" if args.coverage else "")
    binary = build(args.simulator, os.path.join(build_dir, variant, "build"), args.coverage)
    if binary is None:
        print("FAIL the simulation did not build, so no scenario ran")
        return 1

    started = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, case, frames, args.simulator, binary, build_dir,
                               args.timeout or (900.0 if "ci" in sets.split() and args.simulator == "verilator"
                                                else 14400.0), args.coverage)
                   for name, case, sets, frames in chosen]
        for future in concurrent.futures.as_completed(futures):
            name, passed, detail, simulated, total = future.result()
            results.append((name, passed, detail, simulated, total))
            print(f"{'pass' if passed else 'FAIL'} {name:18} {simulated:6.0f} s  {detail[:150]}", flush=True)

    order = [s[0] for s in chosen]
    results.sort(key=lambda item: order.index(item[0]))
    failed = [r for r in results if not r[1]]
    print(f"\n{len(results) - len(failed)} of {len(results)} scenarios passed in {time.time() - started:.0f} s "
          f"({args.simulator}, {args.set if not args.scenario else 'selected'})")

    # a listed miss must still fail, and any other failure fails the run
    listed = read_listed_misses(os.path.join(ROOT, "tests", "listed_misses.txt"))
    status = 0
    for name, _, detail, _, _ in failed:
        if name in listed and not args.strict:
            print(f"  listed miss {name}: {detail[:200]}")
        else:
            print(f"  FAIL {name}: {detail[:200]}")
            status = 1
    for name, passed, _, _, _ in results:
        if passed and name in listed:
            print(f"  FAIL {name}: passes but is listed as a miss in tests/listed_misses.txt")
            status = 1
    return status


def read_listed_misses(path):
    if not os.path.isfile(path):
        return {}
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"tests/listed_misses.txt:{number}: {name} has no reason")
            listed[name] = reason.strip()
    return listed


if __name__ == "__main__":
    sys.exit(main())
