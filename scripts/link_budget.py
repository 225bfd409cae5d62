#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ASSUMED FIGURES
# None of these is in nextpnr's timing model. Each is marked as assumed where
# the documents quote it.
TAP_MIN = 0.020            # DELAYF tap over process, nominal 25 ps
TAP_MAX = 0.030
DELAY_DRIFT = 0.05         # change of a DELAYF setting with temperature and voltage after training
HOST_DRIFT = 0.10          # host output and board, lane against clock after training, each way
IDDR_SETUP = 0.20          # IDDRX2F, as for the IDDRX1F of the RGMII budget
IDDR_HOLD = 0.20
RX_ECLK_DUTY = 0.10        # lrx_eclk duty cycle distortion at the IDDRX2F
BOARD_CLOSURE = 0.30       # ISI, crosstalk and reflections on a forward lane
TX_ECLK_SPREAD = 0.10      # ltx_eclk along the right edge and across the bank 2 bridge
TX_BUFFER_SKEW = 0.10      # ODDRX2F and LVDS25 driver, pair to pair
TX_PACKAGE_SKEW = 0.05     # package flight time, pair to pair
TX_DUTY = 0.10             # LVDS25 driver, rise against fall
MDIO_PATH = 5.0            # flop to pin or pin to flop, route and buffer
MDIO_TRACE = 2.0           # MDC or MDIO trace to the farthest PHY
MDIO_MISMATCH = 2.0        # MDC against MDIO trace to any PHY
MDIO_EDGE = 10.0           # 10 to 90 % edge into eight PHY inputs
FLOP_SETUP = 0.5           # first flop of the MDIO synchronizer
FLOP_HOLD = 0.5

# IEEE 802.3 clause 22 station management timing
PHY_SETUP = 10.0
PHY_HOLD = 10.0
PHY_OUTPUT_MAX = 300.0
MDC_PERIOD_MIN = 400.0
MDC_PULSE_MIN = 160.0

CORE_MHZ = 75.0
LINK_MBPS = 480.0


class BudgetError(Exception):
    pass


def constant(path, pattern, name):
    text = (ROOT / path).read_text()
    match = re.search(pattern, text)
    if match is None:
        raise BudgetError(f"{path}: {name} not found")
    return int(match.group(1))


def need(entry, key, where):
    if not isinstance(entry, dict) or key not in entry or entry[key] is None:
        raise BudgetError(f"{where}: no {key}")
    return entry[key]


def arc(entry, key, where):
    value = need(entry, key, where)
    for field in ("min_ns", "max_ns"):
        number = value.get(field) if isinstance(value, dict) else None
        if isinstance(number, bool) or not isinstance(number, (int, float)) or not math.isfinite(number):
            raise BudgetError(f"{where}: {key} {field} not parsed")
    if value["min_ns"] < 0 or value["min_ns"] > value["max_ns"]:
        raise BudgetError(f"{where}: {key} range {value['min_ns']} to {value['max_ns']} is not a delay")
    return value


def ns(value, places=2):
    text = f"{value:.{places}f}"
    return text[1:] if re.fullmatch(r"-0\.0+", text) else text


def span(low, high, places=2):
    return f"{ns(low, places)} to {ns(high, places)}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + "\n     - ".join(row))
    return "\n".join(lines)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def lpf_sites():
    sites = {}
    for line in (ROOT / "constraints/hornfels.lpf").read_text().splitlines():
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line.strip())
        if match:
            sites[match.group(1)] = match.group(2)
    return sites


# FORWARD LINK
def forward(data, lanes, taps, eye_taps, deskew_words):
    unit = 1e3 / LINK_MBPS
    steps = taps - 1

    # A lane whose phase puts a closure inside the sweep sees its eye cut in
    # two at the ends of the range. The longer piece is at least half of the
    # range less one closure, so when no whole eye fits the eye at the pins
    # must be wider than the run that the sampling point needs.
    columns = []
    for tap in (TAP_MIN, 0.025, TAP_MAX):
        reach = steps * tap
        whole = reach - unit
        drift = HOST_DRIFT + DELAY_DRIFT * reach
        run = 2 * (drift + tap) + IDDR_SETUP + IDDR_HOLD + RX_ECLK_DUTY
        eye = run if whole >= run else 2 * run - whole
        host = unit - eye - BOARD_CLOSURE
        columns.append(dict(tap=tap, reach=reach, accept=eye_taps * tap, whole=whole,
                            drift=drift, run=run, eye=eye, host=host))
    if min(column["whole"] for column in columns) <= 0:
        raise BudgetError("forward link: the delay range does not cover one unit interval")

    def row(label, key):
        return [label] + [ns(column[key], 3) for column in columns]
    range_rows = [
        ["Unit interval at 480 Mb/s"] + [ns(unit, 3)] * 3,
        row(f"Training range, taps 0 to {steps}", "reach"),
        row(f"Narrowest eye accepted, EYE_MIN of {eye_taps} taps", "accept"),
        row("Widest eye always seen whole, range less one unit interval", "whole"),
        row("Sampling point drift after training, each way, host and board plus DELAYF at the "
            "end of the range", "drift"),
        row("Run needed at the IDDRX2F, 2 x (drift + one tap) + setup, hold and duty cycle", "run"),
        row("Eye needed at the FPGA pins", "eye"),
        row("Host jitter and skew variation allowed, unit interval less eye and board", "host"),
    ]
    range_table = list_table(["Item, ns", "20 ps tap", "25 ps tap", "30 ps tap"], range_rows)
    assumed_table = list_table(["Assumed figure", "Value"], [
        ["DELAYF tap over process", f"{TAP_MIN * 1e3:.0f} to {TAP_MAX * 1e3:.0f} ps"],
        ["Change of a DELAYF setting with temperature and voltage after training",
         f"+-{DELAY_DRIFT * 100:.0f} %"],
        ["Host output and board, lane against clock, change after training", f"+-{ns(HOST_DRIFT)} ns"],
        ["IDDRX2F setup and hold", f"{ns(IDDR_SETUP)} and {ns(IDDR_HOLD)} ns"],
        ["``lrx_eclk`` duty cycle distortion at the IDDRX2F", f"{ns(RX_ECLK_DUTY)} ns"],
        ["Eye closure on the board by ISI, crosstalk and reflections", f"{ns(BOARD_CLOSURE)} ns"],
    ])

    link_rx = need(data, "link_rx", "io_delays")
    to_sync = arc(link_rx, "clock_to_eclksync", "link_rx")
    entries = need(link_rx, "lanes", "link_rx")
    if not isinstance(entries, list):
        raise BudgetError("link_rx: lanes not parsed")
    by_pin = {}
    for lane in entries:
        pin = need(lane, "pin", "link_rx lane")
        if pin in by_pin:
            raise BudgetError(f"link_rx: {pin} listed twice")
        by_pin[pin] = lane
    names = [f"lrx_data[{index}]" for index in range(lanes)]
    extra = sorted(set(by_pin) - set(names))
    if extra:
        raise BudgetError(f"link_rx: unknown lanes {extra}")
    eclk_arcs, data_arcs, late = [], [], []
    for pin in names:
        if pin not in by_pin:
            raise BudgetError(f"link_rx: no entry for {pin}")
        eclk = arc(by_pin[pin], "eclk", pin)
        lane_data = arc(by_pin[pin], "data", pin)
        eclk_arcs.append(eclk)
        data_arcs.append(lane_data)
        late.append((to_sync["min_ns"] + eclk["min_ns"] - lane_data["max_ns"],
                     to_sync["max_ns"] + eclk["max_ns"] - lane_data["min_ns"]))
    late_low = min(low for low, _ in late)
    late_high = max(high for _, high in late)
    spread = late_high - late_low
    routed_table = list_table(["Routed path", "Delay, ns"], [
        ["``lrx_clk`` pin to ECLKSYNCB", span(to_sync["min_ns"], to_sync["max_ns"])],
        [f"ECLKSYNCB to IDDRX2F, {lanes} lanes",
         span(min(a["min_ns"] for a in eclk_arcs), max(a["max_ns"] for a in eclk_arcs))],
        [f"Lane pin to IDDRX2F through DELAYF at tap 0, {lanes} lanes",
         span(min(a["min_ns"] for a in data_arcs), max(a["max_ns"] for a in data_arcs))],
        ["Clock after data at the IDDRX2F, tap 0", span(late_low, late_high)],
        ["Spread of clock after data over the lanes", ns(spread)],
    ])

    deskew = deskew_words * 4 * unit
    lane_limit = deskew - steps * TAP_MAX - spread
    worst = min(columns, key=lambda column: column["host"])
    eye = max(column["eye"] for column in columns)
    if lane_limit <= 0:
        raise BudgetError(f"forward link: lane-to-lane skew limit {ns(lane_limit)} ns")
    if worst["host"] <= 0:
        raise BudgetError(f"forward link: host allowance {ns(worst['host'])} ns at a "
                          f"{worst['tap'] * 1e3:.0f} ps tap")
    limit_table = list_table(["Limit", "Value", "Arithmetic"], [
        ["Lane-to-lane skew at the FPGA pins, host and board together",
         f"at most {ns(lane_limit)} ns",
         f"{deskew_words} words of deskew ({ns(deskew)} ns) less {steps} taps at 30 ps "
         f"({ns(steps * TAP_MAX)} ns) less the routed spread ({ns(spread)} ns)"],
        ["Static skew of the clock against all lanes", "no limit",
         "the phase is taken by DELAYF and whole bits by ALIGNWD"],
        ["Eye of every lane at the FPGA pins, total jitter included", f"at least {ns(eye)} ns",
         "the widest of the three tap columns"],
        ["Host transmitter, total jitter and data-to-clock skew variation, peak to peak",
         f"at most {ns(worst['host'])} ns",
         f"the narrowest column, {worst['tap'] * 1e3:.0f} ps taps"],
    ])
    return [assumed_table, range_table, routed_table, limit_table]


# RETURN LINK
def outputs_of(data, lanes):
    link_tx = need(data, "link_tx", "io_delays")
    arc(link_tx, "pll_to_eclksync", "link_tx")
    outputs = need(link_tx, "outputs", "link_tx")
    if not isinstance(outputs, list):
        raise BudgetError("link_tx: outputs not parsed")
    by_pin = {}
    for output in outputs:
        pin = need(output, "pin", "link_tx output")
        if pin in by_pin:
            raise BudgetError(f"link_tx: {pin} listed twice")
        by_pin[pin] = output
    names = ["ltx_clk"] + [f"ltx_data[{index}]" for index in range(lanes)]
    for pin in names:
        if pin not in by_pin:
            raise BudgetError(f"link_tx: no entry for {pin}")
    extra = sorted(set(by_pin) - set(names))
    if extra:
        raise BudgetError(f"link_tx: unknown outputs {extra}")
    return [(pin, by_pin[pin]) for pin in names]


def give_back(data, lanes, sites):
    unit = 1e3 / LINK_MBPS
    pairs = []
    for pin, output in outputs_of(data, lanes):
        eclk = arc(output, "eclk", pin)
        out = arc(output, "output", pin)
        bank = re.fullmatch(r"u_ltx\.eclk\$eclk([0-9])_[0-9]", str(eclk.get("net")))
        if bank is None:
            raise BudgetError(f"{pin}: edge clock net {eclk.get('net')} not parsed")
        if pin not in sites:
            raise BudgetError(f"{pin}: no LOCATE in the LPF")
        pairs.append((pin, sites[pin], bank.group(1), eclk, out))
    clock = pairs[0]
    clock_low = clock[3]["min_ns"] + clock[4]["min_ns"]
    clock_high = clock[3]["max_ns"] + clock[4]["max_ns"]

    # The pair-to-pair figures that nextpnr does not model are taken each way
    # around every routed skew.
    unrouted = TX_ECLK_SPREAD + TX_BUFFER_SKEW + TX_PACKAGE_SKEW + TX_DUTY
    rows = []
    skews = []
    for pin, site, bank, eclk, out in pairs:
        launch_low = eclk["min_ns"] + out["min_ns"]
        launch_high = eclk["max_ns"] + out["max_ns"]
        cells = [f"``{pin}``", site, bank, span(launch_low, launch_high)]
        if pin == "ltx_clk":
            rows.append(cells + ["reference", ""])
            continue
        skew_low = launch_low - clock_high
        skew_high = launch_high - clock_low
        skews.append((pin, skew_low, skew_high))
        rows.append(cells + [span(skew_low, skew_high),
                             span(skew_high + unrouted, unit + skew_low - unrouted)])
    pair_table = simple_table(["Pair", "Pin", "Bank", "ECLK and output, ns", "Skew to clock, ns",
                               "Valid after edge, ns"], rows)

    low = min(skew_low for _, skew_low, _ in skews)
    high = max(skew_high for _, _, skew_high in skews)
    start = high + unrouted
    end = unit + low - unrouted
    window = end - start
    if window <= 0:
        raise BudgetError(f"return link: valid window {ns(window)} ns")
    window_table = list_table(["Item", "Value, ns"], [
        ["Unit interval at 480 Mb/s", ns(unit, 3)],
        [f"Routed skew of the {lanes} data pairs against ``ltx_clk``", span(low, high)],
        ["``ltx_eclk`` spread along the right edge, banks 2 and 3 (assumed)", f"+-{ns(TX_ECLK_SPREAD)}"],
        ["ODDRX2F and LVDS25 driver, pair to pair (assumed)", f"+-{ns(TX_BUFFER_SKEW)}"],
        ["Package flight time, pair to pair (assumed)", f"+-{ns(TX_PACKAGE_SKEW)}"],
        ["LVDS25 driver, rise against fall (assumed)", f"+-{ns(TX_DUTY)}"],
        ["Data valid on every pair after each forwarded clock edge", span(start, end)],
        ["Valid window", ns(window)],
    ])
    return [pair_table, window_table]


# MDIO
def mdio(half_period):
    cycle = 1e3 / CORE_MHZ
    period = 2 * half_period * cycle
    pulse = half_period * cycle
    if period < MDC_PERIOD_MIN or pulse < MDC_PULSE_MIN:
        raise BudgetError(f"MDC of {period:.1f} ns breaks the clause 22 minimum")
    setup = (half_period - 1) * cycle
    hold = (half_period + 1) * cycle
    sample = (2 * half_period - 2) * cycle
    arrival = MDIO_PATH + MDIO_TRACE + MDIO_EDGE + PHY_OUTPUT_MAX + MDIO_TRACE + MDIO_EDGE + MDIO_PATH
    skew = MDIO_PATH + MDIO_MISMATCH + MDIO_EDGE
    limits = [
        ("MDC period", str(2 * half_period), period, period - MDC_PERIOD_MIN, " over 400"),
        ("MDC high and low", f"{half_period} each", pulse, pulse - MDC_PULSE_MIN, " over 160"),
        ("MDIO setup to MDC rising at the PHY", str(half_period - 1), setup,
         setup - skew - PHY_SETUP, ""),
        ("MDIO hold after MDC rising at the PHY", str(half_period + 1), hold,
         hold - skew - PHY_HOLD, ""),
        ("Read data setup at the first synchronizer flop", str(2 * half_period - 2), sample,
         sample - arrival - FLOP_SETUP, ""),
        ("Read data hold at the first synchronizer flop", "2", 2 * cycle, 2 * cycle - FLOP_HOLD, ""),
    ]
    assumed_table = list_table(["Assumed figure", "Value, ns"], [
        ["Flop to pin or pin to flop, route and buffer", ns(MDIO_PATH, 1)],
        ["MDC or MDIO trace to the farthest PHY", ns(MDIO_TRACE, 1)],
        ["MDC against MDIO trace to any PHY", ns(MDIO_MISMATCH, 1)],
        ["10 to 90 % edge into eight PHY inputs", ns(MDIO_EDGE, 1)],
        ["First synchronizer flop, setup and hold", f"{ns(FLOP_SETUP, 1)} and {ns(FLOP_HOLD, 1)}"],
    ])
    rows = []
    for label, cycles, time, margin, note in limits:
        if margin < 0:
            raise BudgetError(f"MDIO: {label.lower()} margin {ns(margin, 1)} ns")
        rows.append([label, cycles, ns(time, 1), ns(margin, 1) + note])
    return [assumed_table, list_table(["Item", "``core_clk`` cycles", "Time, ns", "Margin, ns"], rows)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delays", help="io_delays.json of one routed seed")
    parser.add_argument("--doc", help="document that must hold every table as printed")
    args = parser.parse_args()
    try:
        train = "rtl/link_rx/link_rx_train.sv"
        lanes = constant(train, r"parameter int LANES\s*=\s*(\d+)", "LANES")
        taps = constant(train, r"localparam int TAPS\s*=\s*(\d+);", "TAPS")
        eye_taps = constant(train, r"parameter int EYE_MIN\s*=\s*(\d+)", "EYE_MIN")
        delay_bits = constant(train, r"logic \[(\d+):0\]\s+lane_delay\b", "lane_delay") + 1
        tap_ps = constant("sim/ecp5/DELAYF.v", r"localparam integer TAP_PS\s*=\s*(\d+);", "TAP_PS")
        half_period = constant("rtl/regs/mdio_master.sv", r"parameter int HALF_PERIOD\s*=\s*(\d+)",
                               "HALF_PERIOD")
        if not TAP_MIN * 1e3 <= tap_ps <= TAP_MAX * 1e3:
            raise BudgetError(f"DELAYF model tap of {tap_ps} ps is outside the budget's range")
        data = json.loads(Path(args.delays).read_text())
        tables = (forward(data, lanes, taps, eye_taps, 2 ** delay_bits - 1)
                  + give_back(data, lanes, lpf_sites()) + mdio(half_period))
    except (OSError, ValueError, BudgetError) as error:
        print(f"FAIL link_budget: {error}")
        return 1

    print(f"Link and MDIO budgets from {args.delays}, grade {data.get('speed')}\n")
    print("\n\n".join(tables))
    if args.doc:
        try:
            text = Path(args.doc).read_text()
        except OSError as error:
            print(f"FAIL link_budget: {error}")
            return 1
        missing = []
        for table in tables:
            if table not in text:
                rows = [line.strip() for line in table.splitlines() if line.startswith("   * - ")]
                missing.append(rows[1] if len(rows) > 1 else table.splitlines()[1].strip())
        if missing:
            for first in missing:
                print(f"FAIL link_budget: {args.doc} does not hold the table starting {first}")
            return 1
    print(f"\nPASS link_budget: {len(tables)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
