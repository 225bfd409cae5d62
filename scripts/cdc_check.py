#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# SYNCHRONIZERS
# First-stage registers of each synchronizer module as (register, bit), bit
# None for every bit. A crossing may end only on one of these, and a first
# stage may feed only the next register of the same module.
FIRST_STAGES = {
    "sync_bit": [("stage", 0)],
    "pulse_sync": [("stage", 0)],
    "reset_sync": [("stage", 0)],
    "mdio_master": [("mdio_sync", 0)],
    "cdc_fifo": [("wr_gray_r1", None), ("req_r", 0), ("rd_gray_w1", None), ("ack_w", 0),
                 ("down_w", 0)],
    "gmac_tx_fifo": [("wr_gray_r1", None), ("req_r", 0), ("rd_gray_w1", None), ("ack_w", 0),
                     ("down_w", 0)],
    "cdc_snapshot": [("acknowledge_sync", 0), ("request_sync", 0)],
}
READ_SIDE = ("wr_gray_r1", "acknowledge_sync")
WRITE_SIDE = ("rd_gray_w1", "request_sync")
TWO_WAY = {"cdc_fifo", "gmac_tx_fifo", "cdc_snapshot"}
FIFOS = {"cdc_fifo", "gmac_tx_fifo"}

# Every register of reset_sync takes the asynchronous reset of its input, and
# its last stage is the reset output of its clock domain.
RESET_OUTPUT = ("stage", 1)

# DELAY CONTROLS
# The control inputs of a DELAYF act on a line that belongs to the system
# clock of the DDR register on its other side. A control launched in another
# clock is a crossing of its own kind, listed in the table under the cell
# type, and every control must come straight from a flop or a constant,
# because a glitch on MOVE steps the line.
DELAY_CELL = "DELAYF"
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")
DDR_INPUTS = ("IDDRX1F", "IDDRX2F")
DDR_OUTPUTS = ("ODDRX1F", "ODDRX2F")

# hornfels_top names the divided link clocks lrx_sclk and ltx_sclk and the
# forwarded link clock pin lrx_clk. The specification names are reported.
CLOCK_NAMES = {"lrx_sclk": "lrx_clk", "ltx_sclk": "ltx_clk", "lrx_clk": "lrx_eclk"}


# CELL MODELS
class Model:
    def __init__(self):
        self.clocks = []         # clock input pins
        self.captures = []       # (pin, clock pin, role)
        self.launches = {}       # output pin -> clock pin
        self.arcs = {}           # output pin -> input pins
        self.arrays = []         # (write clock pin, read clock pin)
        self.gearing = None      # (edge clock pin, system clock pin)
        self.roots = []          # clock outputs that start a domain
        self.buffers = {}        # clock output -> clock input
        self.asynchronous = []   # outputs with no clock (PLL lock)
        self.controls = []       # inputs that are listed, not checked
        self.delay_controls = []  # inputs checked as delay controls


def pins_like(cell, pattern):
    return [pin for pin in cell["connections"] if re.fullmatch(pattern, pin)]


def lut_inputs(cell):
    init = int(str(cell["parameters"].get("INIT", "0")), 2)
    used = []
    for index, pin in enumerate("ABCD"):
        if any(((init >> value) & 1) != ((init >> (value ^ (1 << index))) & 1) for value in range(16)):
            used.append(pin)
    return used


def ram_port(model, cell, clock, pattern, read_pattern, reset_pin):
    model.clocks.append(clock)
    for pin in pins_like(cell, pattern):
        model.captures.append((pin, clock, "data"))
    for pin in pins_like(cell, read_pattern):
        model.launches[pin] = clock
    if reset_pin in cell["connections"]:
        role = "reset" if cell["parameters"].get("RESETMODE") == "ASYNC" else "data"
        model.captures.append((reset_pin, clock, role))


def cell_model(cell):
    kind = cell["type"]
    model = Model()
    if kind == "TRELLIS_FF":
        model.clocks = ["CLK"]
        for pin in ("DI", "M", "CE"):
            if pin in cell["connections"]:
                model.captures.append((pin, "CLK", "data"))
        if "LSR" in cell["connections"]:
            role = "reset" if cell["parameters"].get("SRMODE") == "ASYNC" else "data"
            model.captures.append(("LSR", "CLK", role))
        model.launches["Q"] = "CLK"
    elif kind == "LUT4":
        model.arcs["Z"] = lut_inputs(cell)
    elif kind == "CCU2C":
        every = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
        model.arcs = {"S0": ["A0", "B0", "C0", "D0", "CIN"], "S1": every, "COUT": every}
    elif kind == "PFUMX":
        model.arcs["Z"] = ["ALUT", "BLUT", "C0"]
    elif kind == "L6MUX21":
        model.arcs["Z"] = ["D0", "D1", "SD"]
    elif kind == "$_TBUF_":
        model.arcs["Y"] = ["A", "E"]
    elif kind == "DELAYG":
        model.arcs["Z"] = ["A"]
    elif kind == DELAY_CELL:
        model.arcs["Z"] = ["A"]
        model.delay_controls = list(DELAY_CONTROLS)
    elif kind == "TRELLIS_DPR16X4":
        model.clocks = ["WCK"]
        for pin in ("DI", "WAD", "WRE"):
            model.captures.append((pin, "WCK", "data"))
        model.launches["DO"] = "WCK"
        model.arcs["DO"] = ["RAD"]
    elif kind == "PDPW16KD":
        ram_port(model, cell, "CLKW", r"(ADW|DI|BE|CSW)\d+|CEW", "", "")
        ram_port(model, cell, "CLKR", r"(ADR|CSR)\d+|CER|OCER", r"DO\d+", "RST")
        model.arrays = [("CLKW", "CLKR")]
    elif kind == "DP16KD":
        ram_port(model, cell, "CLKA", r"(ADA|DIA|CSA)\d+|CEA|OCEA|WEA", r"DOA\d+", "RSTA")
        ram_port(model, cell, "CLKB", r"(ADB|DIB|CSB)\d+|CEB|OCEB|WEB", r"DOB\d+", "RSTB")
        model.arrays = [("CLKA", "CLKB"), ("CLKB", "CLKA")]
    elif kind in ("IDDRX1F", "IDDRX2F"):
        edge = "ECLK" if kind == "IDDRX2F" else "SCLK"
        model.clocks = ["SCLK"] + (["ECLK"] if edge == "ECLK" else [])
        model.captures = [("D", edge, "pin"), ("RST", "SCLK", "reset")]
        if kind == "IDDRX2F":
            model.captures.append(("ALIGNWD", "SCLK", "data"))
            model.gearing = ("ECLK", "SCLK")
        for pin in pins_like(cell, r"Q\d"):
            model.launches[pin] = "SCLK"
    elif kind in ("ODDRX1F", "ODDRX2F"):
        model.clocks = ["SCLK"]
        model.captures = [(pin, "SCLK", "data") for pin in pins_like(cell, r"D\d")]
        model.captures.append(("RST", "SCLK", "reset"))
        model.launches["Q"] = "SCLK"
        if kind == "ODDRX2F":
            model.clocks.append("ECLK")
            model.launches["Q"] = "ECLK"
            model.gearing = ("ECLK", "SCLK")
    elif kind == "EHXPLLL":
        model.clocks = ["CLKI", "CLKFB"]
        model.roots = ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "REFCLK", "CLKINTFB"]
        model.asynchronous = ["LOCK", "INTLOCK"]
        model.controls = pins_like(cell, r"RST|STDBY|PHASE\w+|PLLWAKESYNC|ENCLK\w+")
    elif kind == "CLKDIVF":
        model.clocks = ["CLKI"]
        model.roots = ["CDIVX"]
        model.controls = ["RST", "ALIGNWD"]
    elif kind == "ECLKSYNCB":
        model.buffers = {"ECLKO": "ECLKI"}
        model.controls = ["STOP"]
    elif kind == "DCCA":
        model.buffers = {"CLKO": "CLKI"}
        model.controls = ["CE"]
    else:
        return None
    return model


# NETLIST
class Netlist:
    def __init__(self, path, top):
        data = json.loads(Path(path).read_text())
        modules = data["modules"]
        if top is None:
            tops = [name for name, module in modules.items()
                    if int(str(module["attributes"].get("top", "0")), 2) == 1]
            if len(tops) != 1:
                raise ValueError(f"no single top module in {path}: {tops}")
            top = tops[0]
        module = modules[top]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.aliases = defaultdict(list)
        self.names = defaultdict(list)

        for name, port in module["ports"].items():
            for bit, label in zip(port["bits"], bit_labels(name, port)):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.pins[bit] = label

        for name, net in module["netnames"].items():
            hdlname = net["attributes"].get("hdlname")
            for bit, label in zip(net["bits"], bit_labels(name, net)):
                if not isinstance(bit, int):
                    continue
                if hdlname:
                    parts = hdlname.split()
                    index = label[len(name):].strip("[]")
                    self.aliases[bit].append((".".join(parts[:-1]), parts[-1],
                                              int(index) if index else 0))
                    self.names[bit].append(".".join(parts) + label[len(name):])

        self.models = {}
        self.unknown = []
        for name, cell in self.cells.items():
            model = cell_model(cell)
            if model is None:
                self.unknown.append(name)
                continue
            self.models[name] = model
            for pin, direction in cell["port_directions"].items():
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def name(self, bit):
        if bit in self.pins:
            return self.pins[bit]
        names = sorted(self.names.get(bit, []), key=lambda text: (text.count("."), len(text)))
        return names[0] if names else f"net {bit}"


def bit_labels(name, net):
    width = len(net["bits"])
    if width == 1 and not net.get("offset"):
        return [name]
    offset = net.get("offset", 0)
    if net.get("upto"):
        return [f"{name}[{offset + width - 1 - k}]" for k in range(width)]
    return [f"{name}[{offset + k}]" for k in range(width)]


def rtl_sources(cell):
    files = []
    for part in cell["attributes"].get("src", "").split("|"):
        path = part.split(":")[0]
        if path and "/share/yosys/" not in path and path not in files:
            files.append(path)
    return files


def location(cell):
    for part in cell["attributes"].get("src", "").split("|"):
        if part and "/share/yosys/" not in part:
            return part.split("-")[0].rsplit(".", 1)[0]
    return "no source line"


def module_of(path):
    return Path(path).stem


# CHECK
class Check:
    def __init__(self, netlist):
        self.net = netlist
        self.failures = []
        self.root_of = {}
        self.domain_names = {}
        self.stage_of = {}        # cell -> (instance, module, register, bit)
        self.instances = {}       # instance -> module
        self.reset_outputs = {}   # cell -> instance
        self.holds = {}           # cell -> snapshot instance
        self.storage = {}         # RAM cell -> FIFO instance
        self.side_cache = {}
        self.tags = []
        self.tag_ids = {}
        self.sources_of = {}
        self.interned = {}
        self.crossings = defaultdict(lambda: {"bits": 0, "kinds": set()})
        self.io_registers = defaultdict(int)
        self.controls = defaultdict(set)
        self.violations = defaultdict(list)

    def fail(self, text):
        self.failures.append(text)

    # CLOCKS
    def trace_clock(self, bit, seen=()):
        if not isinstance(bit, int):
            return None, f"constant {bit}"
        if bit in self.net.pins:
            return ("pin", self.net.pins[bit]), None
        if bit not in self.net.driver:
            return None, "undriven"
        cell, pin = self.net.driver[bit]
        model = self.net.models[cell]
        if pin in model.roots:
            return ("cell", cell, pin), None
        if pin in model.buffers and cell not in seen:
            source = self.net.cells[cell]["connections"][model.buffers[pin]][0]
            return self.trace_clock(source, seen + (cell,))
        return None, f"driven by {self.net.cells[cell]['type']} {cell} pin {pin}"

    def clock_domains(self):
        trees = defaultdict(set)
        for name, model in self.net.models.items():
            cell = self.net.cells[name]
            for pin in model.clocks + list(model.buffers.values()):
                bits = cell["connections"].get(pin)
                if not bits:
                    if pin in model.clocks and (model.captures or model.launches):
                        self.fail(f"clock pin {pin} of {cell['type']} {name} is not connected")
                    continue
                root, reason = self.trace_clock(bits[0])
                if root is None:
                    if model.captures or model.launches or pin in model.buffers.values():
                        self.fail(f"clock of {cell['type']} {name} ({location(cell)}) pin {pin} "
                                  f"cannot be traced: {reason}")
                    continue
                self.root_of[(name, pin)] = root
                trees[root].add(bits[0])
        for name, model in self.net.models.items():
            for pin in model.roots:
                bits = self.net.cells[name]["connections"].get(pin)
                if bits and isinstance(bits[0], int):
                    trees[("cell", name, pin)].add(bits[0])

        labels = {}
        for root, bits in trees.items():
            names = set()
            for bit in bits:
                names.update(self.net.names.get(bit, []))
                if bit in self.net.pins:
                    names.add(self.net.pins[bit])
            top = sorted((text for text in names if "." not in text.split("[")[0]), key=len)
            every = sorted(names, key=len)
            label = top[0] if top else every[0] if every else f"{root[1]}.{root[-1]}"
            label = CLOCK_NAMES.get(label, label)
            if label in labels.values():
                label = f"{label}@{root[1]}"
            labels[root] = label
        self.domain_names = labels

    def domain(self, cell, pin):
        root = self.root_of.get((cell, pin))
        return self.domain_names[root] if root else None

    # HIERARCHY
    def find_instances(self):
        for name, cell in self.net.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            modules = [module_of(path) for path in rtl_sources(cell)]
            q = cell["connections"]["Q"][0]
            for instance, register, bit in self.net.aliases.get(q, []):
                for module in modules:
                    if module == "reset_sync" and (register, bit) == RESET_OUTPUT:
                        self.reset_outputs[name] = instance
                        self.instances[instance] = module
                    if module == "cdc_snapshot" and register == "hold":
                        self.holds[name] = instance
                    for first, first_bit in FIRST_STAGES.get(module, []):
                        if register == first and first_bit in (None, bit):
                            self.stage_of[name] = (instance, module, register, bit)
                            self.instances[instance] = module
        fifos = [instance for instance, module in self.instances.items() if module in FIFOS]
        for name, cell in self.net.cells.items():
            if cell["type"] not in ("TRELLIS_DPR16X4", "PDPW16KD", "DP16KD"):
                continue
            hdlname = cell["attributes"].get("hdlname")
            path = ".".join(hdlname.split()) if hdlname else name
            owners = [instance for instance in fifos if path.startswith(instance + ".")]
            if owners:
                self.storage[name] = max(owners, key=len)

    def sides(self, instance):
        if instance in self.side_cache:
            return self.side_cache[instance]
        read = write = None
        for cell, stage in self.stage_of.items():
            if stage[0] == instance and stage[2] in READ_SIDE:
                read = self.domain(cell, "CLK")
            if stage[0] == instance and stage[2] in WRITE_SIDE:
                write = self.domain(cell, "CLK")
        self.side_cache[instance] = (write, read)
        return write, read

    # FAN-IN
    def tag(self, *key):
        if key not in self.tag_ids:
            self.tag_ids[key] = len(self.tags)
            self.tags.append(key)
        return self.tag_ids[key]

    def launch_tag(self, cell, pin):
        model = self.net.models[cell]
        if pin in model.asynchronous:
            return self.tag(f"{cell}.{pin}", "async", None)
        source = self.domain(cell, model.launches[pin])
        if source is None:
            return self.tag(f"untraced clock of {cell}", "ff", None)
        if cell in self.storage:
            return self.tag(source, "store", self.storage[cell])
        if cell in self.holds:
            return self.tag(source, "hold", self.holds[cell])
        if cell in self.reset_outputs:
            return self.tag(source, "reset", self.reset_outputs[cell])
        return self.tag(source, "ff", None)

    def direct_inputs(self, bit):
        tags, inputs = set(), []
        if bit in self.net.pins:
            root = ("pin", self.net.pins[bit])
            if root in self.domain_names:
                tags.add(self.tag(self.domain_names[root], "clock", None))
            else:
                tags.add(self.tag(self.net.pins[bit], "pin", None))
        if bit not in self.net.driver:
            return tags, inputs
        cell, pin = self.net.driver[bit]
        model = self.net.models[cell]
        if pin in model.launches or pin in model.asynchronous:
            tags.add(self.launch_tag(cell, pin))
        if pin in model.roots or pin in model.buffers:
            root, _ = self.trace_clock(bit)
            if root in self.domain_names:
                tags.add(self.tag(self.domain_names[root], "clock", None))
        for source in model.arcs.get(pin, []):
            inputs.extend(b for b in self.net.cells[cell]["connections"].get(source, [])
                          if isinstance(b, int))
        return tags, inputs

    def sources(self, start):
        if not isinstance(start, int):
            return frozenset()
        if start in self.sources_of:
            return self.sources_of[start]
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.sources_of:
                continue
            tags, inputs = self.direct_inputs(bit)
            if not expanded:
                if bit in open_bits:
                    self.fail(f"combinational loop through {self.net.name(bit)}")
                    self.sources_of[bit] = frozenset(tags)
                    continue
                open_bits.add(bit)
                stack.append((bit, True))
                stack.extend((source, False) for source in inputs if source not in self.sources_of)
                continue
            for source in inputs:
                tags.update(self.sources_of.get(source, ()))
            result = frozenset(tags)
            self.sources_of[bit] = self.interned.setdefault(result, result)
            open_bits.discard(bit)
        return self.sources_of[start]

    def launches(self, start, wanted, limit=3):
        found, seen, stack = [], set(), [start]
        while stack and len(found) < limit:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if wanted not in self.sources(bit):
                continue
            tags, inputs = self.direct_inputs(bit)
            if wanted in tags:
                found.append(self.net.driver[bit][0] if bit in self.net.driver
                             else f"pin {self.net.pins.get(bit)}")
            stack.extend(inputs)
        return found

    def launch_cells(self, start):
        found, seen, stack = set(), set(), [start]
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in self.net.pins:
                found.add(f"pin {self.net.pins[bit]}")
                continue
            tags, inputs = self.direct_inputs(bit)
            if tags:
                found.add(self.net.driver[bit][0])
            stack.extend(inputs)
        return found

    # CAPTURES
    def record(self, source, target, instance, kind, count=1):
        entry = self.crossings[(source, target, instance)]
        entry["bits"] += count
        entry["kinds"].add(kind)

    def violation(self, group, text):
        self.violations[group].append(text)

    def check_captures(self):
        for name, model in self.net.models.items():
            cell = self.net.cells[name]
            for pin, clock, role in model.captures:
                target = self.domain(name, clock)
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    tags = self.sources(bit)
                    if target is None:
                        continue
                    if role == "reset":
                        self.check_reset(name, pin, bit, target, tags)
                    else:
                        self.check_data(name, pin, bit, target, tags, role)
            for pin in model.controls:
                for bit in cell["connections"].get(pin, []):
                    labels = sorted({self.tags[tag][0] for tag in self.sources(bit)})
                    self.controls[(cell["type"], re.sub(r"\d+$", "", pin))].update(
                        labels or ["constant"])
                    if cell["type"] == "CLKDIVF":
                        divided = self.domain_names.get(("cell", name, "CDIVX"))
                        for tag in self.sources(bit):
                            if self.tags[tag][1] == "reset" and self.tags[tag][0] == divided:
                                self.violation("divider reset", f"{pin} of {name} is driven by "
                                               f"the reset of {divided}, which it clocks")

    def describe(self, cell, pin, bit):
        return f"{cell}.{pin} ({location(self.net.cells[cell])}, {self.net.name(bit)})"

    def check_data(self, cell, pin, bit, target, tags, role):
        stage = self.stage_of.get(cell) if pin == "DI" else None
        foreign = [tag for tag in tags if self.tags[tag][0] != target
                   or self.tags[tag][1] == "clock"]
        if not foreign:
            return
        if role == "pin" and all(self.tags[tag][1] == "pin" for tag in tags):
            for tag in foreign:
                self.io_registers[(re.sub(r"\[\d+\]$", "", self.tags[tag][0]), target)] += 1
            return
        if stage:
            instance, module = stage[0], stage[1]
            clocks = {self.tags[tag][0] for tag in foreign}
            if len(clocks) > 1 and module != "reset_sync":
                self.violation("synchronizer input from more than one clock",
                               f"{self.describe(cell, pin, bit)} in {target} reads "
                               f"{', '.join(sorted(clocks))}")
            # A reset_sync input is an asynchronous assertion, so logic ahead
            # of it is expected.
            launches = self.launch_cells(bit)
            if len(launches) > 1 and module != "reset_sync":
                self.violation("logic of several launches ahead of a first stage",
                               f"{self.describe(cell, pin, bit)}: "
                               f"{', '.join(sorted(launches)[:4])}")
            for tag in foreign:
                self.record(self.tags[tag][0], target, instance, "synchronizer")
            return
        for tag in foreign:
            source, kind, instance = self.tags[tag]
            if kind == "store" and self.sides(instance)[1] == target:
                self.record(source, target, instance, "FIFO read data")
                continue
            if kind == "hold" and self.sides(instance)[1] == target and \
                    "cdc_snapshot" in map(module_of, rtl_sources(self.net.cells[cell])):
                self.record(source, target, instance, "snapshot data")
                continue
            launch = ", ".join(self.launches(bit, tag)) or "?"
            what = {"clock": "clock used as data", "pin": "pin"}.get(kind, "")
            self.violation(f"unsynchronized {source} to {target}",
                           f"{launch} ({source}{', ' + what if what else ''}) -> "
                           f"{self.describe(cell, pin, bit)} ({target})")

    def check_reset(self, cell, pin, bit, target, tags):
        stage = self.stage_of.get(cell)
        instance = stage[0] if stage else self.reset_outputs.get(cell)
        if instance and self.instances.get(instance) == "reset_sync":
            for tag in tags:
                if self.tags[tag][0] != target:
                    self.record(self.tags[tag][0], target, instance, "reset assertion")
            return
        for tag in tags:
            source, kind, _ = self.tags[tag]
            if kind == "reset" and source == target:
                continue
            launch = ", ".join(self.launches(bit, tag)) or "?"
            self.violation(f"asynchronous reset in {target} not from a reset_sync of {target}",
                           f"{launch} ({source}, {kind}) -> {self.describe(cell, pin, bit)}")

    # DELAY CONTROLS
    def delay_clock(self, name):
        connections = self.net.cells[name]["connections"]
        for bit in connections.get("Z", []):
            for load, pin in self.net.loads.get(bit, []):
                if pin == "D" and self.net.cells[load]["type"] in DDR_INPUTS:
                    return self.domain(load, "SCLK")
        for bit in connections.get("A", []):
            driver = self.net.driver.get(bit)
            if driver and driver[1] == "Q" and self.net.cells[driver[0]]["type"] in DDR_OUTPUTS:
                return self.domain(driver[0], "SCLK")
        return None

    def check_delay_controls(self):
        for name, model in self.net.models.items():
            if not model.delay_controls:
                continue
            cell = self.net.cells[name]
            hdlname = cell["attributes"].get("hdlname")
            instance = ".".join(hdlname.split()) if hdlname else name
            target = self.delay_clock(name)
            if target is None:
                self.fail(f"{cell['type']} {instance} ({location(cell)}) has no DDR register "
                          "beside it, so the clock of its line is unknown")
                continue
            self.instances[instance] = cell["type"]
            for pin in model.delay_controls:
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    driver = self.net.driver.get(bit)
                    flop = driver and driver[1] == "Q" and \
                        self.net.cells[driver[0]]["type"] == "TRELLIS_FF"
                    if not flop:
                        what = f"pin {self.net.pins[bit]}" if bit in self.net.pins else \
                            f"{self.net.cells[driver[0]]['type']} {driver[0]}" if driver else "nothing"
                        self.violation("delay control not straight from a flop",
                                       f"{instance}.{pin} ({self.net.name(bit)}) is driven by {what}")
                        continue
                    source = self.domain(driver[0], "CLK")
                    if source is None:
                        continue
                    if source != target:
                        self.record(source, target, instance, "delay control")

    # RAMS, GEARING AND FIRST STAGES
    def check_structure(self):
        for name, model in self.net.models.items():
            cell = self.net.cells[name]
            for write, read in model.arrays:
                source, target = self.domain(name, write), self.domain(name, read)
                if not cell["connections"].get(write) or not cell["connections"].get(read):
                    continue
                if source == target or source is None or target is None:
                    continue
                instance = self.storage.get(name)
                if instance and self.sides(instance) == (source, target):
                    self.record(source, target, instance, "RAM written and read")
                else:
                    self.violation("RAM written and read in two clocks",
                                   f"{cell['type']} {name}: written in {source}, read in {target}")
            if model.gearing:
                edge = self.root_of.get((name, model.gearing[0]))
                system = self.root_of.get((name, model.gearing[1]))
                divider = system[1] if system and system[0] == "cell" else None
                if divider is None or self.net.cells[divider]["type"] != "CLKDIVF" or \
                        self.root_of.get((divider, "CLKI")) != edge:
                    self.violation("gearing clocks", f"{cell['type']} {name}: SCLK is not the "
                                   "CLKDIVF output of its ECLK")

        # Yosys can leave the name of a second stage on a dangling net, so the
        # next stage is known by its source file, not by its name.
        for name, (instance, module, register, bit) in self.stage_of.items():
            q = self.net.cells[name]["connections"]["Q"][0]
            clock = self.domain(name, "CLK")
            files = rtl_sources(self.net.cells[name])
            for load, pin in self.net.loads.get(q, []):
                ok = pin == "DI" and self.net.cells[load]["type"] == "TRELLIS_FF" \
                    and self.domain(load, "CLK") == clock and load not in self.stage_of \
                    and set(rtl_sources(self.net.cells[load])) & set(files)
                if not ok:
                    self.violation("first stage used before it is resolved",
                                   f"{instance}.{register}[{bit}] ({module}) drives "
                                   f"{self.describe(load, pin, q)}")


# CROSSING TABLE
class Row:
    def __init__(self, cells, number):
        self.number = number
        self.title = cells[0].strip()
        self.bound = cells[5].strip()
        self.sources = tokens(cells[1])
        self.targets = tokens(cells[2])
        names = tokens(cells[3])
        self.module = names[0] if names else ""
        self.patterns = []
        for token in tokens(cells[4]):
            if "." not in token and self.patterns and "." in self.patterns[-1]:
                token = self.patterns[-1].rsplit(".", 1)[0] + "." + token
            self.patterns.append(token)
        self.used_patterns = set()
        self.used_clocks = set()

    def match(self, instance):
        for pattern in self.patterns:
            binding = match_pattern(pattern, instance)
            if binding is not None:
                return pattern, binding
        return None, None


def tokens(text):
    return re.findall(r"``([^`]+)``", re.sub(r"\([^)]*\)", "", text))


def match_pattern(pattern, text):
    expression = ""
    named = False
    for piece in re.split(r"(\[n\]|\[i\])", pattern):
        if piece == "[n]":
            expression += r"\[(?P=n)\]" if named else r"\[(?P<n>\d+)\]"
            named = True
        elif piece == "[i]":
            expression += r"\[\d+\]"
        else:
            expression += re.escape(piece)
    found = re.fullmatch(expression, text)
    return found.groupdict() if found else None


def clock_matches(token, clock, binding):
    if "[n]" not in token:
        return token == clock
    value = binding if binding is not None else r"\d+"
    return re.fullmatch(re.escape(token).replace(r"\[n\]", rf"\[{value}\]"), clock) is not None


def read_table(path):
    lines = Path(path).read_text().splitlines()
    heading = [index for index in range(len(lines) - 1)
               if lines[index].strip() == "Clock-domain crossings"
               and re.fullmatch(r"[~=^-]{3,}", lines[index + 1].strip())]
    if not heading:
        raise ValueError(f"no section Clock-domain crossings in {path}")
    body = lines[heading[0] + 2:]
    tables = [index for index, line in enumerate(body) if line.startswith(".. list-table::")]
    if not tables:
        raise ValueError(f"no list-table in the section Clock-domain crossings of {path}")

    rows = []
    for line in body[tables[0] + 1:]:
        text = line.strip()
        if not text or text.startswith(":"):
            continue
        if not line.startswith("   "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows and line.startswith("       "):
            rows[-1][-1] += " " + text
        else:
            raise ValueError(f"unparsed line in the crossing table: {line}")

    header = ["Crossing", "From", "To", "Synchronizer", "Instance", "Bound"]
    if not rows or rows[0] != header:
        raise ValueError(f"the crossing table must have the columns {', '.join(header)}")
    result = []
    for number, cells in enumerate(rows[1:], start=1):
        if len(cells) != len(header):
            raise ValueError(f"crossing table row {number} has {len(cells)} cells")
        row = Row(cells, number)
        if not row.sources or not row.targets or not row.patterns:
            raise ValueError(f"crossing table row {number} ({row.title}) lacks a clock or instance")
        if row.module not in FIRST_STAGES and row.module != DELAY_CELL:
            raise ValueError(f"crossing table row {number} ({row.title}): unknown synchronizer "
                             f"{row.module!r}")
        result.append(row)
    return result


def compare(check, rows):
    for (source, target, instance), entry in sorted(check.crossings.items()):
        module = check.instances.get(instance)
        listed = False
        for row in rows:
            pattern, binding = row.match(instance)
            if pattern is None or row.module != module:
                continue
            binding = binding.get("n")
            directions = [(source, target)] + ([(target, source)] if module in TWO_WAY else [])
            for first, second in directions:
                sources = [token for token in row.sources if clock_matches(token, first, binding)]
                targets = [token for token in row.targets if clock_matches(token, second, binding)]
                if sources and targets:
                    listed = True
                    row.used_patterns.add(pattern)
                    row.used_clocks.update(sources + targets)
                    break
            if listed:
                break
        if not listed:
            check.violation("crossing not in the table",
                            f"{source} -> {target} through {instance} ({module})")

    for row in rows:
        for pattern in row.patterns:
            matched = [instance for instance, module in check.instances.items()
                       if match_pattern(pattern, instance) is not None]
            if not matched:
                check.violation("table entry not in the netlist",
                                f"row {row.number} ({row.title}): no {row.module} at {pattern}")
            elif any(check.instances[instance] != row.module for instance in matched):
                check.violation("table entry not in the netlist",
                                f"row {row.number} ({row.title}): {pattern} is a "
                                f"{check.instances[matched[0]]}, not a {row.module}")
            elif pattern not in row.used_patterns:
                check.violation("table entry not in the netlist",
                                f"row {row.number} ({row.title}): {pattern} carries no crossing")
        for token in row.sources + row.targets:
            if token not in row.used_clocks:
                check.violation("table entry not in the netlist",
                                f"row {row.number} ({row.title}): no crossing from or to {token}")


# REPORT
def report(check, rows, limit):
    counts = defaultdict(int)
    for name, model in check.net.models.items():
        for pin in model.clocks[:1]:
            label = check.domain(name, pin)
            if label and model.launches:
                counts[label] += 1
    print("CLOCK DOMAINS")
    print(f"  {'clock':<14} {'cells':>6}  source")
    for root, label in sorted(check.domain_names.items(), key=lambda item: item[1]):
        source = f"pin {root[1]}" if root[0] == "pin" else f"{check.net.cells[root[1]]['type']} " \
                                                           f"{root[1]} {root[2]}"
        print(f"  {label:<14} {counts[label]:>6}  {source}")

    print("\nCROSSINGS FOUND")
    print(f"  {'from':<22} {'to':<10} {'bits':>5}  {'instance':<42} kind")
    for (source, target, instance), entry in sorted(
            check.crossings.items(), key=lambda item: (item[0][2], item[0][0], item[0][1])):
        print(f"  {source:<22} {target:<10} {entry['bits']:>5}  {instance:<42} "
              f"{', '.join(sorted(entry['kinds']))}")

    print("\nPIN INPUT REGISTERS")
    for (port, target), count in sorted(check.io_registers.items()):
        print(f"  {port:<14} {target:<10} {count:>4} bits")

    print("\nNOT CHECKED (inputs of clock primitives, with the clocks that drive them)")
    for (kind, pin), labels in sorted(check.controls.items()):
        print(f"  {kind}.{pin}: {', '.join(sorted(labels))}")

    total = sum(len(items) for items in check.violations.values())
    if total:
        print(f"\nVIOLATIONS ({total})")
        for group, items in sorted(check.violations.items()):
            print(f"  {group}: {len(items)}")
            for text in items[:limit]:
                print(f"    {text}")
            if len(items) > limit:
                print(f"    and {len(items) - limit} more")
    if check.failures:
        print(f"\nFAILURES ({len(check.failures)})")
        for text in check.failures:
            print(f"  {text}")

    instances = {instance for (_, _, instance) in check.crossings}
    print(f"\ncdc_check: {len(check.crossings)} crossings through {len(instances)} instances, "
          f"{len(rows)} table rows, {total} violations, {len(check.failures)} failures")
    return total + len(check.failures)


def main():
    parser = argparse.ArgumentParser(description="Structural clock-domain-crossing check of a "
                                     "synth_ecp5 JSON netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "spec" / "clocks_resets.rst"),
                        help="document with the section Clock-domain crossings")
    parser.add_argument("--top", help="top module, else the one marked top")
    parser.add_argument("--limit", type=int, default=40, help="lines printed per group")
    args = parser.parse_args()

    try:
        rows = read_table(args.spec)
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"cdc_check: FAIL {error}")
        return 1

    check = Check(netlist)
    for name in netlist.unknown:
        cell = netlist.cells[name]
        check.fail(f"unknown cell type {cell['type']}: {name} ({location(cell)})")
    check.clock_domains()
    check.find_instances()
    check.check_captures()
    check.check_delay_controls()
    check.check_structure()
    compare(check, rows)
    problems = report(check, rows, args.limit)
    print("cdc_check: FAIL" if problems else "cdc_check: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
