# Pin delays of the routed design from nextpnr's own timing model.
#
# Runs inside nextpnr-ecp5, after routing (--post-route) or on a routed JSON
# loaded with --no-pack --no-place --no-route (--run). nextpnr passes no
# arguments to a script, so the output file comes from IO_DELAYS_OUT.
#
# Every figure is the sum of the pip delays along the routed path, read back
# from the sink to the driver. nextpnr models no delay in the I/O buffer, the
# DCCA, the DELAYF taps or the IOLOGIC registers, so those are left to the
# budget script. A missing net, cell, placement, routed wire or pip delay
# stops the script with an error and writes no output.
import json
import os
import re
import sys

out_path = os.environ.get("IO_DELAYS_OUT")
if not out_path:
    raise SystemExit("io_delays: IO_DELAYS_OUT is not set")

errors = []
notes = []


def fail(message):
    errors.append(message)


def net_of(name):
    try:
        return ctx.nets[name]
    except (KeyError, IndexError):
        return None


def cell_of(name):
    try:
        return ctx.cells[name]
    except (KeyError, IndexError):
        return None


def is_none(value):
    return value is None or str(value) in ("", "None")


# ROUTE WALK
# Some wires of a clock net are bound without a driving pip, or are reached
# from a pip but not bound, although they are not the net's source. These
# are spine segments that nextpnr's graph joins by name only: no pip leads
# into them, so they carry no delay in its model.
# * A row branch (G_HPBXnnnn) is driven by a branch wire (R_HPBXnnnn) of a
#   tap column.
# * A column spine seen from a tile (G_VPTXnnnn) is driven where the spine
#   is bound with its pip from the horizontal feed.
# * A horizontal feed (G_HPRXnn00) is driven by global nn of a quadrant
#   (G_ULPCLKnn and the like).
# * A bank edge clock reaches each I/O tile on its local BNK_ECLKm wire from
#   the global G_BANKnECLKm wire that the edge clock buffer drives.
# For the first two the walk continues from every bound wire of the net
# that can drive the segment and keeps the smallest and the largest delay.
# The output names the rules that each arc used.
SPINE_DRIVERS = [
    (r"G_HPBX(\d+)", "row branch", lambda index: rf"R_HPBX{index}"),
    (r"G_VPTX(\d+)", "column spine", lambda index: rf"G_VPTX{index}"),
    (r"G_HPRX(\d\d)00", "quadrant feed", lambda index: rf"G_[UL][LR]PCLK{int(index)}"),
]


def spine_drivers(net, pattern):
    name = str(net.name)
    table = drivers.setdefault(name, {})
    if pattern not in table:
        found = []
        for wire, info in net.wires:
            if re.fullmatch(rf"X\d+/Y\d+/{pattern}", str(wire)) and not is_none(info.pip):
                found.append(str(wire))
        table[pattern] = found
    return table[pattern]


drivers = {}


def walk(net, wire, source, memo, depth=0):
    key = str(wire)
    if key == source:
        return (0.0, 0.0, 0, set())
    if key in memo:
        return memo[key]
    if depth > 1000:
        fail(f"{net.name}: routing loop at {key}")
        return None
    wires = net.wires
    pip = wires[key].pip if key in wires else None
    result = None
    if not is_none(pip):
        delay = ctx.getPipDelay(pip)
        upstream = walk(net, ctx.getPipSrcWire(pip), source, memo, depth + 1)
        if delay is None:
            fail(f"{net.name}: no delay for pip {pip}")
        elif upstream is not None:
            result = (upstream[0] + delay.minDelay(), upstream[1] + delay.maxDelay(),
                      upstream[2] + 1, upstream[3])
    elif re.search(r"/BNK_ECLK\d$", key) and re.search(r"/G_BANK\d+ECLK\d$", source):
        result = (0.0, 0.0, 0, {"edge clock spine"})
    else:
        local = key.split("/")[-1]
        for pattern, rule, driver in SPINE_DRIVERS:
            match = re.fullmatch(pattern, local)
            if match is None:
                continue
            candidates = [name for name in spine_drivers(net, driver(match.group(1))) if name != key]
            if not candidates:
                fail(f"{net.name}: no bound driver for the spine wire {key}")
                break
            paths = [walk(net, name, source, memo, depth + 1) for name in candidates]
            if all(path is not None for path in paths):
                result = (min(path[0] for path in paths), max(path[1] for path in paths),
                          max(path[2] for path in paths),
                          set().union(*(path[3] for path in paths)) | {rule})
            break
        else:
            fail(f"{net.name}: wire {key} is neither routed nor a known spine segment")
    memo[key] = result
    return result


def route_delay(net, cell, port):
    if is_none(cell.bel):
        fail(f"{cell.name}: not placed")
        return None
    wire = ctx.getBelPinWire(cell.bel, port)
    if is_none(wire):
        fail(f"{cell.name}.{port}: no wire for the pin")
        return None
    driver = net.driver
    if driver.cell is None or is_none(driver.cell.bel):
        fail(f"{net.name}: no placed driver")
        return None
    source = str(ctx.getBelPinWire(driver.cell.bel, driver.port))
    memo = memos.setdefault(str(net.name), {})
    found = walk(net, wire, source, memo)
    if found is None:
        return None
    return {"min_ns": round(found[0] / 1000.0, 3), "max_ns": round(found[1] / 1000.0, 3),
            "pips": found[2], "rules": sorted(found[3])}


memos = {}


def port_net(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return info.net
    return None


def arc(net_name, cell_name, port):
    net = net_of(net_name)
    cell = cell_of(cell_name)
    if net is None:
        fail(f"net {net_name} not found")
        return None
    if cell is None:
        fail(f"cell {cell_name} not found")
        return None
    connected = port_net(cell, port)
    if connected is None or str(connected.name) != str(net.name):
        fail(f"{cell_name}.{port} is not on net {net_name}")
        return None
    result = route_delay(net, cell, port)
    if result is not None:
        result.update({"net": net_name, "to": f"{cell_name}.{port}"})
    return result


def clock_arc(cell_name, port):
    cell = cell_of(cell_name)
    if cell is None:
        fail(f"cell {cell_name} not found")
        return None
    net = port_net(cell, port)
    if net is None:
        fail(f"{cell_name}.{port} is not connected")
        return None
    return arc(str(net.name), cell_name, port)


def taps(cell_name):
    cell = cell_of(cell_name)
    if cell is None:
        return None
    for name, value in cell.params:
        if str(name) == "DELAY.DEL_VALUE":
            text = str(value).strip()
            if not re.fullmatch(r"[01]+", text):
                fail(f"{cell_name}: DEL_VALUE {text} not parsed")
                return None
            return int(text, 2)
    fail(f"{cell_name}: no DELAY.DEL_VALUE")
    return None


# With a DELAYF packed into the IOLOGIC the pin arrives on INDD, without
# one on PADDI.
def data_port(cell_name):
    cell = cell_of(cell_name)
    if cell is not None and port_net(cell, "INDD") is not None:
        return "INDD"
    return "PADDI"


def pin_site(port_name):
    cell = cell_of(f"{port_name}$tr_io")
    if cell is None:
        fail(f"I/O cell of {port_name} not found")
        return None
    return str(cell.bel)


# The Python API does not give the speed grade, so the caller names it
# beside the --speed option it passed.
result = {"generated_by": "scripts/io_delays.py inside nextpnr-ecp5", "chip": str(ctx.getChipName()), "speed": os.environ.get("IO_DELAYS_SPEED"),
          "rgmii_rx": [], "rgmii_tx": [], "link_rx": {}, "link_tx": {}}

# RGMII RECEIVE
for port in range(8):
    rxc = f"rgmii_rxc[{port}]"
    entry = {"port": port, "rxc_site": pin_site(rxc),
             "rxc_to_dcca": arc(f"{rxc}$TRELLIS_IO_IN", f"g_mac[{port}].u_rxc_buf", "CLKI"),
             "pins": []}
    for pin in [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_rx_ctl[{port}]"]:
        logic = f"{pin}$tr_io$IOL"
        entry["pins"].append({
            "pin": pin, "site": pin_site(pin),
            "data": arc(f"{pin}$TRELLIS_IO_IN", logic, data_port(logic)),
            "clock": arc(f"rx_clk[{port}]", logic, "CLK"),
            "taps": taps(logic)})
    result["rgmii_rx"].append(entry)

# RGMII TRANSMIT
for port in range(8):
    entry = {"port": port, "pins": []}
    for pin in [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"] + [f"rgmii_txd[{4 * port + bit}]" for bit in range(4)]:
        logic = f"{pin}$tr_io$IOL"
        pad = cell_of(f"{pin}$tr_io")
        out_net = port_net(pad, "IOLDO") if pad is not None else None
        if out_net is None:
            fail(f"{pin}: no IOLDO net at the pad")
        entry["pins"].append({
            "pin": pin, "site": pin_site(pin),
            "clock": clock_arc(logic, "CLK"),
            "output": arc(str(out_net.name), f"{pin}$tr_io", "IOLDO") if out_net is not None else None,
            "taps": taps(logic)})
    result["rgmii_tx"].append(entry)

# LINK RECEIVE
lanes = []
for lane in range(18):
    pin = f"lrx_data[{lane}]"
    logic = f"{pin}$tr_io$IOL"
    cell = cell_of(logic)
    data_net = port_net(cell, "INDD") if cell is not None else None
    if data_net is None:
        fail(f"{logic}: INDD not connected")
    lanes.append({"pin": pin, "site": pin_site(pin),
                  "data": arc(str(data_net.name), logic, "INDD") if data_net is not None else None,
                  "eclk": clock_arc(logic, "ECLK"),
                  "sclk": clock_arc(logic, "CLK")})
result["link_rx"] = {"clock_site": pin_site("lrx_clk"),
                     "clock_to_eclksync": arc("lrx_clk$TRELLIS_IO_IN", "u_lrx.u_eclksync", "ECLKI"),
                     "lanes": lanes}

# LINK TRANSMIT
outputs = []
for pin in ["ltx_clk"] + [f"ltx_data[{lane}]" for lane in range(18)]:
    logic = f"{pin}$tr_io$IOL"
    pad = cell_of(f"{pin}$tr_io")
    out_net = port_net(pad, "IOLDO") if pad is not None else None
    if out_net is None:
        fail(f"{pin}: no IOLDO net at the pad")
    outputs.append({"pin": pin, "site": pin_site(pin),
                    "eclk": clock_arc(logic, "ECLK"),
                    "sclk": clock_arc(logic, "CLK"),
                    "output": arc(str(out_net.name), f"{pin}$tr_io", "IOLDO") if out_net is not None else None})
result["link_tx"] = {"pll_to_eclksync": arc("ltx_eclk", "u_ltx.u_eclksync", "ECLKI"), "outputs": outputs}

if result["speed"] not in ("6", "7", "8"):
    fail("IO_DELAYS_SPEED is not set to the speed grade")

if errors:
    for message in errors:
        print(f"io_delays: {message}", file=sys.stderr)
    raise SystemExit(f"io_delays: {len(errors)} errors, no output written")

with open(out_path, "w") as handle:
    json.dump(result, handle, indent=1)
print(f"io_delays: wrote {out_path}")
