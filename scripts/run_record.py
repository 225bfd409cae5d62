#!/usr/bin/env python3
"""Copy the figures of a release place-and-route run into runs/NAME.

usage: run_record.py OUTDIR [--name NAME] [--runs DIR]

OUTDIR is a directory written by release_pnr.sh. The excerpt is taken from
its committed seed, with the summary of every seed, and the placement of
the committed seed is drawn to placement.png. NAME defaults to
pnr-grade<SPEED>. record.md is left to be written by hand.
"""
import argparse
import json
import os
import re
import subprocess
import sys

PNG_LIMIT = 200 * 1024
GENERATED = "Written by scripts/run_record.py from the logs of scripts/release_pnr.sh."


class Missing(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as f:
            return f.read().splitlines()
    except OSError:
        raise Missing(f"no {path}")


def post_route(lines):
    ends = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not ends:
        raise Missing("the log has no routed timing report")
    return lines[ends[-1]:]


def excerpt(outdir):
    speed = read_lines(os.path.join(outdir, "speed"))[0]
    seed = read_lines(os.path.join(outdir, "committed_seed"))[0]
    seed_dir = os.path.join(outdir, f"seed{seed}")
    log = read_lines(os.path.join(seed_dir, "pnr.log"))
    report = read_lines(os.path.join(seed_dir, "pnr_report.txt"))
    crossings = read_lines(os.path.join(seed_dir, "cdc_bounds.txt"))
    summary = read_lines(os.path.join(outdir, "summary.md"))
    timings = read_lines(os.path.join(outdir, "timings.txt"))
    routed = post_route(log)

    out = [GENERATED, ""]
    version = next((line for line in log if "nextpnr-" in line), None)
    out.append(f"Speed grade {speed}, committed seed {seed}." + (f" {version.strip()}" if version else ""))
    out += ["", "SEEDS"] + [line for line in summary if not line.startswith("* ")]

    out += ["", f"UTILISATION, SEED {seed}"]
    start = next((i for i, line in enumerate(log) if line.strip() == "Info: Device utilisation:"), None)
    if start is None:
        raise Missing("the log has no utilisation section")
    for line in log[start + 1:]:
        match = re.match(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%$", line)
        if not match:
            break
        if int(match.group(2)):
            out.append(line)

    out += ["", f"TIMING AFTER ROUTING, SEED {seed}"]
    out += [line for line in routed if "Max frequency for" in line or "Hold/min time violation" in line]
    hold = [line for line in report if line.startswith("hold:")]
    out += hold or ["hold: no result in pnr_report.txt"]

    out += ["", f"TIGHTEST SETUP PATHS, SEED {seed}"]
    with open(os.path.join(seed_dir, "pnr_report.json")) as f:
        result = json.load(f)
    slack = []
    for clock, (total, logic, routing, start, end) in result.get("paths", {}).items():
        period = 1000.0 / result["clocks"][clock]["constraint"]
        slack.append((period - total, clock, total, logic, routing, start, end))
    for margin, clock, total, logic, routing, start, end in sorted(slack)[:4]:
        out.append(f"{clock}: {total:.2f} ns, slack {margin:.2f} ns ({logic:.2f} logic, {routing:.2f} routing)")
        out.append(f"  from {start}")
        out.append(f"  to   {end}")
    out.append(report[-1] if report else "pnr_report.txt is empty")

    out += ["", f"CLOCK CROSSINGS, SEED {seed}"]
    worst = sorted((line for line in crossings if re.match(r"^(ok|OVER) ", line)),
                   key=lambda line: -float(re.search(r": ([0-9.]+) ns", line).group(1)))
    out += worst[:5]
    out.append(crossings[-1] if crossings else "cdc_bounds.txt is empty")

    out += ["", "STAGE TIMES"] + timings
    return speed, seed_dir, "\n".join(out) + "\n"


def placement(seed_dir, png):
    placed = os.path.join(seed_dir, "placed.json")
    if not os.path.exists(placed):
        raise Missing(f"no {placed}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placement_png.py")
    subprocess.run([sys.executable, script, placed, png], check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["convert", png, "-colors", "16", "-define", "png:exclude-chunk=date,time",
                    "-set", "comment", GENERATED, png], check=True)
    size = os.path.getsize(png)
    if size > PNG_LIMIT:
        raise Missing(f"{png} is {size} bytes, over the {PNG_LIMIT} byte limit")
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir")
    parser.add_argument("--name")
    parser.add_argument("--runs", default="runs")
    args = parser.parse_args()
    try:
        speed, seed_dir, text = excerpt(args.outdir)
        target = os.path.join(args.runs, args.name or f"pnr-grade{speed}")
        os.makedirs(target, exist_ok=True)
        with open(os.path.join(target, "report_excerpt.txt"), "w") as f:
            f.write(text)
        size = placement(seed_dir, os.path.join(target, "placement.png"))
    except (Missing, subprocess.CalledProcessError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"run_record: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"run_record: wrote {target}/report_excerpt.txt ({text.count(chr(10))} lines) "
          f"and placement.png ({size} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
