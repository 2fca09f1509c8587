#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import run_scenarios  # noqa: E402

CLEAR_ADDRESSES = run_scenarios.CLEAR_ADDRESSES


def design_sources():
    return [path for path in run_scenarios.rtl_sources() if path.startswith("rtl/")]


def yosys_share():
    try:
        result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    except OSError:
        return None
    share = result.stdout.strip()
    return share if result.returncode == 0 and os.path.isdir(os.path.join(share, "ecp5")) else None


def up_to_date(target, stamp, key):
    return os.path.exists(target) and os.path.exists(stamp) and open(stamp).read() == key


def run_logged(command, log_path, environment=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        with open(log_path) as log:
            lines = [line for line in log.read().splitlines() if "rror" in line]
        for line in lines[:15]:
            print(f"  {line}")
    return result.returncode == 0


def synthesize(directory):
    os.makedirs(directory, exist_ok=True)
    sources = design_sources()
    netlist = os.path.join(directory, "gw_top_netlist.v")
    stamp = os.path.join(directory, "netlist.sha256")
    inputs = sources + ["flow/synth.tcl", "flow/ecp5_blackbox.sv", "tb/gate/netlist.tcl"]
    key = run_scenarios.digest(inputs, f"CLEAR_ADDRESSES={CLEAR_ADDRESSES}")
    if up_to_date(netlist, stamp, key):
        print("netlist is up to date")
        return netlist
    if os.path.exists(stamp):
        os.remove(stamp)
    started = time.time()
    environment = dict(os.environ, SYNTH_OUT=directory, SYNTH_SOURCES=" ".join(sources),
                       GATE_CLEAR_ADDRESSES=str(CLEAR_ADDRESSES))
    if not run_logged(["yosys", "-q", "-l", os.path.join(directory, "yosys.log"), "-c", "tb/gate/netlist.tcl"],
                      os.path.join(directory, "yosys.out"), environment) or not os.path.exists(netlist):
        print(f"synthesis failed, see {directory}/yosys.log")
        return None
    with open(stamp, "w") as out:
        out.write(key)
    print(f"netlist written in {time.time() - started:.0f} s")
    return netlist


def build_gate(directory, netlist, share):
    cells = os.path.join(share, "ecp5")
    sources = (["rtl/gw_pkg.sv", os.path.join(share, "simcells.v"), os.path.join(cells, "common_sim.vh"),
                os.path.join(cells, "ccu2c_sim.vh"),
                "tb/models/ecp5_prims.sv", "tb/models/ecp5_dp16kd.sv", netlist, "tb/gate/gw_top_gate.sv"]
               + sorted(glob.glob("tb/top/*.sv", root_dir=ROOT)))
    binary = os.path.join(directory, "gw_tb")
    command = ["verilator", "--binary", "--timing", "-O1", "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "+define+NO_INCLUDES", f"-I{cells}", "--top-module", "gw_tb",
               f"-GCLEAR_ADDRESSES={CLEAR_ADDRESSES}", "-Mdir", os.path.join(directory, "obj"),
               "-o", os.path.abspath(binary), "--build-jobs", "8"] + sources
    return build(command, sources, binary, directory)


def build_four_state(directory):
    os.makedirs(directory, exist_ok=True)
    sources = run_scenarios.icarus_primitives(run_scenarios.rtl_sources(), directory) + ["tb/gate/gw_pin_check.sv"]
    binary = os.path.join(directory, "gw_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "gw_tb", "-s", "gw_pin_check",
               f"-Pgw_tb.CLEAR_ADDRESSES={CLEAR_ADDRESSES}", "-o", binary] + sources
    return build(command, sources, binary, directory)


def build(command, sources, binary, directory):
    os.makedirs(directory, exist_ok=True)
    stamp = os.path.join(directory, "sources.sha256")
    key = run_scenarios.digest(sources, " ".join(command))
    if up_to_date(binary, stamp, key):
        print(f"{os.path.basename(binary)} is up to date")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    started = time.time()
    if not run_logged(command, os.path.join(directory, "build.log")) or not os.path.exists(binary):
        print(f"build failed, see {directory}/build.log")
        return None
    with open(stamp, "w") as out:
        out.write(key)
    print(f"built {os.path.basename(binary)} in {time.time() - started:.0f} s")
    return binary


def read_summary(path):
    summary = {}
    if os.path.isfile(path):
        with open(path) as source:
            for line in source:
                name, _, value = line.strip().partition(" ")
                summary[name] = value
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="gate-level smoke test and four-state run")
    parser.add_argument("check", choices=("gate", "four-state"))
    parser.add_argument("--scenario", default="min_max_frames")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=float, default=7200.0, help="wall seconds for the simulation")
    args = parser.parse_args(argv)

    chosen = [s for s in run_scenarios.SCENARIOS if s[0] == args.scenario]
    if not chosen:
        print(f"FAIL unknown scenario {args.scenario}")
        return 1
    name, case, _, frames = chosen[0]
    build_dir = os.path.abspath(args.build)
    started = time.time()

    if args.check == "gate":
        share = yosys_share()
        if share is None:
            print("FAIL the yosys cell models were not found (yosys-config --datdir)")
            return 1
        netlist = synthesize(os.path.join(build_dir, "netlist"))
        binary = build_gate(os.path.join(build_dir, "verilator", "build"), netlist, share) if netlist else None
        simulator = "verilator"
    else:
        binary = build_four_state(os.path.join(build_dir, "icarus", "build"))
        simulator = "icarus"
    if binary is None:
        print(f"FAIL {args.check}: nothing was simulated")
        return 1

    name, passed, detail, simulated, total = run_scenarios.run_one(name, case, frames, simulator, binary,
                                                                     build_dir, args.timeout)
    output = os.path.join(build_dir, simulator, name, "output")
    if args.check == "four-state":
        summary = read_summary(os.path.join(output, "four_state.txt"))
        if "end" not in summary:
            passed, detail = False, "the pin check wrote no summary"
        elif "armed" not in summary or int(summary.get("checks", "0")) == 0:
            passed, detail = False, "the pin check never armed"
        elif summary.get("unknowns") != "0":
            passed, detail = False, f"{summary['unknowns']} unknown pin values, first {summary.get('first', '')}"
        else:
            detail = (f"no unknown pin from {int(summary['armed']) / 1e6:.3f} us on, "
                      f"{summary['checks']} checks; {detail}")

    print(f"{'pass' if passed else 'FAIL'} {args.check} {name}: simulation {simulated:.0f} s, "
          f"{time.time() - started:.0f} s in all  {detail[:300]}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
