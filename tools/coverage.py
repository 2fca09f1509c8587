#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_info(path, source_root):
    lines = collections.defaultdict(dict)
    current = None
    with open(path) as info:
        for record in info:
            record = record.strip()
            if record.startswith("SF:"):
                name = record[3:]
                if os.path.isabs(name):
                    name = os.path.relpath(name, source_root)
                current = os.path.normpath(name)
            elif record.startswith("DA:") and current:
                number, count = record[3:].split(",")[:2]
                line = int(number)
                lines[current][line] = max(lines[current].get(line, 0), int(count))
            elif record == "end_of_record":
                current = None
    return lines


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description="merge the scenario coverage and report the lines of rtl/")
    parser.add_argument("folder", help="coverage folder of run_scenarios.py --coverage")
    parser.add_argument("--threshold", type=float, required=True, help="lowest total line coverage in percent")
    parser.add_argument("--source-root", default=ROOT, help="checkout that the simulation was built from")
    args = parser.parse_args(argv)

    tool = shutil.which("verilator_coverage")
    if tool is None:
        return fail("verilator_coverage is not installed")

    # every scenario that ran must have left its data
    folder = os.path.abspath(args.folder)
    scenarios = sorted(os.path.dirname(path) for path in glob.glob(os.path.join(folder, "*", "output")))
    if not scenarios:
        return fail(f"no scenario folders under {folder}")
    missing = [os.path.basename(path) for path in scenarios if not os.path.isfile(os.path.join(path, "coverage.dat"))]
    if missing:
        return fail(f"no coverage data from {', '.join(missing)}")
    data = [os.path.join(path, "coverage.dat") for path in scenarios]

    # merge
    merged = os.path.join(folder, "merged")
    shutil.rmtree(merged, ignore_errors=True)
    os.makedirs(merged)
    steps = ([tool, "--write", os.path.join(merged, "coverage.dat")] + data,
             [tool, "--write-info", os.path.join(merged, "coverage.info"), os.path.join(merged, "coverage.dat")],
             [tool, "--annotate", os.path.join(merged, "annotated"), os.path.join(merged, "coverage.dat")])
    for command in steps:
        result = subprocess.run(command, cwd=args.source_root, capture_output=True, text=True)
        if result.returncode != 0:
            return fail(f"{os.path.basename(command[0])} {command[1]} exited {result.returncode}: "
                        f"{result.stderr.strip()[-300:]}")

    lines = read_info(os.path.join(merged, "coverage.info"), args.source_root)
    design = {name: counts for name, counts in lines.items() if name.startswith("rtl" + os.sep)}
    if not design:
        return fail("the coverage data holds no line of rtl/")

    # per file and per unit
    units = collections.OrderedDict()
    report = []
    for name in sorted(design):
        counts = design[name]
        covered = sum(1 for count in counts.values() if count > 0)
        unit = name.split(os.sep)[1] if name.count(os.sep) > 1 else "rtl"
        total = units.setdefault(unit, [0, 0])
        total[0] += covered
        total[1] += len(counts)
        report.append((name, covered, len(counts), [line for line, count in counts.items() if count == 0]))

    print(f"{'file':40} {'lines':>6} {'hit':>6} {'%':>6}")
    for name, covered, total, _ in report:
        print(f"{name:40} {total:6} {covered:6} {percent(covered, total):6.1f}")
    print()
    print(f"{'unit':40} {'lines':>6} {'hit':>6} {'%':>6}")
    for unit, (covered, total) in units.items():
        print(f"{unit:40} {total:6} {covered:6} {percent(covered, total):6.1f}")
    covered = sum(item[1] for item in report)
    total = sum(item[2] for item in report)
    print(f"{'total':40} {total:6} {covered:6} {percent(covered, total):6.1f}")
    print(f"\n{len(data)} scenarios merged, {len(lines) - len(design)} files outside rtl/ left out")

    # continuous assignments and instances carry no line point in verilator
    sources = glob.glob(os.path.join(args.source_root, "rtl", "**", "*.sv"), recursive=True)
    without = sorted(set(os.path.relpath(path, args.source_root) for path in sources) - set(design))
    if without:
        print(f"no line points in {', '.join(without)}")

    with open(os.path.join(merged, "uncovered.txt"), "w") as out:
        for name, _, _, lines_missed in report:
            if lines_missed:
                out.write(f"{name}: {ranges(lines_missed)}\n")
    print(f"uncovered lines in {os.path.join(merged, 'uncovered.txt')}, annotated sources in "
          f"{os.path.join(merged, 'annotated')}")

    if percent(covered, total) < args.threshold:
        return fail(f"line coverage {percent(covered, total):.1f}% is below {args.threshold:g}%")
    print(f"pass line coverage {percent(covered, total):.1f}% at a threshold of {args.threshold:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
