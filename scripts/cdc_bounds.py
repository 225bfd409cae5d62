#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from cdc_check import CLOCK_NAMES, TWO_WAY, read_table

ROOT = Path(__file__).resolve().parent.parent

FREQ = re.compile(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS = re.compile(r"Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([0-9.]+) ns")
ASYNC = re.compile(r"Max delay .*<async>")
BOUND = re.compile(r"([0-9.]+) ns")


def clock_name(text):
    text = text.replace("$glbnet$", "")
    return CLOCK_NAMES.get(text, text)


def routed_report(path):
    lines = Path(path).read_text().splitlines()

    # The last report in the log is the routed one
    start = max((i for i, line in enumerate(lines) if "Critical path report" in line or
                 "Max frequency for clock" in line), default=None)
    if start is None:
        raise ValueError("no timing report in the log")
    first = start
    while first > 0 and ("Max frequency for clock" in lines[first - 1] or not lines[first - 1].strip()):
        first -= 1

    period = {}
    for line in lines[first:]:
        match = FREQ.search(line)
        if match:
            period[clock_name(match.group(1))] = 1000.0 / float(match.group(2))
    delay = {}
    for line in lines[first:]:
        match = CROSS.search(line)
        if match:
            pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            delay[pair] = max(delay.get(pair, 0.0), float(match.group(3)))
        elif "Max delay" in line and not ASYNC.search(line):
            raise ValueError(f"unparsed line: {line}")
    if not delay:
        raise ValueError("no clock crossings in the routed report")
    for source, target in delay:
        if source not in period or target not in period:
            raise ValueError(f"no period for {source} or {target}")
    return period, delay


def indexes(clocks):
    found = set()
    for clock in clocks:
        match = re.search(r"\[(\d+)\]$", clock)
        if match:
            found.add(match.group(1))
    return sorted(found, key=int)


# A row gives one crossing for each instance and, where [n] appears, for
# each port. A crossing covers the clock pairs of its row in the direction
# of the data, and the other way too for the two-way synchronizers.
def crossings(rows, clocks):
    ports = indexes(clocks)
    result = []
    for row in rows:
        match = BOUND.fullmatch(row.bound)
        bound = float(match.group(1)) if match else None
        tokens = row.sources + row.targets
        for pattern in row.patterns:
            indexed = any("[n]" in token for token in tokens + [pattern])
            for port in ports if indexed else [None]:
                pairs = []
                for source in row.sources:
                    for target in row.targets:
                        pair = tuple(token.replace("[n]", f"[{port}]") for token in (source, target))
                        pairs.append(pair)
                        if row.module in TWO_WAY:
                            pairs.append(pair[::-1])
                instance = pattern.replace("[n]", f"[{port}]")
                result.append((row, instance, bound, pairs))
    return result


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every crossing in the "
                                     "crossing table against its bound, from a nextpnr-ecp5 log.")
    parser.add_argument("log")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "spec" / "clocks_resets.rst"),
                        help="document with the section Clock-domain crossings")
    args = parser.parse_args()

    try:
        rows = read_table(args.spec)
        period, delay = routed_report(args.log)
    except (OSError, ValueError) as error:
        print(f"cdc_bounds: FAIL {error}")
        return 1

    # nextpnr gives the worst path of each pair of clocks, so that delay is
    # the bound of every crossing between them.
    within = over = 0
    covered = set()
    problems = []
    lines = []
    for row, instance, bound, pairs in crossings(rows, period):
        timed = [pair for pair in pairs if pair[0] in period and pair[1] in period]
        if bound is None or not timed:
            lines.append(f"untimed {instance} ({row.title}): {row.bound}")
            continue
        missing = [pair for pair in timed if pair not in delay]
        for source, target in missing:
            problems.append(f"row {row.number} ({row.title}): no routed path from {source} to {target}")
        found = [(delay[pair], pair) for pair in timed if pair in delay]
        covered.update(pair for _, pair in found)
        if not found:
            continue
        worst, (source, target) = max(found)
        verdict = "ok" if worst <= bound else "OVER"
        within += verdict == "ok"
        over += verdict != "ok"
        lines.append(f"{verdict:4} {source} -> {target} {instance}: {worst:.2f} ns, bound {bound:.2f} ns")
    for source, target in sorted(set(delay) - covered):
        problems.append(f"routed path from {source} to {target} ({delay[(source, target)]:.2f} ns) "
                        "in no timed row of the table")

    for line in lines:
        print(line)
    for text in problems:
        print(f"FAIL {text}")
    print(f"cdc_bounds: {within} within bound, {over} over, {len(problems)} table mismatches, "
          f"{len(delay)} clock pairs")
    return 1 if over or problems else 0


if __name__ == "__main__":
    sys.exit(main())
