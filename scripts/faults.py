#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "occurrence", "operator", "check"]


# OPERATORS
def negate_condition(text):
    match = re.search(r"\bif\s*\(", text)
    if not match:
        return None
    start = match.end()
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[:start] + "!(" + text[start:index] + ")" + text[index:]
    return None


def swap_and_or(text):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def swap_plus_minus(text):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in text and "//" not in text.split(old)[0]:
            return text.replace(old, new, 1)
    return None


def off_by_one(text):
    code = text.split("//")[0]
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        value = int(match.group(1))
        return text[:match.start()] + str(value + 1) + text[match.end():]
    return None


def flip_constant_bit(text):
    for old, new in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def io_standard(text):
    for old, new in (("LVCMOS18", "LVCMOS25"), ("LVDS", "LVCMOS25")):
        if "IO_TYPE=" + old in text:
            return text.replace("IO_TYPE=" + old, "IO_TYPE=" + new, 1)
    return None


def frequency(text):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s*MHZ", text, re.I)
    if not match:
        return None
    value = float(match.group(2))
    return text[:match.start(2)] + f"{value / 2:g}" + text[match.end(2):]


def drop_line(text):
    return ""


RTL_OPERATORS = {
    "negate-condition": negate_condition,
    "swap-and-or": swap_and_or,
    "swap-plus-minus": swap_plus_minus,
    "off-by-one": off_by_one,
    "flip-constant-bit": flip_constant_bit,
}
CONSTRAINT_OPERATORS = {
    "io-standard": io_standard,
    "frequency": frequency,
    "drop-line": drop_line,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}


def operators_for(path):
    return CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


def is_code(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    if path.endswith(".lpf"):
        return stripped.startswith(("LOCATE", "IOBUF", "FREQUENCY"))
    return not stripped.startswith(("module", "endmodule", "import", "input", "output",
                                    "localparam", "parameter", "typedef", "`"))


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


# DRAW
def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        target = rng.choice(args.files)
        path, check = target.split("=")
        lines = (ROOT / path).read_text().splitlines()
        index = rng.randrange(len(lines))
        text = lines[index]
        if not is_code(path, text):
            continue
        stripped = text.strip()
        occurrence = sum(1 for line in lines[:index] if line.strip() == stripped)
        if (path, stripped, str(occurrence)) in taken:
            continue
        choices = [name for name, operator in operators_for(path).items()
                   if operator(text) not in (None, text)]
        if not choices:
            continue
        operator = rng.choice(sorted(choices))
        next_id = max((int(row["id"]) for row in rows), default=0) + 1
        rows.append({"id": str(next_id), "file": path, "line": stripped,
                     "occurrence": str(occurrence), "operator": operator, "check": check})
        taken.add((path, stripped, str(occurrence)))
        added += 1
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"faults: {added} rows added, {len(rows)} in the table")


# RUN
def mutate(tree, row):
    path = tree / row["file"]
    if not path.exists():
        raise RuntimeError(f"row {row['id']}: {row['file']} not found")
    lines = path.read_text().splitlines(keepends=True)
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() != row["line"]:
            continue
        if seen == int(row["occurrence"]):
            mutated = OPERATORS[row["operator"]](line)
            if mutated is None or mutated == line:
                raise RuntimeError(f"row {row['id']}: operator {row['operator']} does not apply")
            lines[index] = mutated if mutated.endswith("\n") or not mutated else mutated + "\n"
            path.write_text("".join(lines))
            return
        seen += 1
    raise RuntimeError(f"row {row['id']}: line not found in {row['file']}: {row['line']!r}")


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("faults: the table is empty")
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    build = Path(args.build).resolve()
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    caught = missed = 0
    for row in rows:
        tree = build / f"fault{row['id']}"
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            destination = tree / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / name).is_file():
                shutil.copy2(ROOT / name, destination)
        try:
            mutate(tree, row)
        except RuntimeError as error:
            print(f"FAIL fault {row['id']}: {error}")
            missed += 1
            continue
        log = build / f"fault{row['id']}.log"
        with log.open("w") as handle:
            result = subprocess.run(["make", "-C", str(tree), f"BUILD={tree}/build", row["check"]],
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        if result.returncode != 0:
            print(f"PASS fault {row['id']} caught by {row['check']}: {row['operator']} "
                  f"in {row['file']}")
            caught += 1
        else:
            print(f"FAIL fault {row['id']} not caught by {row['check']}: {row['operator']} "
                  f"in {row['file']}: {row['line']}")
            missed += 1
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+", help="FILE=CHECK_TARGET")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default="build/faults")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
