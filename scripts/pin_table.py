#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

# I/O standards the table knows, with the VCCIO each needs
STANDARDS = {"LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}

# Every attribute the LPF may carry has a column. Any other stops the script
# rather than being left out of the table.
ATTRIBUTES = {"IO_TYPE", "PULLMODE", "SLEWRATE", "DIFFRESISTOR", "TERMINATION"}

SYSCONFIG_VOLTAGE_BANK = 8   # the bank CONFIG_IOVOLTAGE applies to

# LPF AND PORTS
LOCATE = re.compile(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";$')
IOBUF = re.compile(r'IOBUF PORT "([^"]+)"((?: \w+=\S+?)*);$')
FREQUENCY = re.compile(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;$')
SYSCONFIG = re.compile(r'SYSCONFIG((?: \w+=\S+?)+);$')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$')


class TableError(Exception):
    pass


def read_lpf(path):
    sites, buffers, clocks, sysconfig = {}, {}, {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            where = f"{path}:{number}"
            if match := LOCATE.match(text):
                port, site = match.groups()
                if port in sites:
                    raise TableError(f"{where}: {port} located twice")
                sites[port] = site
            elif match := IOBUF.match(text):
                port, attributes = match.groups()
                if port in buffers:
                    raise TableError(f"{where}: {port} has two IOBUF lines")
                buffers[port] = dict(pair.split("=", 1) for pair in attributes.split())
                for key in buffers[port]:
                    if key not in ATTRIBUTES:
                        raise TableError(f"{where}: attribute {key} has no column in the table")
            elif match := FREQUENCY.match(text):
                clocks[match.group(1)] = match.group(2)
            elif match := SYSCONFIG.match(text):
                sysconfig.update(pair.split("=", 1) for pair in match.group(1).split())
            else:
                raise TableError(f"{where}: line not understood: {text}")
    return sites, buffers, clocks, sysconfig


def read_ports(path, module):
    ports = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith(f"module {module}"):
                inside = True
            elif inside and line.strip().startswith(");"):
                break
            elif inside and (match := PORT.match(line)):
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise TableError(f"{path}: no ports found for module {module}")
    return ports


# TABLE ROWS
def port_use(port):
    name, _, index = port.partition("[")
    index = int(index.rstrip("]")) if index else None
    if name == "ref_clk":
        return "reference oscillator"
    if name == "rst_n":
        return "board reset"
    if name in ("mdc", "mdio"):
        return "MDIO bus"
    if name in ("lrx_clk", "ltx_clk"):
        return ("forward" if name == "lrx_clk" else "return") + " link clock"
    if name in ("lrx_data", "ltx_data"):
        return ("forward" if name == "lrx_data" else "return") + f" link lane {index}"
    if name in ("rgmii_txd", "rgmii_rxd"):
        return f"PHY {index // 4}"
    if name.startswith("rgmii_") and index is not None:
        return f"PHY {index}"
    raise TableError(f"{port}: no use known for this port")


def is_clock_pin(function):
    return "PCLK" in function or "GPLL" in function


def build_rows(pins, sites, buffers, clocks, ports):
    located = set(sites)
    if located != set(buffers):
        missing = sorted(located ^ set(buffers))
        raise TableError(f"LOCATE and IOBUF lines differ for {' '.join(missing)}")
    if located != set(ports):
        missing = sorted(located ^ set(ports))
        raise TableError(f"LPF ports differ from hornfels_top: {' '.join(missing)}")
    unknown_clocks = sorted(set(clocks) - located)
    if unknown_clocks:
        raise TableError(f"FREQUENCY on ports with no pin: {' '.join(unknown_clocks)}")

    rows = []
    used = collections.Counter()
    for port, site in sites.items():
        if site not in pins:
            raise TableError(f"{port}: pin {site} is not in the database of "
                             f"{pinplan.DEVICE} {pinplan.PACKAGE}")
        pin = pins[site]
        attributes = buffers[port]
        direction = ports[port]
        standard = attributes.get("IO_TYPE")
        if standard is None:
            raise TableError(f"{port}: IOBUF has no IO_TYPE")
        if standard not in STANDARDS:
            raise TableError(f"{port}: I/O standard {standard} unknown to the table")
        vccio = pinplan.BANK_VCCIO.get(pin["bank"])
        if vccio is None:
            raise TableError(f"{port}: bank {pin['bank']} has no VCCIO in scripts/pinplan.py")
        if STANDARDS[standard] != vccio:
            raise TableError(f"{port}: {standard} in bank {pin['bank']} at {vccio} V")

        used[site] += 1
        function = pin["function"]
        if standard in DIFFERENTIAL:
            if pin["pio"] not in ("A", "C"):
                raise TableError(f"{port}: {standard} on {site}, which is the complement of its pair")
            if direction == "output" and pin["pio"] != "A":
                raise TableError(f"{port}: {standard} output on a C/D pair, which has no true driver")
            other = pinplan.complement(pins, pin)
            used[other["name"]] += 1
            kind = "A/B true" if pin["pio"] == "A" else "C/D"
            pairing = f"{kind}, complement {other['name']}"
            functions = [f for f in (function, other["function"]) if f]
            termination = attributes.get("DIFFRESISTOR", attributes.get("TERMINATION", "none on die"))
            slew = "n/a"
        else:
            pairing = "single-ended"
            functions = [function] if function else []
            termination = attributes.get("TERMINATION", "none")
            if direction == "output":
                if "SLEWRATE" not in attributes:
                    raise TableError(f"{port}: output without SLEWRATE")
                slew = attributes["SLEWRATE"]
            else:
                slew = attributes.get("SLEWRATE", "n/a")
        if "DIFFRESISTOR" in attributes and standard not in DIFFERENTIAL:
            raise TableError(f"{port}: DIFFRESISTOR on single-ended {standard}")

        clock = "no"
        if port in clocks:
            clock = f"{float(clocks[port]):g} MHz"
            if not is_clock_pin(function):
                clock += ", general pin"
        rows.append({
            "port": port, "direction": {"input": "in", "output": "out", "inout": "inout"}[direction],
            "pin": site, "bank": pin["bank"], "vccio": f"{vccio} V", "standard": standard,
            "pairing": pairing, "termination": termination,
            "pull": attributes.get("PULLMODE", "not set"), "slew": slew,
            "function": ", ".join(functions) if functions else "none",
            "clock": clock, "use": port_use(port), "key": (pin["bank"], pin["row"], pin["col"], pin["pio"]),
        })

    twice = sorted(name for name, count in used.items() if count > 1)
    if twice:
        raise TableError(f"pins used twice: {' '.join(twice)}")
    return sorted(rows, key=lambda row: row["key"]), used


def side_of(pin, last_row, last_col):
    if pin["row"] == 0:
        return "top"
    if pin["row"] == last_row:
        return "bottom"
    if pin["col"] == 0:
        return "left"
    if pin["col"] == last_col:
        return "right"
    raise TableError(f"pin {pin['name']} is on no edge")


def bank_rows(pins, used):
    last_row = max(p["row"] for p in pins.values())
    last_col = max(p["col"] for p in pins.values())
    banks = collections.defaultdict(list)
    for pin in pins.values():
        banks[pin["bank"]].append(pin)
    rows = []
    for bank, members in sorted(banks.items()):
        sides = {side_of(p, last_row, last_col) for p in members}
        if len(sides) != 1:
            raise TableError(f"bank {bank} spans {' and '.join(sorted(sides))}")
        if bank not in pinplan.BANK_VCCIO:
            raise TableError(f"bank {bank} has no VCCIO in scripts/pinplan.py")
        taken = sum(1 for p in members if used[p["name"]])
        rows.append([str(bank), sides.pop(), f"{pinplan.BANK_VCCIO[bank]} V",
                     str(len(members)), str(taken), str(len(members) - taken)])
    return rows


# RST OUTPUT
def simple_table(header, rows):
    for row in rows:
        for cell in row:
            if not cell.strip():
                raise TableError(f"empty cell in row {row}")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def rst_text(rows, banks, sysconfig):
    header = ["Port", "Dir", "Pin", "Bank", "VCCIO", "Standard", "Pairing", "Termination",
              "Pull", "Slew", "Pin function", "Clock input", "Use"]
    cells = [[f"``{r['port']}``", r["direction"], r["pin"], str(r["bank"]), r["vccio"], r["standard"],
              r["pairing"], r["termination"], r["pull"], r["slew"], r["function"], r["clock"], r["use"]]
             for r in rows]
    general = [r for r in rows if r["clock"].endswith("general pin")]
    config_voltage = sysconfig.get("CONFIG_IOVOLTAGE")
    if config_voltage is None:
        raise TableError("SYSCONFIG has no CONFIG_IOVOLTAGE")
    if config_voltage != pinplan.BANK_VCCIO[SYSCONFIG_VOLTAGE_BANK]:
        raise TableError(f"CONFIG_IOVOLTAGE {config_voltage} differs from bank "
                         f"{SYSCONFIG_VOLTAGE_BANK} at {pinplan.BANK_VCCIO[SYSCONFIG_VOLTAGE_BANK]} V")

    lines = [".. Generated by scripts/pin_table.py from constraints/hornfels.lpf, the ports of",
             "   hornfels_top and the Trellis database of the LFE5U-85F. Do not edit.",
             "",
             "Pins and banks",
             "--------------",
             "",
             f"Every port of ``hornfels_top`` is placed on the {pinplan.DEVICE} in {pinplan.PACKAGE}.",
             "The bank VCCIO values are the rules kept in the pin plan script, and each",
             "I/O standard below has been checked against them. Used pins count both",
             "pins of a differential pair.",
             "",
             ".. table:: Banks",
             ""]
    lines += ["   " + text for text in simple_table(
        ["Bank", "Side", "VCCIO", "Bonded", "Used", "Free"], banks)]
    lines += ["",
              f"SYSCONFIG sets CONFIG_IOVOLTAGE={config_voltage} and releases the configuration "
              "ports to user I/O",
              f"({', '.join(f'{k}={v}' for k, v in sysconfig.items() if k != 'CONFIG_IOVOLTAGE')}).",
              ""]
    if general:
        names = ", ".join(f"``{r['port']}`` ({r['pin']})" for r in general)
        lines += [f"Clock inputs on pins without a clock function: {names}.", ""]
    lines += [".. table:: Pins", ""]
    lines += ["   " + text for text in simple_table(header, cells)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    parser.add_argument("--lpf", default="constraints/hornfels.lpf")
    parser.add_argument("--top", default="rtl/hornfels_top.sv")
    parser.add_argument("--out", default="doc/handoff/pins_banks.rst")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        pins = pinplan.load_pins(args.db)
        sites, buffers, clocks, sysconfig = read_lpf(args.lpf)
        ports = read_ports(args.top, "hornfels_top")
        rows, used = build_rows(pins, sites, buffers, clocks, ports)
        text = rst_text(rows, bank_rows(pins, used), sysconfig)
    except (OSError, KeyError, ValueError, pinplan.PlanError, TableError) as err:
        print(f"FAIL pin_table: {err}", file=sys.stderr)
        return 1

    if args.check:
        try:
            with open(args.out) as f:
                same = f.read() == text
        except OSError:
            same = False
        if not same:
            print(f"FAIL pin_table: {args.out} differs from what scripts/pin_table.py writes", file=sys.stderr)
            return 1
        print(f"pin_table: {len(rows)} ports match {args.out}")
        return 0
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as f:
        f.write(text)
    print(f"pin_table: {len(rows)} ports written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
