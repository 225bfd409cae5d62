#!/usr/bin/env python3
"""RGMII and link pin budgets from the routed delays of one or more seeds."""
import argparse
import json
import math
import sys
from pathlib import Path

# FIGURES FROM NO DATA SHEET
# Each of these stands for a figure that nextpnr does not model or that
# belongs to the PHY or the board. They are the ones in section *Receive
# timing budget* and *Transmit timing budget* of the MAC.
RX_PHY_SETUP = 1.2       # RGMII TsetupT, PHY with its receive clock delay
RX_PHY_HOLD = 1.2        # RGMII TholdT, as above
BOARD_MISMATCH = 0.1     # trace length mismatch, clock against data
RX_DUTY = 0.1            # duty cycle distortion of RXC in the clock tree
IDDR_SETUP = 0.2         # IDDRX1F setup, not in nextpnr's model
IDDR_HOLD = 0.2          # IDDRX1F hold, as above
TAP_MIN = 0.020          # DELAYF tap, nominal 25 ps, not in nextpnr's model
TAP_MAX = 0.030
TX_HALF_PERIOD = 4.0     # tx_clk at 125 MHz
TX_DUTY = 0.1            # duty cycle error of tx_clk
TX_CELL_MISMATCH = 0.1   # ODDRX1F clock to output between pins, not modelled
TX_PHY_SETUP = 1.0       # RGMII TsetupR, PHY without its transmit delay
TX_PHY_HOLD = 1.0        # RGMII TholdR, as above


class BudgetError(Exception):
    pass


def need(entry, key, where):
    if not isinstance(entry, dict) or key not in entry or entry[key] is None:
        raise BudgetError(f"{where}: no {key}")
    return entry[key]


def arc(entry, key, where):
    value = need(entry, key, where)
    for field in ("min_ns", "max_ns"):
        if not isinstance(value.get(field), (int, float)):
            raise BudgetError(f"{where}: {key} has no {field}")
    return value


def rx_port(entry, where):
    to_dcca = arc(entry, "rxc_to_dcca", where)
    pins = need(entry, "pins", where)
    if len(pins) != 5:
        raise BudgetError(f"{where}: {len(pins)} receive pins, expected 5")
    setup_skew = hold_skew = None
    taps = set()
    for pin in pins:
        name = f"{where} {need(pin, 'pin', where)}"
        clock = arc(pin, "clock", name)
        data = arc(pin, "data", name)
        tap_count = need(pin, "taps", name)
        taps.add(tap_count)
        early = to_dcca["min_ns"] + clock["min_ns"] - data["max_ns"]
        late = to_dcca["max_ns"] + clock["max_ns"] - data["min_ns"]
        setup_skew = early if setup_skew is None else min(setup_skew, early)
        hold_skew = late if hold_skew is None else max(hold_skew, late)
    if len(taps) != 1:
        raise BudgetError(f"{where}: receive pins have different taps {sorted(taps)}")
    tap_count = taps.pop()
    setup = RX_PHY_SETUP - BOARD_MISMATCH - RX_DUTY - IDDR_SETUP + setup_skew - tap_count * TAP_MAX
    hold = RX_PHY_HOLD - BOARD_MISMATCH - RX_DUTY - IDDR_HOLD - hold_skew + tap_count * TAP_MIN
    return {"clock_min": to_dcca["min_ns"], "clock_max": to_dcca["max_ns"],
            "skew_min": setup_skew, "skew_max": hold_skew, "taps": tap_count,
            "setup": setup, "hold": hold}


def tx_port(entry, where):
    pins = need(entry, "pins", where)
    if len(pins) != 6:
        raise BudgetError(f"{where}: {len(pins)} transmit pins, expected 6")
    txc = pins[0]
    if not need(txc, "pin", where).startswith("rgmii_txc"):
        raise BudgetError(f"{where}: first transmit pin is not TXC")
    clock = arc(txc, "clock", where)
    output = arc(txc, "output", where)
    tap_count = need(txc, "taps", where)
    lead_min = lead_max = None
    for pin in pins[1:]:
        name = f"{where} {need(pin, 'pin', where)}"
        data_clock = arc(pin, "clock", name)
        data_out = arc(pin, "output", name)
        if need(pin, "taps", name) != 0:
            raise BudgetError(f"{name}: data pin has delay taps")
        low = clock["min_ns"] + output["min_ns"] - data_clock["max_ns"] - data_out["max_ns"]
        high = clock["max_ns"] + output["max_ns"] - data_clock["min_ns"] - data_out["min_ns"]
        lead_min = low if lead_min is None else min(lead_min, low)
        lead_max = high if lead_max is None else max(lead_max, high)
    lag_min = lead_min + tap_count * TAP_MIN
    lag_max = lead_max + tap_count * TAP_MAX
    setup = lag_min - TX_CELL_MISMATCH - BOARD_MISMATCH - TX_DUTY - TX_PHY_SETUP
    hold = TX_HALF_PERIOD - lag_max - TX_CELL_MISMATCH - BOARD_MISMATCH - TX_DUTY - TX_PHY_HOLD
    return {"routed_min": lead_min, "routed_max": lead_max, "taps": tap_count,
            "setup": setup, "hold": hold}


def link(data, where):
    link_rx = need(data, "link_rx", where)
    to_sync = arc(link_rx, "clock_to_eclksync", where)
    arrivals = []
    for lane in need(link_rx, "lanes", where):
        name = f"{where} {need(lane, 'pin', where)}"
        eclk = arc(lane, "eclk", name)
        lane_data = arc(lane, "data", name)
        arrivals.append((eclk["min_ns"] - lane_data["max_ns"], eclk["max_ns"] - lane_data["min_ns"]))
    if len(arrivals) != 18:
        raise BudgetError(f"{where}: {len(arrivals)} link receive lanes, expected 18")
    link_tx = need(data, "link_tx", where)
    arc(link_tx, "pll_to_eclksync", where)
    launches = []
    for output in need(link_tx, "outputs", where):
        name = f"{where} {need(output, 'pin', where)}"
        eclk = arc(output, "eclk", name)
        out = arc(output, "output", name)
        launches.append((eclk["min_ns"] + out["min_ns"], eclk["max_ns"] + out["max_ns"]))
    if len(launches) != 19:
        raise BudgetError(f"{where}: {len(launches)} link transmit outputs, expected 19")
    return {"rx_clock_to_eclksync": to_sync["max_ns"],
            "rx_lane_spread": max(high for _, high in arrivals) - min(low for low, _ in arrivals),
            "tx_output_spread": max(high for _, high in launches) - min(low for low, _ in launches)}


def worst_table(rows):
    ports = {}
    for seed, port, rx, tx in rows:
        if port == "link":
            continue
        entry = ports.setdefault(port, {"skew_min": rx["skew_min"], "skew_max": rx["skew_max"],
                                        "taps": rx["taps"], "rx_setup": rx["setup"], "rx_hold": rx["hold"],
                                        "tx_setup": tx["setup"], "tx_hold": tx["hold"]})
        entry["skew_min"] = min(entry["skew_min"], rx["skew_min"])
        entry["skew_max"] = max(entry["skew_max"], rx["skew_max"])
        for key, value in (("rx_setup", rx["setup"]), ("rx_hold", rx["hold"]),
                           ("tx_setup", tx["setup"]), ("tx_hold", tx["hold"])):
            entry[key] = min(entry[key], value)
    header = ["Port", "RXC less RXD, routed", "RXD taps", "RX setup", "RX hold", "TX setup", "TX hold"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for port in sorted(ports):
        entry = ports[port]
        cells = [str(port), f"{entry['skew_min']:.2f} to {entry['skew_max']:.2f} ns", str(entry["taps"]),
                 f"{entry['rx_setup']:.2f} ns", f"{entry['rx_hold']:.2f} ns",
                 f"{entry['tx_setup']:.2f} ns", f"{entry['tx_hold']:.2f} ns"]
        lines.append("   * - " + "\n     - ".join(cells))
    return "\n".join(lines) + "\n"


def best_taps(rows):
    # One tap count per port that holds both ends of every model given, the
    # choice for an image that must serve both speed grades.
    base_setup = RX_PHY_SETUP - BOARD_MISMATCH - RX_DUTY - IDDR_SETUP
    base_hold = RX_PHY_HOLD - BOARD_MISMATCH - RX_DUTY - IDDR_HOLD
    choice = {}
    for port in range(8):
        skews = [rx for _, _, p, rx, _ in rows if p == port]
        early = min(rx["skew_min"] for rx in skews)
        late = max(rx["skew_max"] for rx in skews)

        def margin(taps):
            return min(base_setup + early - taps * TAP_MAX, base_hold - late + taps * TAP_MIN)

        taps = max(range(128), key=margin)
        choice[port] = (taps, margin(taps), skews[0]["taps"], margin(skews[0]["taps"]))
    return choice


def trim_table(rows):
    # Trim range of each line from its image tap, and the taps at which the
    # budget still closes on every model given, with the tap taken at its
    # spread and at its nominal 25 ps.
    base_setup = RX_PHY_SETUP - BOARD_MISMATCH - RX_DUTY - IDDR_SETUP
    base_hold = RX_PHY_HOLD - BOARD_MISMATCH - RX_DUTY - IDDR_HOLD
    tx_setup = TX_CELL_MISMATCH + BOARD_MISMATCH + TX_DUTY + TX_PHY_SETUP
    tx_hold = TX_HALF_PERIOD - TX_CELL_MISMATCH - BOARD_MISMATCH - TX_DUTY - TX_PHY_HOLD
    nominal = (TAP_MIN + TAP_MAX) / 2

    def window(low, high):
        first = max(0, math.ceil(low - 1e-9))
        last = min(127, math.floor(high + 1e-9))
        return (first, last) if first <= last else None

    def span(taps):
        return f"{taps} ({taps * TAP_MIN:.2f} to {taps * TAP_MAX:.2f} ns)"

    def shown(found):
        return f"{found[0]} to {found[1]} ({found[1] - found[0] + 1})" if found else "none"

    lines = ["| Port | Line | Image tap | Trim down | Trim up | Clean taps, tap 20 to 30 ps "
             "| Clean taps, tap 25 ps |", "|---|---|---|---|---|---|---|"]
    for port in range(8):
        rx = [r for _, _, p, r, _ in rows if p == port]
        tx = [t for _, _, p, _, t in rows if p == port]
        early = min(r["skew_min"] for r in rx)
        late = max(r["skew_max"] for r in rx)
        taps = rx[0]["taps"]
        spread = window((late - base_hold) / TAP_MIN, (base_setup + early) / TAP_MAX)
        middle = window((late - base_hold) / nominal, (base_setup + early) / nominal)
        lines.append(f"| {port} | RXD | {taps} | {span(taps)} | {span(127 - taps)} "
                     f"| {shown(spread)} | {shown(middle)} |")
        lead_min = min(t["routed_min"] for t in tx)
        lead_max = max(t["routed_max"] for t in tx)
        taps = tx[0]["taps"]
        spread = window((tx_setup - lead_min) / TAP_MIN, (tx_hold - lead_max) / TAP_MAX)
        middle = window((tx_setup - lead_min) / nominal, (tx_hold - lead_max) / nominal)
        lines.append(f"| {port} | TXC | {taps} | {span(taps)} | {span(127 - taps)} "
                     f"| {shown(spread)} | {shown(middle)} |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delays", nargs="+",
                        help="io_delays.json of each seed, SEED=PATH, or SEED=PATH,PATH for one "
                             "placement timed with the models of several speed grades")
    parser.add_argument("--out", help="Markdown table to write")
    parser.add_argument("--rst", help="table of the worst seed per port, for the specification")
    args = parser.parse_args()

    rows = []
    failures = []
    for item in args.delays:
        seed, _, paths = item.partition("=")
        if not paths:
            print(f"FAIL io_budget: argument {item} is not SEED=PATH")
            return 1
        for path in paths.split(","):
            try:
                data = json.loads(Path(path).read_text())
                model = str(need(data, "speed", path))
                receive = need(data, "rgmii_rx", path)
                transmit = need(data, "rgmii_tx", path)
                if len(receive) != 8 or len(transmit) != 8:
                    raise BudgetError(f"{path}: expected eight ports each way")
                for port in range(8):
                    where = f"seed {seed} grade {model} model"
                    rx = rx_port(receive[port], f"{where} RX port {port}")
                    tx = tx_port(transmit[port], f"{where} TX port {port}")
                    rows.append((seed, model, port, rx, tx))
                    for kind, value in (("RX setup", rx["setup"]), ("RX hold", rx["hold"]),
                                        ("TX setup", tx["setup"]), ("TX hold", tx["hold"])):
                        if value < 0:
                            failures.append(f"{where} port {port} {kind} margin {value:.2f} ns")
                rows.append((seed, model, "link", link(data, path), None))
            except (OSError, ValueError, BudgetError) as error:
                print(f"FAIL io_budget: {error}")
                return 1
    port_rows = [row for row in rows if row[2] != "link"]
    for port in range(8):
        if len({rx["taps"] for _, _, p, rx, _ in port_rows if p == port}) != 1:
            print(f"FAIL io_budget: port {port} has different RXD taps in the files given")
            return 1

    models = sorted({model for _, model, _, _, _ in rows})
    lines = [f"Pin budgets with nextpnr's timing model of grade {' and '.join(models)}, margins in ns", "",
             "| Seed | Model | Port | RXC to DCCA | RXC less RXD | RXD taps | RX setup | RX hold "
             "| TXC less TXD routed | TXC taps | TX setup | TX hold |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for seed, model, port, rx, tx in port_rows:
        lines.append(f"| {seed} | {model} | {port} | {rx['clock_min']:.2f} to {rx['clock_max']:.2f} "
                     f"| {rx['skew_min']:.2f} to {rx['skew_max']:.2f} | {rx['taps']} "
                     f"| {rx['setup']:.2f} | {rx['hold']:.2f} "
                     f"| {tx['routed_min']:.2f} to {tx['routed_max']:.2f} | {tx['taps']} "
                     f"| {tx['setup']:.2f} | {tx['hold']:.2f} |")
    lines += ["", "| Seed | Model | Link RX clock to ECLKSYNCB | RX lane spread, ECLK less data "
              "| TX output spread, ECLK and output |", "|---|---|---|---|---|"]
    for seed, model, port, figures, _ in rows:
        if port == "link":
            lines.append(f"| {seed} | {model} | {figures['rx_clock_to_eclksync']:.2f} "
                         f"| {figures['rx_lane_spread']:.2f} | {figures['tx_output_spread']:.2f} |")
    lines += ["", "RXD taps that hold every seed and model above, against the taps of the netlist:", "",
              "| Port | Best taps | Worst margin there | Netlist taps | Worst margin there |",
              "|---|---|---|---|---|"]
    for port, (taps, margin, netlist, netlist_margin) in best_taps(port_rows).items():
        lines.append(f"| {port} | {taps} | {margin:.2f} | {netlist} | {netlist_margin:.2f} |")
    lines += ["", "Trim range of every delay line from its image tap, and the clean taps that "
              "the budget predicts over every seed and model above (first to last, and how many):", ""]
    lines += trim_table(port_rows)
    text = "\n".join(lines) + "\n"
    if args.rst:
        Path(args.rst).write_text(worst_table([(s, p, rx, tx) for s, _, p, rx, tx in port_rows]))
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"FAIL io_budget: {failure}")
    if failures:
        return 1
    print(f"PASS io_budget: {len(port_rows)} port budgets closed with grade {' and '.join(models)} delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
