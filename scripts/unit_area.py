#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# UNIT MAP
# Instance paths below hornfels_top, with [n] for any index. A cell belongs
# to the unit whose pattern is its own instance path or an ancestor of it.
# Every other cell goes to the remainder, so logic added at the top level or
# in a new instance shows there and is judged by the growth rule as well.
UNITS = [
    ("link_rx", "link receiver", 1, ["u_lrx"]),
    ("link_tx", "link transmitter and return buffer", 1, ["u_ltx", "u_ret"]),
    ("seg_packer", "segment packer", 1, ["u_core.u_packer"]),
    ("pkt_buffer", "packet buffer", 1, ["u_core.u_buf"]),
    ("queue_manager", "page allocator and descriptor queues", 1, ["u_core.u_qm"]),
    ("realign_reader", "realigning reader", 1, ["u_core.u_reader"]),
    ("port_sched", "port scheduler", 8, ["u_core.g_port[n]"]),
    ("gmac", "MAC with its receive FIFO", 8, ["g_mac[n]"]),
    ("reg_bus", "register bus and MDIO", 1, ["u_regs"]),
]

# NEW FUNCTION
# Units that the release 1.0 baseline did not have. Their patterns lie
# inside the units above, and a cell goes to the longest pattern that
# matches it. unit_growth.py judges them together against the design.
NEW_UNITS = [
    ("return_training", "return link training rule", 1,
     ["u_lrx.u_core.u_frame.u_fallback", "u_ltx.u_core.u_host_lock", "u_peer_seen", "u_fallback"]),
    ("delay_trim", "RGMII delay trim", 1, ["u_trim"]),
]
REMAINDER = ("remainder", "remainder")
TOP = "hornfels_top"

EBR_CELLS = ("DP16KD", "PDPW16KD")
COLUMNS = ("luts", "lut4", "ccu2c", "dpr16x4", "ff", "ebr", "other")


def fail(message):
    print("FAIL unit_area: " + message)
    sys.exit(1)


def pattern_regex(pattern):
    text = re.escape(pattern).replace(r"\[n\]", r"\[\d+\]")
    return re.compile("(" + text + r")(\.|$)")


def summarize(cells):
    row = {
        "lut4": cells.get("LUT4", 0),
        "ccu2c": cells.get("CCU2C", 0),
        "dpr16x4": cells.get("TRELLIS_DPR16X4", 0),
        "ff": cells.get("TRELLIS_FF", 0),
        "ebr": sum(cells.get(name, 0) for name in EBR_CELLS),
    }
    row["luts"] = row["lut4"] + 2 * row["ccu2c"] + 2 * row["dpr16x4"]
    named = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF") + EBR_CELLS
    row["other"] = sum(count for name, count in cells.items() if name not in named)
    return row


# NETLIST WALK
# Yields the scope and type of every leaf cell. Blackbox modules, such as
# the vendor primitives of cells_bb.v, are leaves. The scope is the instance
# path of the module, to which a named cell adds the generate scope of its
# name (g_mac[0].u_rxc_buf in the top level is a cell of g_mac[0]).
def leaf_cells(modules):
    if TOP not in modules:
        fail("no module %s in the netlist" % TOP)
    stack = [(TOP, "", 0)]
    while stack:
        module, path, depth = stack.pop()
        if depth > 64:
            fail("hierarchy deeper than 64 levels at " + path)
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            sub = modules.get(kind)
            if sub is not None and not sub.get("attributes", {}).get("blackbox"):
                stack.append((kind, path + "." + name if path else name, depth + 1))
            elif not name.startswith("$") and "." in name:
                scope = name.rsplit(".", 1)[0]
                yield (path + "." + scope if path else scope), kind
            else:
                yield path, kind


# DESIGN TOTALS FROM YOSYS
# The "design hierarchy" section of stat holds the cell counts of the whole
# design including submodules. They are taken as the reference for the sum.
def stat_totals(path):
    lines = open(path).read().splitlines()
    start = [i for i, line in enumerate(lines) if line.startswith("=== design hierarchy ===")]
    if not start:
        fail(path + " has no design hierarchy section")
    totals = {}
    in_cells = False
    for line in lines[start[-1]:]:
        match = re.match(r"^\s+(\d+)\s+cells\s*$", line)
        if match:
            in_cells = True
            totals["*"] = int(match.group(1))
            continue
        if not in_cells:
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if not match or match.group(2) == "submodules":
            break
        totals[match.group(2)] = int(match.group(1))
    if "*" not in totals or len(totals) < 2:
        fail(path + ": no cell counts in the design hierarchy section")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Cells of every unit by instance path.")
    parser.add_argument("netlist", help="write_json netlist with the hierarchy kept")
    parser.add_argument("stat", help="yosys stat -top output of the same netlist")
    parser.add_argument("--json", required=True, help="units JSON to write")
    parser.add_argument("--source", required=True, help="commit or tree that was synthesized")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.netlist))["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read %s: %s" % (args.netlist, error))
    if len(modules) < 20:
        fail("hierarchy was not kept (%d modules)" % len(modules))

    unit_patterns = [(key, pattern_regex(p)) for key, _, _, patterns in UNITS + NEW_UNITS for p in patterns]
    ancestors = unit_ancestors()

    # ASSIGN EVERY CELL
    cells = defaultdict(lambda: defaultdict(lambda: defaultdict(int)))
    all_cells = defaultdict(int)
    for path, kind in leaf_cells(modules):
        all_cells[kind] += 1
        owners = []
        for key, regex in unit_patterns:
            match = regex.match(path)
            if match:
                owners.append((key, match.group(1)))
        owners.sort(key=lambda owner: -len(owner[1]))
        if len(owners) > 1 and len(owners[0][1]) == len(owners[1][1]):
            fail("%s matches more than one unit: %s" % (path, owners))
        if owners:
            key, instance = owners[0]
        else:
            key, instance = REMAINDER[0], remainder_instance(path, ancestors)
        cells[key][instance][kind] += 1

    # CHECK AGAINST YOSYS
    reference = stat_totals(args.stat)
    counted = sum(all_cells.values())
    if counted != reference["*"]:
        fail("%d leaf cells in the netlist walk, %d in stat" % (counted, reference["*"]))
    assigned = defaultdict(int)
    for instances in cells.values():
        for kinds in instances.values():
            for kind, count in kinds.items():
                assigned[kind] += count
    for kind in sorted(set(reference) - {"*"} | set(assigned)):
        if assigned.get(kind, 0) != reference.get(kind, 0):
            fail("%s: %d assigned, %d in stat" % (kind, assigned.get(kind, 0), reference.get(kind, 0)))

    rows = {}
    new_keys = [unit[0] for unit in NEW_UNITS]
    for key, label, count, patterns in UNITS + NEW_UNITS + [REMAINDER + (None, None)]:
        instances = cells.get(key, {})
        if count is not None and len(instances) != count * len(patterns):
            fail("%s: %d instances found for %s, expected %d"
                 % (label, len(instances), " ".join(patterns), count * len(patterns)))
        total = defaultdict(int)
        for kinds in instances.values():
            for kind, number in kinds.items():
                total[kind] += number
        rows[key] = dict(summarize(total), name=label,
                         instances={path: summarize(kinds) for path, kinds in sorted(instances.items())})
        if key in new_keys:
            rows[key]["new"] = True

    design = summarize(all_cells)
    for column in COLUMNS:
        if sum(row[column] for row in rows.values()) != design[column]:
            fail("rows do not add up to the design in column " + column)

    result = {
        "generated_by": "scripts/unit_area.sh with scripts/unit_area.py",
        "source": args.source,
        "luts": "LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4",
        "rows": rows,
        "total": design,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print_table(result)


# REMAINDER BREAKDOWN
# The remainder is listed by the outermost instance that holds no unit, so a
# wrapper of units (u_core) shows only its own cells.
def unit_ancestors():
    ancestors = []
    for _, _, _, patterns in UNITS + NEW_UNITS:
        for pattern in patterns:
            pieces = pattern.split(".")
            for depth in range(1, len(pieces)):
                text = re.escape(".".join(pieces[:depth])).replace(r"\[n\]", r"\[\d+\]")
                ancestors.append(re.compile(text))
    return ancestors


def remainder_instance(path, ancestors):
    if not path:
        return TOP + " (own cells)"
    parts = path.split(".")
    for depth in range(1, len(parts) + 1):
        prefix = ".".join(parts[:depth])
        if not any(regex.fullmatch(prefix) for regex in ancestors):
            return prefix
    return path + " (own cells)"


def print_table(result):
    print("Generated by %s from %s" % (result["generated_by"], result["source"]))
    print("LUTs are %s." % result["luts"])
    print()
    print("%-40s %6s %6s %6s %7s %6s %4s %5s" % ("unit", "LUTs", "LUT4", "CCU2C", "DPR16X4",
                                              "FF", "EBR", "other"))
    for key, row in result["rows"].items():
        print_row(row["name"], row)
        if len(row["instances"]) > 1 or key == REMAINDER[0]:
            for path, cells in row["instances"].items():
                print_row("  " + path, cells)
    print_row("whole design", result["total"])


def print_row(name, row):
    print("%-40s %6d %6d %6d %7d %6d %4d %5d" % (name, row["luts"], row["lut4"], row["ccu2c"],
                                              row["dpr16x4"], row["ff"], row["ebr"], row["other"]))


if __name__ == "__main__":
    main()
