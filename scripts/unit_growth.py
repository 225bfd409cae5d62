#!/usr/bin/env python3
import argparse
import json
import sys

# A row fails when it grows by more than a tenth in LUTs or in EBRs.
# Flip-flops are printed beside them and not judged.
LIMIT_PERCENT = 10

# Rows marked new, function the baseline did not have, must stay together
# under this share of the design's LUTs.
NEW_LIMIT_PERCENT = 1
JUDGED = ("luts", "ebr")
COLUMNS = ("luts", "ff", "ebr")


class BadInput(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise BadInput("%s: %s" % (path, error))
    rows = data.get("rows") if isinstance(data, dict) else None
    total = data.get("total") if isinstance(data, dict) else None
    if not isinstance(rows, dict) or not rows or not isinstance(total, dict):
        raise BadInput(path + ": no rows or no total")
    for key, row in rows.items():
        for column in COLUMNS:
            value = row.get(column) if isinstance(row, dict) else None
            if type(value) is not int or value < 0:
                raise BadInput("%s: row %s has no count %s" % (path, key, column))
    for column in COLUMNS:
        if type(total.get(column)) is not int:
            raise BadInput("%s: total has no count %s" % (path, column))
        added = sum(row[column] for row in rows.values())
        if added != total[column]:
            raise BadInput("%s: rows add up to %d %s, total is %d" % (path, added, column, total[column]))
    return data


def percent(before, now):
    if before == 0:
        return "new" if now else "0.0"
    return "%+.1f" % (100.0 * (now - before) / before)


def grown(before, now):
    # integer form of now > before * 1.1, so that exactly 10 % passes
    return now * 100 > before * (100 + LIMIT_PERCENT)


def main():
    parser = argparse.ArgumentParser(description="Unit growth against a baseline.")
    parser.add_argument("baseline", help="units.json of the baseline")
    parser.add_argument("current", help="units.json of the tree to judge")
    args = parser.parse_args()

    try:
        baseline = load(args.baseline)
        current = load(args.current)
    except BadInput as error:
        print("FAIL unit_growth: %s" % error)
        return 1

    errors = []
    missing = [key for key in baseline["rows"] if key not in current["rows"]]
    added = [key for key in current["rows"] if key not in baseline["rows"]]
    new_rows = [key for key in added if current["rows"][key].get("new") is True]
    for key in missing:
        errors.append("row %s of the baseline is missing" % key)
    for key in added:
        if key not in new_rows:
            errors.append("row %s is not in the baseline" % key)

    print("Baseline %s" % baseline.get("source", args.baseline))
    print("Now      %s" % current.get("source", args.current))
    print()
    print("%-38s %22s %22s %22s" % ("", "LUTs", "FF", "EBR"))
    print("%-38s" % "unit" + " %7s %7s %6s" % ("base", "now", "%") * 3)

    rows = [key for key in baseline["rows"] if key in current["rows"]]
    for key in rows + ["total"]:
        before = baseline["total"] if key == "total" else baseline["rows"][key]
        now = current["total"] if key == "total" else current["rows"][key]
        line = "%-38s" % ("whole design" if key == "total" else before.get("name", key))
        for column in COLUMNS:
            line += " %7d %7d %6s" % (before[column], now[column], percent(before[column], now[column]))
        over = [column for column in JUDGED if key != "total" and grown(before[column], now[column])]
        if over:
            line += "  over"
            for column in over:
                change = percent(before[column], now[column])
                errors.append("%s grows from %d to %d %s (%s), more than %d %%"
                              % (before.get("name", key), before[column], now[column],
                                 "LUTs" if column == "luts" else "EBRs",
                                 change if change == "new" else change + " %", LIMIT_PERCENT))
        print(line)

    if new_rows:
        print()
        print("%-38s %7s %7s %7s %6s" % ("new function", "LUTs", "FF", "EBR", "% LUTs"))
        new_luts = 0
        for key in new_rows:
            row = current["rows"][key]
            new_luts += row["luts"]
            print("%-38s %7d %7d %7d %6.2f" % (row.get("name", key), row["luts"], row["ff"], row["ebr"],
                                              100.0 * row["luts"] / current["total"]["luts"]))
        print("%-38s %7d %7s %7s %6.2f" % ("together", new_luts, "", "",
                                          100.0 * new_luts / current["total"]["luts"]))
        if new_luts * 100 >= current["total"]["luts"] * NEW_LIMIT_PERCENT:
            errors.append("new function takes %d of %d LUTs, not under %d %%"
                          % (new_luts, current["total"]["luts"], NEW_LIMIT_PERCENT))

    print()
    for error in errors:
        print("FAIL unit_growth: " + error)
    if errors:
        return 1
    print("unit_growth: every row within %d %% in LUTs and EBRs" % LIMIT_PERCENT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
