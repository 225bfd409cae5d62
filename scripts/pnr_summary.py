#!/usr/bin/env python3
"""Tabulate the seeds of release place-and-route runs and decide the release.

usage: pnr_summary.py RUNDIR [--out FILE] [RUNDIR...]

Each RUNDIR is written by release_pnr.sh. With one RUNDIR the table goes to
RUNDIR/summary.md. A RUNDIR passes when its committed seed and at least one
other seed pass every check. A RUNDIR placed with no other seed (the second
build of the product image) passes when its committed seed passes. The exit status is non-zero unless every RUNDIR
passes.
"""
import argparse
import json
import os
import re
import sys


def read(path, default=None):
    try:
        with open(path) as f:
            return f.read().strip()
    except OSError:
        return default


def seed_row(directory):
    row = {"checks": {}, "clocks": {}, "hold": "missing"}
    for check in ("nextpnr", "io_delays", "ecppack", "pnr_report", "cdc_bounds", "io_budget"):
        code = read(os.path.join(directory, f"{check}.rc"))
        row["checks"][check] = code == "0"
    report = read(os.path.join(directory, "pnr_report.json"))
    if report:
        result = json.loads(report)
        for clock, entry in result.get("clocks", {}).items():
            name = clock.replace("$glbnet$", "")
            row["clocks"][name] = (entry["fmax"], entry["constraint"], entry["setup"])
        if "hold" in result:
            count = result["hold"]["violations"]
            row["hold"] = "PASS" if count == 0 else f"FAIL ({count})"
        row["problems"] = result.get("problems", [])
    cdc = read(os.path.join(directory, "cdc_bounds.txt"), "")
    match = re.search(r"cdc_bounds: (\d+) within bound, (\d+) over", cdc)
    row["cdc"] = f"{match.group(1)} ok, {match.group(2)} over" if match else "no result"
    row["pass"] = all(row["checks"].values()) and row["hold"] == "PASS"
    row["unfinished"] = read(os.path.join(directory, "unfinished.txt"))
    moves = read(os.path.join(directory, "ram_tile_resets.txt"))
    row["ram_tile_resets"] = moves.splitlines()[0] if moves else None
    return row


def run_table(rundir):
    speed = read(os.path.join(rundir, "speed"), "?")
    committed = read(os.path.join(rundir, "committed_seed"))
    seeds = sorted((int(name[4:]) for name in os.listdir(rundir)
                    if name.startswith("seed") and name[4:].isdigit()))
    rows = {seed: seed_row(os.path.join(rundir, f"seed{seed}")) for seed in seeds}
    pins = (read(os.path.join(rundir, "check_pins.rc")) == "0"
            and read(os.path.join(rundir, "io_delays_check.rc")) == "0")
    others = [s for s in seeds if str(s) != committed and rows[s]["pass"]]
    alone = read(os.path.join(rundir, "other_seeds")) == ""
    verdict = (committed is not None and int(committed) in rows and rows[int(committed)]["pass"]
               and (bool(others) or alone) and pins)
    return speed, committed, rows, pins, verdict, alone


def markdown(runs):
    clocks = sorted({c for _, _, rows, _, _, _ in runs for r in rows.values() for c in r["clocks"]})
    lines = []
    header = ["grade", "seed"] + clocks + ["hold", "crossings", "pin budgets", "bitstream", "result"]
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    for speed, committed, rows, pins, verdict, alone in runs:
        for seed, row in rows.items():
            cells = [speed, f"{seed} (committed)" if str(seed) == committed else str(seed)]
            for clock in clocks:
                if clock in row["clocks"]:
                    fmax, target, setup = row["clocks"][clock]
                    cells.append(f"{fmax:.1f}" if setup == "PASS" else f"{fmax:.1f} FAIL")
                else:
                    cells.append("none")
            cells.append(row["hold"])
            cells.append(row["cdc"])
            cells.append("PASS" if row["checks"]["io_budget"] else "FAIL")
            cells.append("packs" if row["checks"]["ecppack"] else "FAIL")
            failed = [name for name, ok in row["checks"].items() if not ok]
            if row["unfinished"]:
                cells.append("UNFINISHED")
            else:
                cells.append("PASS" if row["pass"] else "FAIL " + ", ".join(failed))
            lines.append("| " + " | ".join(cells) + " |")
    lines.append("")
    targets = {}
    for _, _, rows, _, _, _ in runs:
        for row in rows.values():
            for clock, (_, target, _) in row["clocks"].items():
                targets[clock] = target
    lines.append("Fmax in MHz. Constraints: " +
                 ", ".join(f"{clock} {targets[clock]:.2f}" for clock in clocks) + ".")
    lines.append("")
    for speed, committed, rows, pins, verdict, alone in runs:
        state = "PASS" if verdict else "FAIL"
        if alone:
            lines.append(f"Grade {speed}, committed seed {committed} alone: {state}. The seed "
                         f"{'passes' if committed and rows.get(int(committed), {}).get('pass') else 'FAILS'} every check and the pin checks "
                         f"{'pass' if pins else 'FAIL'}.")
        else:
            lines.append(f"Grade {speed}: {state}. The committed seed is {committed}, the pin checks "
                         f"{'pass' if pins else 'FAIL'}, and {sum(r['pass'] for r in rows.values())} "
                         f"of {len(rows)} seeds pass.")
        for seed, row in rows.items():
            if row["unfinished"]:
                lines.append(f"* grade {speed} seed {seed}: unfinished, {row['unfinished']}")
            if row["ram_tile_resets"]:
                lines.append(f"* grade {speed} seed {seed}: {row['ram_tile_resets']}")
            for problem in row.get("problems", []):
                lines.append(f"* grade {speed} seed {seed}: {problem}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rundirs", nargs="+")
    parser.add_argument("--out")
    args = parser.parse_args()
    runs = []
    for rundir in args.rundirs:
        if not os.path.isdir(rundir):
            print(f"pnr_summary: no run directory {rundir}", file=sys.stderr)
            return 1
        runs.append(run_table(rundir))
        if not runs[-1][2]:
            print(f"pnr_summary: no seed results in {rundir}", file=sys.stderr)
            return 1
    out = args.out or os.path.join(args.rundirs[0], "summary.md")
    text = markdown(runs)
    with open(out, "w") as f:
        f.write(text)
    print(text, end="")
    return 0 if all(run[4] for run in runs) else 1


if __name__ == "__main__":
    sys.exit(main())
