#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tb" / "unit" / "reset"

# sources in compile order, and the fault that each testbench plants with +plant=
BENCHES = {
    "scanner": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/scan/*.sv"], "valid"),
    "verifier": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/scan/*.sv"], "valid"),
    "parser": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/parser/*.sv"], "ready"),
    "router": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/router/*.sv"], "ready"),
    "chain": (["tb/models/ecp5_prims.sv", "rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/chain/*.sv",
               "tb/unit/chain/sram_model.sv"], "ready"),
    "verdict": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/verdict/*.sv"], "ready"),
    "host": (["rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/host/*.sv"], "ready"),
    "mac": (["tb/models/ecp5_prims.sv", "rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/mac/*.sv"], "ready"),
    "transmit": (["tb/models/ecp5_prims.sv", "rtl/gw_pkg.sv", "rtl/lib/*.sv", "rtl/mac/*.sv", "rtl/verdict/*.sv",
                  "rtl/top/gw_reset_ctrl.sv"], "long_reset"),
}

CHECK = re.compile(r"^(PASS|FAIL) ([\w.]+)(?::? (.*))?$")
END = re.compile(r"^END (\S+) checks (\d+) failures (\d+)")


def sources(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise FileNotFoundError(pattern)
        files += found
    return files


def build(name, build_dir, threads):
    top = f"tb_reset_{name}"
    out = build_dir / name
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / top
    binary.unlink(missing_ok=True)
    try:
        files = sources(BENCHES[name][0]) + [str(HERE / f"{top}.sv")]
    except FileNotFoundError as missing:
        return None, f"no source matches {missing}"
    # -O0 because the C++ build takes far longer than any of these runs. The
    # initial blocks are kept whole, because Verilator 5.046 loses the join
    # of a fork when it splits the block over functions.
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-CFLAGS", "-O0",
               "--output-split-cfuncs", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{HERE}", "--top-module", top,
               "-Mdir", str(out / "obj"), "-o", top] + files
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except FileNotFoundError:
            return None, "verilator not found"
        except subprocess.TimeoutExpired:
            return None, "build timed out"
    if status != 0 or not binary.exists():
        return None, f"build failed, see {out / 'build.log'}"
    return binary, ""


def run(name, binary, plant, build_dir, timeout):
    log_path = build_dir / name / (f"plant_{plant}.log" if plant else "run.log")
    command = [str(binary)] + ([f"+plant={plant}"] if plant else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        if result.returncode != 0:
            text += f"\nexit status {result.returncode}\n"
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        text = (partial.decode(errors="replace") if isinstance(partial, bytes) else partial) + "\nrun timed out\n"
    log_path.write_text(text)
    checks, ended, unparsed = [], None, []
    for line in text.splitlines():
        match = CHECK.match(line)
        if match:
            checks.append((match.group(2), match.group(1) == "PASS", match.group(3) or ""))
        elif END.match(line):
            ended = END.match(line)
        elif line.startswith(("PASS", "FAIL", "END", "exit status", "run timed out")):
            unparsed.append(line)
    return checks, ended, unparsed, log_path


def read_listed(path):
    listed = {}
    if path.is_file():
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"{path}:{number}: {name} has no reason")
            listed[name] = reason.strip()
    return listed


def bench_job(name, args):
    started = time.time()
    binary, problem = build(name, args.build, args.threads)
    built = time.time() - started
    if binary is None:
        return name, built, problem, None, None
    clean = run(name, binary, "", args.build, args.timeout)
    planted = run(name, binary, BENCHES[name][1], args.build, args.timeout) if not args.no_plant else None
    return name, built, "", clean, planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "reset-units")
    parser.add_argument("--only", nargs="*", default=None, help="testbench names, default all")
    parser.add_argument("--threads", type=int, default=2, help="C++ build threads per testbench")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per simulation")
    parser.add_argument("--no-plant", action="store_true", help="skip the planted-fault runs")
    parser.add_argument("--listed-pass", action="store_true",
                        help="exit zero when every failing check is a listed miss")
    args = parser.parse_args()
    args.build = args.build.resolve()
    names = args.only or list(BENCHES)
    unknown = [n for n in names if n not in BENCHES]
    if unknown:
        sys.exit(f"unknown testbench: {' '.join(unknown)}")

    listed = read_listed(ROOT / "tests" / "listed_misses.txt")
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(names)) as pool:
        jobs = [pool.submit(bench_job, name, args) for name in names]
        outcomes = {job.result()[0]: job.result() for job in jobs}

    errors, listed_failures, total = [], [], 0
    for name in names:
        _, built, problem, clean, planted = outcomes[name]
        if problem:
            print(f"{name:9} FAIL {problem}")
            errors.append(name)
            continue
        checks, ended, unparsed, log_path = clean
        failed = [c for c in checks if not c[1]]
        total += len(checks)
        state = "ran to its end" if ended else f"did not reach its end, see {log_path}"
        print(f"{name:9} {len(checks):3} checks, {len(failed)} failed, build {built:.0f} s, {state}")
        if not ended or not checks:
            errors.append(f"{name} incomplete")
        for line in unparsed:
            print(f"  unparsed: {line}")
            errors.append(f"{name} unparsed")
        if ended and (int(ended.group(2)) != len(checks) or int(ended.group(3)) != len(failed)):
            print(f"  END line counts {ended.group(2)} checks and {ended.group(3)} failures, "
                  f"{len(checks)} and {len(failed)} were printed")
            errors.append(f"{name} count")
        for check, _, detail in failed:
            if check in listed:
                print(f"  FAIL {check} (listed miss): {detail}")
                listed_failures.append(check)
            else:
                print(f"  FAIL {check}: {detail}")
                errors.append(check)
        passing = {c[0] for c in checks if c[1]}
        for check in sorted(passing & set(listed)):
            print(f"  FAIL {check} passes but is listed as a miss in tests/listed_misses.txt")
            errors.append(check)
        printed = {c[0] for c in checks}
        for check in sorted(c for c in listed if c.split(".")[0] == name and c not in printed):
            print(f"  FAIL {check} is listed as a miss but was not run")
            errors.append(check)

        # the planted fault must fail a check that passes as written
        if planted is not None:
            plant_checks, plant_end, _, plant_log = planted
            caught = [c[0] for c in plant_checks if not c[1] and c[0] in passing]
            if plant_end and caught:
                print(f"  planted fault '{BENCHES[name][1]}' caught by {', '.join(caught)}")
            else:
                print(f"  FAIL planted fault '{BENCHES[name][1]}' not caught, see {plant_log}")
                errors.append(f"{name} plant")

    print(f"\n{total} checks in {len(names)} testbenches, {len(errors)} failures, "
          f"{len(listed_failures)} listed misses, {time.time() - started:.0f} s")
    if errors or (listed_failures and not args.listed_pass):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
