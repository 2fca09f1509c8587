#!/usr/bin/env python3
"""Summarize synthesis, packing and place-and-route results, and fail on any missing section."""
import json
import os
import re
import sys

import hold_check

CLOCK_TARGETS = {
    "scan_clk": 80.0,
    "chain_clk": 90.0,
    "tx_clk": 125.0,
    "host_clk": 50.0,
    "spi_sclk": 50.0,
    "phy_rxc[0]": 125.0,
    "phy_rxc[1]": 125.0,
    "phy_rxc[2]": 125.0,
    "phy_rxc[3]": 125.0,
    "clk25": 25.0,
}
LUT_TARGET = 52700
BRAM_AVAILABLE = 208


def fail(message):
    print(f"report: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def synth(folder):
    text = read(os.path.join(folder, "stat.txt"))
    cells = {}
    section = text[text.rfind("=== design hierarchy ==="):] if "=== design hierarchy ===" in text else text
    for name in ("LUT4", "TRELLIS_FF", "DP16KD", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "MULT18X18D"):
        match = re.findall(rf"^\s+(\d+)\s+{name}\s*$|^\s+{name}\s+(\d+)\s*$", section, re.M)
        if match:
            last = match[-1]
            cells[name] = int(last[0] or last[1])
        else:
            cells[name] = 0
    if cells["LUT4"] == 0:
        fail("no LUT4 count in the synthesis statistics")
    luts = cells["LUT4"] + 2 * cells["CCU2C"]
    print(f"synthesis: LUT4 {cells['LUT4']}, CCU2C {cells['CCU2C']} (LUT total {luts} of the {LUT_TARGET} estimate), "
          f"FF {cells['TRELLIS_FF']}, DP16KD {cells['DP16KD']} of {BRAM_AVAILABLE}, "
          f"DPR16X4 {cells['TRELLIS_DPR16X4']}, MULT18X18D {cells['MULT18X18D']}")
    check = read(os.path.join(folder, "check.txt"))
    problems = [line for line in check.splitlines() if line.startswith("Warning")]
    if problems:
        print(f"synthesis check: {len(problems)} warnings, first: {problems[0]}")


def utilization(report):
    used = report.get("utilization")
    if not used:
        fail("no utilization section in the nextpnr report")
    lines = []
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "MULT18X18D"):
        if name in used:
            lines.append(f"{name} {used[name]['used']}/{used[name]['available']}")
    return ", ".join(lines)


def pack(folder):
    report = json.loads(read(os.path.join(folder, "report.json")))
    print("packing:", utilization(report))


def clock_target(name):
    for clock, target in CLOCK_TARGETS.items():
        if name == clock or name.endswith("." + clock) or name.endswith("$" + clock) or clock in name:
            return clock, target
    return None, None


def pnr(folder):
    verdict_path = os.path.join(folder, "verdict")
    if os.path.exists(verdict_path):
        os.remove(verdict_path)
    report = json.loads(read(os.path.join(folder, "report.json")))
    code = int(read(os.path.join(folder, "exit_code")).strip())
    print("place and route:", utilization(report))
    fmax = report.get("fmax")
    if not fmax:
        fail("no fmax section in the nextpnr report")
    met = True
    for name, figures in sorted(fmax.items()):
        clock, target = clock_target(name)
        achieved = figures["achieved"]
        constraint = figures["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        if achieved < constraint:
            met = False
        # a wrong pll divider moves the derived constraint, so hold it to the plan too
        if target is None:
            verdict += ", no planned frequency"
            met = False
        elif abs(constraint - target) > 0.01 * target:
            verdict += f", constraint differs from the planned {target:.1f} MHz"
            met = False
        print(f"  {name}: {achieved:.1f} MHz against {constraint:.1f} MHz ({clock or 'unmapped'}), {verdict}")
    log = read(os.path.join(folder, "nextpnr.log"))
    if "ERROR" in log and code == 0:
        fail("nextpnr logged an error but exited 0")

    # hold from the routed delays; nextpnr's own count is shown but not used (doc/clocks.rst, Hold)
    hold_met, hold = hold_result(folder)
    print(f"  hold: {hold}")
    with open(os.path.join(folder, "hold.txt"), "w") as handle:
        handle.write(hold + "\n")
    own = re.search(r"(\d+) Hold/min time violations", log)
    if own:
        print(f"  nextpnr's own hold analysis lists {own[1]} violations")

    # clock crossings: each routed path must stay within the shorter of the two periods
    routed = log[log.rfind("Routing complete"):] if "Routing complete" in log else ""
    if not routed:
        fail("no post-route timing in the nextpnr log")
    crossings = re.findall(r"Max delay (posedge|negedge) (?:\$glbnet\$)?(\S+)\s+-> (posedge|negedge) (?:\$glbnet\$)?(\S+?)\s*: ([0-9.]+) ns",
                           routed)
    if not crossings:
        fail("no clock-to-clock delays in the nextpnr log")
    print("  clock crossings (routed maximum against the shorter period):")
    for _, source, _, sink, delay in crossings:
        if source == sink:
            continue
        _, source_target = clock_target(source)
        _, sink_target = clock_target(sink)
        if source_target is None or sink_target is None:
            fail(f"crossing between unplanned clocks {source} and {sink}")
        bound = 1000.0 / max(source_target, sink_target)
        verdict = "within" if float(delay) <= bound else "OVER"
        if float(delay) > bound:
            met = False
        print(f"    {source} -> {sink}: {float(delay):.2f} ns, bound {bound:.2f} ns, {verdict}")

    met = met and hold_met
    print(f"  nextpnr exit code {code}")
    met = met and code == 0
    with open(verdict_path, "w") as handle:
        handle.write(("met" if met else "not met") + "\n")
    if not met:
        sys.exit(1)


def hold_result(folder):
    try:
        result = hold_check.run(os.path.join(folder, "routed.sdf"), os.path.join(folder, "report.json"))
        return hold_check.summary(result)
    except Exception as error:
        return False, f"unchecked, {error}"


def seeds(folder, seed_list, committed):
    # the committed seed and at least one of the others must meet every clock and hold
    rows = []
    met = {}
    for seed in seed_list:
        record = os.path.join(folder, f"seed{seed}", "hold.txt")
        hold = read(record).strip() if os.path.isfile(record) else "unchecked, no hold record"
        verdict_path = os.path.join(folder, f"seed{seed}", "verdict")
        verdict = read(verdict_path).strip() if os.path.isfile(verdict_path) else "no verdict"
        met[seed] = verdict == "met"
        path = os.path.join(folder, f"seed{seed}", "report.json")
        if not os.path.isfile(path):
            rows.append((seed, f"{verdict}; no report; hold {hold}"))
            continue
        report = json.loads(read(path))
        fmax = report.get("fmax") or {}
        if fmax:
            worst = min((f["achieved"] - f["constraint"], name) for name, f in fmax.items())
            rows.append((seed, f"{verdict}; worst margin {worst[0]:+.1f} MHz on {worst[1]}; hold {hold}"))
        else:
            rows.append((seed, f"{verdict}; no fmax section; hold {hold}"))
    for seed, text in rows:
        print(f"seed {seed}: {text}")
    if committed not in met:
        fail(f"the committed seed {committed} is not among the seeds {' '.join(seed_list)}")
    others = [seed for seed in seed_list if seed != committed]
    if not met[committed]:
        fail(f"the committed seed {committed} does not meet every clock and hold")
    if not any(met[seed] for seed in others):
        fail(f"none of the seeds {' '.join(others)} meets every clock and hold")
    print(f"seeds: the committed seed {committed} and "
          f"{sum(met[seed] for seed in others)} of {len(others)} others meet every clock and hold")


def main():
    if len(sys.argv) < 3:
        fail("usage: report.py synth|pack|pnr FOLDER | seeds FOLDER COMMITTED SEEDS...")
    kind, folder = sys.argv[1], sys.argv[2]
    if kind == "synth":
        synth(folder)
    elif kind == "pack":
        pack(folder)
    elif kind == "pnr":
        pnr(folder)
    elif kind == "seeds":
        if len(sys.argv) < 5:
            fail("usage: report.py seeds FOLDER COMMITTED SEEDS...")
        seeds(folder, sys.argv[4:], sys.argv[3])
    else:
        fail(f"unknown report kind {kind}")


if __name__ == "__main__":
    main()
