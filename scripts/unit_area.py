#!/usr/bin/env python3
"""usage: unit_area.py STAT_TXT

Reads the hierarchical cell statistics of yosys and prints, for every unit
of the image, its LUT4, carry, LUT RAM, flip-flop and EBR counts with its
submodules included. LUTs are LUT4 plus two per CCU2C and two per
TRELLIS_DPR16X4, the way nextpnr counts TRELLIS_COMB.
"""
import re
import sys
from collections import defaultdict

UNITS = [
    ("link_rx", "link receiver"),
    ("link_tx", "link transmitter"),
    ("return_buffer", "return buffer"),
    ("seg_packer", "segment packer"),
    ("pkt_buffer", "packet buffer"),
    ("queue_manager", "queue manager"),
    ("realign_reader", "realigning reader"),
    ("port_sched", "port scheduler"),
    ("gmac", "gigabit MAC"),
    ("reg_bus", "register bus and MDIO"),
    ("egress_core", "egress core (all core units)"),
    ("cdc_fifo", "clock-crossing FIFO"),
]
EBR_CELLS = ("DP16KD", "PDPW16KD")


def base_name(module):
    # read_slang names each instance's module name$instance.path
    return module.split("$", 1)[0]


def parse(path):
    modules = {}
    current = None
    for line in open(path):
        if line.startswith("=== design hierarchy ==="):
            break
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            current = header.group(1)
            modules[current] = defaultdict(int)
            continue
        if current is None:
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if cell:
            modules[current][cell.group(2)] += int(cell.group(1))
    if not modules:
        sys.exit("unit_area: no module statistics in " + path)
    return modules


def totals(modules):
    cache = {}

    def total(name, depth=0):
        if name in cache:
            return cache[name]
        if depth > 50:
            sys.exit("unit_area: hierarchy loop at " + name)
        result = defaultdict(int)
        for cell, count in modules[name].items():
            if cell in modules:
                for sub_cell, sub_count in total(cell, depth + 1).items():
                    result[sub_cell] += count * sub_count
            else:
                result[cell] += count
        cache[name] = result
        return result

    return {name: total(name) for name in modules}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    modules = parse(sys.argv[1])
    rolled = totals(modules)
    by_unit = defaultdict(list)
    for name in modules:
        by_unit[base_name(name)].append(name)
    if len(by_unit) < 5:
        sys.exit("unit_area: hierarchy was not kept (%d modules)" % len(by_unit))
    print("%-30s %5s %8s %7s %6s %8s %6s %5s" % ("unit", "count", "LUTs", "LUT4", "CCU2C",
                                                "DPR16X4", "FF", "EBR"))
    for unit, label in UNITS:
        names = by_unit.get(unit)
        if not names:
            print("%-30s %5s" % (label, "absent"))
            continue
        cells = defaultdict(int)
        for name in names:
            for cell, count in rolled[name].items():
                cells[cell] += count
        luts = cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"]
        ebr = sum(cells[c] for c in EBR_CELLS)
        print("%-30s %5d %8d %7d %6d %8d %6d %5d" % (label, len(names), luts, cells["LUT4"],
              cells["CCU2C"], cells["TRELLIS_DPR16X4"], cells["TRELLIS_FF"], ebr))
    top = [name for name in modules if base_name(name) == "hornfels_top"]
    if len(top) != 1:
        sys.exit("unit_area: no single top module")
    cells = rolled[top[0]]
    print("%-30s %5d %8d %7d %6d %8d %6d %5d" % ("whole design", 1,
          cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"], cells["LUT4"],
          cells["CCU2C"], cells["TRELLIS_DPR16X4"], cells["TRELLIS_FF"],
          sum(cells[c] for c in EBR_CELLS)))


if __name__ == "__main__":
    main()
