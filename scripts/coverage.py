#!/usr/bin/env python3
"""Run testbench tests with line coverage and report the coverage of the RTL.

usage: coverage.py BINARY OUTDIR TIMEOUT_S [--min PERCENT] [--prefix rtl/] [--plusargs ARGS] [--jobs N] -- SPEC...

BINARY is a Verilator model built with --coverage-line. SPEC is a test name
or case=FILE. Every test writes its own coverage file, the files are merged
with verilator_coverage, and a source line counts as covered when a line or
branch point that spans it was reached. Only files under the prefix are
counted. Lines between `ifndef SYNTHESIS and its `else or `endif, and the
bodies of functions that only localparams call, are left out. The check
fails when a test does not pass or leaves no coverage file, when a line of
a coverage file does not parse, and below the minimum.
"""
import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")
DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def run_test(binary, outdir, timeout, plusargs, spec):
    if spec.startswith("case="):
        name = "case_" + os.path.splitext(os.path.basename(spec[5:]))[0]
        args = ["+test=case", "+" + spec]
    else:
        name = spec
        args = ["+test=" + spec]
    data = os.path.join(outdir, "dat", name + ".dat")
    log = os.path.join(outdir, "logs", name + ".log")
    with open(log, "w") as f:
        try:
            status = subprocess.run([binary] + args + plusargs + ["+verilator+coverage+file+" + data],
                                    stdout=f, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log, errors="replace") as f:
        results = [line.strip() for line in f if re.match(r"^(PASS|FAIL) ", line)]
    result = results[-1] if results else "no result"
    passed = status == 0 and result.startswith("PASS ")
    return name, status, result, passed, os.path.exists(data)


def simulation_only(path):
    """Line numbers inside `ifndef SYNTHESIS, or in the `else of `ifdef SYNTHESIS."""
    lines = set()
    stack = []
    with open(path, errors="replace") as f:
        for number, text in enumerate(f, 1):
            match = DIRECTIVE.match(text)
            if match:
                word, name = match.groups()
                if word in ("ifdef", "ifndef"):
                    stack.append([name == "SYNTHESIS", word == "ifndef"])
                elif word == "else" and stack:
                    stack[-1][1] = not stack[-1][1]
                elif word == "elsif" and stack:
                    stack[-1][1] = False
                elif word == "endif" and stack:
                    stack.pop()
                continue
            if any(synthesis and inside for synthesis, inside in stack):
                lines.add(number)
    return lines


def elaboration_only(path):
    """Body lines of functions that only localparams and other such functions call."""
    with open(path, errors="replace") as f:
        text = [line.split("//")[0] for line in f]
    bodies = {}
    open_name = None
    for number, line in enumerate(text, 1):
        match = re.search(r"\bfunction\b.*?(\w+)\s*\(", line)
        if match and open_name is None:
            open_name = match.group(1)
            bodies[open_name] = [number, number]
        elif open_name and re.search(r"\bendfunction\b", line):
            bodies[open_name][1] = number
            open_name = None
    constant = set(bodies)
    changed = True
    while changed:
        changed = False
        for name in sorted(constant):
            first, last = bodies[name]
            for number, line in enumerate(text, 1):
                if first <= number <= last or not re.search(rf"\b{name}\b", line):
                    continue
                inside = any(bodies[other][0] <= number <= bodies[other][1] for other in constant)
                if not inside and not re.match(r"\s*(localparam|parameter)\b", line):
                    constant.discard(name)
                    changed = True
                    break
    lines = set()
    for name in constant:
        lines.update(range(bodies[name][0], bodies[name][1] + 1))
    return lines


def parse(path, prefix):
    covered = collections.defaultdict(set)
    coverable = collections.defaultdict(set)
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = POINT.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            try:
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
                if fields.get("t") not in ("line", "branch"):
                    continue
                source = os.path.normpath(fields["f"])
                if not source.startswith(prefix):
                    continue
                span = fields.get("S", fields["l"])
                lines = set()
                for part in span.split(","):
                    first, _, last = part.partition("-")
                    lines.update(range(int(first), int(last or first) + 1))
            except (KeyError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line")
            coverable[source] |= lines
            if int(match.group(2)) > 0:
                covered[source] |= lines
    return covered, coverable


def ranges(numbers):
    parts = []
    for number in numbers:
        if parts and number == parts[-1][1] + 1:
            parts[-1][1] = number
        else:
            parts.append([number, number])
    return " ".join(f"{first}-{last}" if last > first else f"{first}" for first, last in parts)


def main():
    if "--" not in sys.argv:
        print(__doc__, file=sys.stderr)
        return 2
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("outdir")
    parser.add_argument("timeout", type=float)
    parser.add_argument("--min", type=float, default=90.0)
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args(sys.argv[1:split])
    specs = sys.argv[split + 1:]

    if not os.access(args.binary, os.X_OK):
        print(f"FAIL coverage (no simulator at {args.binary})")
        return 1
    if not specs:
        print("FAIL coverage (no tests given)")
        return 1
    for sub in ("dat", "logs"):
        os.makedirs(os.path.join(args.outdir, sub), exist_ok=True)
        for old in glob.glob(os.path.join(args.outdir, sub, "*")):
            os.remove(old)
    merged = os.path.join(args.outdir, "merged.dat")
    if os.path.exists(merged):
        os.remove(merged)

    # TESTS
    failed = []
    missing = []
    not_passed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_test, args.binary, args.outdir, args.timeout, args.plusargs.split(), spec)
                for spec in specs]
        for job in jobs:
            name, status, result, passed, written = job.result()
            print(f"{name}: {result}, exit {status}{'' if written else ', NO COVERAGE FILE'}", flush=True)
            if not written:
                missing.append(name)
            if not passed:
                not_passed.append(name)
    if missing:
        failed.append(f"{len(missing)} of {len(specs)} tests left no coverage file ({', '.join(missing)})")
    if not_passed:
        failed.append(f"{len(not_passed)} of {len(specs)} tests did not pass ({', '.join(not_passed)})")

    # MERGE AND COUNT
    files = sorted(glob.glob(os.path.join(args.outdir, "dat", "*.dat")))
    covered, coverable = {}, {}
    # verilator_coverage drops a line it cannot read, so each file is read here first
    for path in files:
        try:
            parse(path, args.prefix)
        except (ValueError, UnicodeDecodeError) as error:
            failed.append(str(error))
    if files:
        try:
            subprocess.run(["verilator_coverage", "-write", merged] + files, check=True)
            subprocess.run(["verilator_coverage", "--annotate", os.path.join(args.outdir, "annotated"),
                            "--annotate-min", "1", merged], stdout=subprocess.DEVNULL, check=True)
            covered, coverable = parse(merged, args.prefix)
        except (OSError, subprocess.CalledProcessError, ValueError) as error:
            failed.append(f"the merged coverage file was not written or read: {error}")
            covered, coverable = {}, {}

    # EXCLUSIONS
    # Simulation-only code is not part of the FPGA, and constant functions
    # run inside Verilator before the model exists, so neither can be hit.
    simulation = {}
    elaboration = {}
    for source in list(coverable):
        if not os.path.exists(source):
            failed.append(f"source {source} of the coverage file is missing")
            continue
        dropped = coverable[source] & simulation_only(source)
        constant = coverable[source] & elaboration_only(source) - dropped
        reached = constant & covered.get(source, set())
        if reached:
            failed.append(f"{source} lines {ranges(sorted(reached))} taken as constant functions were reached")
        simulation[source] = len(dropped)
        elaboration[source] = len(constant)
        coverable[source] -= dropped | constant
        if source in covered:
            covered[source] -= dropped | constant
        if not coverable[source]:
            del coverable[source]

    # REPORT
    units = collections.defaultdict(lambda: [0, 0])
    total = hit = 0
    rows = [f"{'file':40} {'lines':>6} {'hit':>6} {'cover':>7} {'sim only':>9} {'constant':>9}"]
    for source in sorted(coverable):
        count = len(coverable[source])
        reached = len(covered.get(source, set()) & coverable[source])
        total += count
        hit += reached
        unit = units[os.path.dirname(source)]
        unit[0] += count
        unit[1] += reached
        rows.append(f"{source:40} {count:6d} {reached:6d} {100.0 * reached / count:6.1f}% "
                    f"{simulation.get(source, 0):9d} {elaboration.get(source, 0):9d}")
    sources = sorted(glob.glob(os.path.join(args.prefix, "**", "*.sv"), recursive=True)
                     + glob.glob(os.path.join(args.prefix, "**", "*.v"), recursive=True))
    for source in sources:
        source = os.path.normpath(source)
        if source not in coverable and source not in simulation:
            rows.append(f"{source:40} {'no line points':>21}")
    rows.append("")
    for unit in sorted(units):
        count, reached = units[unit]
        rows.append(f"{unit + '/':40} {count:6d} {reached:6d} {100.0 * reached / count:6.1f}%")
    percent = 100.0 * hit / total if total else 0.0
    rows.append(f"{'total under ' + args.prefix:40} {total:6d} {hit:6d} {percent:6.1f}% "
                f"{sum(simulation.values()):9d} {sum(elaboration.values()):9d}")
    report = "\n".join(rows) + "\n"
    print()
    print(report)
    with open(os.path.join(args.outdir, "report.txt"), "w") as f:
        f.write(report)
    with open(os.path.join(args.outdir, "uncovered.txt"), "w") as f:
        for source in sorted(coverable):
            missed = sorted(coverable[source] - covered.get(source, set()))
            if missed:
                f.write(f"{source}: {ranges(missed)}\n")

    if total == 0:
        failed.append(f"no coverage points under {args.prefix}")
    elif percent < args.min:
        failed.append(f"line coverage {percent:.1f}% is below {args.min:.0f}%")
    for reason in failed:
        print(f"FAIL coverage ({reason})")
    if not failed:
        print(f"PASS coverage ({percent:.1f}% of {total} RTL lines)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
