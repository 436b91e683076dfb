#!/usr/bin/env python3
"""Tables of a routed build and its sign-off timing: the cells that layout adds, the worst hold and setup
ends by class, the loop, and the room beside one bank's flow update."""

import argparse
import collections
import glob
import math
import os
import re
import shlex
import struct
import sys
import zlib

TOP = "bi_flow_checker"
MODES = ("func", "shift")
BANKS = 8

FLOP_PREFIXES = ("DFF", "SDF")
CLOCK_GATE_PREFIX = "ICG"
TIE_PREFIXES = ("TIEHI", "TIELO")
REPEATER_PREFIXES = ("BUF", "INV", "CKINV", "HB")

# names that the layout steps give the cells they add
ADDED_KINDS = [
    ("clock tree, core_clk", r"clkbuf_.*_core_clk"),
    ("clock tree, ring_clk", r"clkbuf_.*_ring_clk"),
    ("clock tree, gated clocks", r"clkbuf_.*_\d+_"),
    ("clock tree, macro clock buffers", r".*_clock_buffer"),
    ("hold buffers", r"hold\d+"),
    ("setup repair buffers", r"rebuffer\d+"),
    ("design repair buffers", r"load_slew\d+"),
    ("rebuilt logic", r"remap\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("scan-out gates and buffers", r"scan_out_(gate|buffer)_\d+"),
]

# hold and setup classes
LOOP_REGISTERS = r"u_bank_(\d)\.(update_entry|outcome_)"
LOOP_SOURCES = r"u_bank_(\d)\.(update_entry|write_entry)"
# registers that the flow update writes; the other outcome registers are copies of the lookup stage
FLOW_UPDATE_REGISTERS = r"u_bank_(\d)\.(update_entry|outcome_(rule|saturated|conflict|marked|detail))"
SYNCHRONIZER = r"sync"
RESET_PINS = ("RESETN", "SETN")
HOLD_THRESHOLDS_NS = (0.010, 0.012, 0.015)
HOLD_NUMBER_GAP = 50

# line kinds of the sign-off timing listing, which closes with a line "end"
TIMING_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
                "register", "sdc", "sink", "slack", "width", "worst"}

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
WINDOW_UM = 10.0
REACH_UM = 15.0


def fail(text):
    raise ValueError(text)


def unescape(name):
    return name.replace("\\", "")


# LEF: size, class and pin directions of every master

def read_lef(directory):
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        fail(f"{directory}: no LEF files")
    masters = {}
    layers = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if master is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "DIRECTION":
                layers[layer] = words[1]
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "width": None, "height": None, "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": ""}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    if master["width"] is None:
                        fail(f"{path}: {master['name']} has no SIZE")
                    masters.setdefault(master["name"], master)
                    master = None
    if not layers:
        fail(f"{directory}: no routing layers in the LEF files")
    return masters, layers


# DEF: components, ports, nets with their pins and, if asked, their routed segments

def def_statements(path, sections):
    """Yields (section, statement) for the statements of the named sections, each joined into one line."""
    section = None
    parts = []
    try:
        handle = open(path)
    except OSError as fault:
        fail(f"{path}: {fault.strerror}")
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in sections:
                    section = words[0]
                elif words[0] in ("DIEAREA", "ROW", "TRACKS", "UNITS"):
                    yield words[0], line.strip()
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            parts.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(parts)
                parts = []
    if section is not None:
        fail(f"{path}: section {section} has no end")


def read_def(path, wires=False):
    design = {"path": path, "units": None, "die": None, "rows": [], "tracks": {}, "components": {}, "ports": {},
              "nets": {}, "clock_nets": set(), "segments": []}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for section, text in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "UNITS":
            design["units"] = int(text.split()[3])
        elif section == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = tuple(numbers[:4])
        elif section == "ROW":
            words = text.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif section == "TRACKS":
            words = text.split()
            counts = design["tracks"].setdefault(words[-2], {"X": 0, "Y": 0})
            counts[words[1]] += int(words[4])
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if re.match(r"- (\S+) (\S+)", text) and "UNPLACED" in text:
                    fail(f"{path}: {text.split()[1]} is not placed")
                fail(f"{path}: unparsed component: {text[:120]}")
            name = unescape(match.group(1))
            design["components"][name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "PINS":
            match = re.match(r"- (\S+) .*?\+ DIRECTION (\w+)", text)
            if not match:
                fail(f"{path}: unparsed pin: {text[:120]}")
            design["ports"][unescape(match.group(1))] = match.group(2)
        elif section == "NETS":
            match = re.match(r"- (\S+)((?: \( [^)]* \))*)(.*)$", text)
            if not match:
                fail(f"{path}: unparsed net: {text[:120]}")
            name = unescape(match.group(1))
            pins = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                pins.append((None if inst == "PIN" else unescape(inst), unescape(pin)))
            design["nets"][name] = pins
            rest = match.group(3)
            if "+ USE CLOCK" in rest:
                design["clock_nets"].add(name)
            if wires and "ROUTED" in rest:
                for piece in re.split(r"\+ ROUTED |\bNEW ", rest)[1:]:
                    words = piece.split(None, 1)
                    if len(words) < 2:
                        continue
                    layer = words[0]
                    points = point.findall(words[1].split("RECT")[0])
                    last = None
                    for x, y in points:
                        x = int(last[0] if x == "*" else x)
                        y = int(last[1] if y == "*" else y)
                        if last is not None and (x, y) != last:
                            design["segments"].append((layer, name, last[0], last[1], x, y))
                        last = (x, y)
    for key in ("units", "die"):
        if design[key] is None:
            fail(f"{path}: no {key.upper()} line")
    if not design["components"] or not design["nets"]:
        fail(f"{path}: no components or nets")
    return design


# Verilog netlist: the instances and their cells

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as fault:
        fail(f"{path}: {fault.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path}: does not end with endmodule")
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        instances[unescape(match.group(2))] = match.group(1)
    if modules != 1:
        fail(f"{path}: {modules} modules, one expected")
    return instances


# sign-off timing: the worst path to every end, by mode and corner

def read_timing(directory, mode, corner):
    path = os.path.join(directory, "timing", mode, corner, "sta.tsv")
    ends = {"max": {}, "min": {}}
    worst = {}
    clocks = {}
    closed = False
    try:
        handle = open(path)
    except OSError as fault:
        fail(f"{path}: {fault.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in TIMING_KINDS:
                fail(f"{path}:{number}: unknown line kind {kind!r}")
            closed = kind == "end"
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ends:
                    fail(f"{path}:{number}: unparsed slack line")
                # An end can be listed once for each path group that reaches it, so keep its worst.
                entry = (float(fields[4]), fields[6], fields[2], fields[3] == "1")
                known = ends[fields[1]].get(fields[5])
                if known is None or entry[0] < known[0]:
                    ends[fields[1]][fields[5]] = entry
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ends:
                    fail(f"{path}:{number}: unparsed worst line")
                worst[fields[1]] = float(fields[2])
            elif kind == "sink":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed sink line")
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not closed:
        fail(f"{path}: the listing does not close with its end line")
    for side in ends:
        if not ends[side] or side not in worst:
            fail(f"{path}: no {side} slacks")
        least = min(slack for slack, _, _, _ in ends[side].values())
        if abs(least - worst[side]) > 1e-6:
            fail(f"{path}: the worst {side} slack {worst[side]} is not the least of the ends, {least}")
    if not clocks:
        fail(f"{path}: no clock sinks")
    return {"ends": ends, "clocks": clocks, "path": path}


# the flow's own reports

def read_loop(path):
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as fault:
        fail(f"{path}: {fault.strerror}")
    if not lines or lines[0] != ["bank", "into_s4", "from_macro", "from_update"]:
        fail(f"{path}: no table of the loop")
    loop = {}
    for words in lines[1:]:
        if len(words) != 4 or not words[0].isdigit():
            fail(f"{path}: unparsed line: {' '.join(words)}")
        loop[int(words[0])] = [float(word) for word in words[1:]]
    if sorted(loop) != list(range(BANKS)):
        fail(f"{path}: banks {sorted(loop)}")
    return loop


def read_congestion(path):
    edges = []
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError as fault:
        fail(f"{path}: {fault.strerror}")
    for line in lines:
        if line.startswith(("violation type:", "srcs:")):
            continue
        match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            edges.append({"capacity": int(match.group(1)), "usage": int(match.group(2))})
            continue
        match = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
        if match and edges and "box" not in edges[-1]:
            edges[-1]["box"] = tuple(float(match.group(index)) for index in range(1, 5))
            continue
        fail(f"{path}: unparsed line: {line}")
    if any("box" not in edge for edge in edges):
        fail(f"{path}: an entry without its box")
    return edges


# the design as one graph

class Layout:
    def __init__(self, design, masters, layers):
        self.design = design
        self.masters = masters
        self.layers = layers
        self.units = design["units"]
        self.cells = {}
        for name, (master, x, y, orient) in design["components"].items():
            if master not in masters:
                fail(f"{design['path']}: {name} is a {master}, which no LEF has")
            self.cells[name] = master
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst is None:
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                self.pins[inst][pin] = net
                direction = masters[self.cells[inst]]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def area(self, name):
        master = self.masters[self.cells[name]]
        return master["width"] * master["height"]

    def centre(self, name):
        master, x, y, orient = self.design["components"][name]
        size = self.masters[master]
        if orient in ("E", "W", "FE", "FW"):
            return x / self.units + size["height"] / 2, y / self.units + size["width"] / 2
        return x / self.units + size["width"] / 2, y / self.units + size["height"] / 2

    def kind(self, name):
        master = self.cells[name]
        lef_class = self.masters[master]["class"]
        if lef_class.startswith("BLOCK"):
            return "macro"
        if "SPACER" in lef_class:
            return "fill"
        if "WELLTAP" in lef_class or master.startswith("TAPCELL"):
            return "tap"
        if master.startswith(FLOP_PREFIXES):
            return "flop"
        if master.startswith(CLOCK_GATE_PREFIX):
            return "clock gate"
        if master.startswith(TIE_PREFIXES):
            return "tie"
        return "logic"

    def is_repeater(self, name):
        return self.cells[name].startswith(REPEATER_PREFIXES)


def area_text(value):
    return f"{value:,.1f}"


def count_text(value):
    return f"{value:,}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ""))
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# 1. cells that layout adds

def hold_stage(name, stages):
    for stage, components in stages:
        if name in components:
            return stage
    return "routing"


def end_name(inst, pin):
    return pin if inst is None else f"{inst}/{pin}"


def pin_class(layout, inst, pin):
    """The class of the timing end at a pin, or None for a pin of plain logic."""
    if inst is None:
        return "output port"
    kind = layout.kind(inst)
    if kind == "macro":
        return "register-file input"
    if kind == "flop":
        if pin in RESET_PINS:
            return "flop reset or set"
        return {"D": "flop D", "SI": "scan input SI", "SE": "scan enable SE"}.get(pin, f"flop pin {pin}")
    if kind == "clock gate":
        return {"ENA": "clock-gate enable", "SE": "clock-gate scan enable"}.get(pin, f"clock-gate pin {pin}")
    return None


def hold_endpoints(layout, name, depth=4):
    """The timing ends behind a hold buffer, through repeaters and up to a few gates."""
    ends = set()
    todo = [(name, 0)]
    seen = set()
    while todo:
        inst, level = todo.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for pin, net in layout.pins[inst].items():
            if layout.driver.get(net, (None, None))[0] != inst:
                continue
            for load, load_pin in layout.loads[net]:
                known = pin_class(layout, load, load_pin)
                if known:
                    ends.add((known, load, load_pin))
                elif layout.is_repeater(load):
                    todo.append((load, level))
                elif level < depth:
                    todo.append((load, level + 1))
                else:
                    ends.add(("logic", load, load_pin))
    return ends


def hold_chain_class(ends):
    kinds = {kind for kind, _, _ in ends}
    if not kinds:
        return "drives nothing"
    if len(kinds) == 1:
        return kinds.pop()
    return "mixed: " + ", ".join(sorted(kinds))


def added_cells(build, masters, layers):
    synthesized = read_netlist(os.path.join(build, "synth", f"{TOP}.v"))
    stages = [("placement", read_def(os.path.join(build, "placed.def"))["components"]),
              ("clock tree, func and shift", read_def(os.path.join(build, "cts.def"))["components"])]
    routed_design = read_def(os.path.join(build, "routed.def"), wires=True)
    layout = Layout(routed_design, masters, layers)

    def master_area(master):
        if master not in masters:
            fail(f"{master} is in no LEF")
        return masters[master]["width"] * masters[master]["height"]

    synth_cells = {name: master for name, master in synthesized.items()
                   if not masters.get(master, {"class": ""})["class"].startswith("BLOCK")}
    rows = collections.OrderedDict()

    def add(kind, area, count=1):
        entry = rows.setdefault(kind, [0, 0.0])
        entry[0] += count
        entry[1] += area

    placed_cells = 0
    placed_area = 0.0
    resized = collections.Counter()
    hold_buffers = []
    other_names = collections.Counter()
    for name, master in layout.cells.items():
        kind = layout.kind(name)
        area = layout.area(name)
        if kind in ("fill", "tap", "macro"):
            continue
        placed_cells += 1
        placed_area += area
        if name in synth_cells:
            before = synth_cells[name]
            if before != master:
                change = master_area(master) - master_area(before)
                if before.startswith(FLOP_PREFIXES) and master.startswith("SDF"):
                    resized["scan flop swap"] += 1
                    add("flops swapped for scan flops", change, 0)
                elif before.split("_ASAP7")[0] == master.split("_ASAP7")[0]:
                    resized["threshold voltage"] += 1
                    add("resized cells, threshold voltage", change, 0)
                else:
                    resized["drive"] += 1
                    add("resized cells, drive", change, 0)
            continue
        if kind == "tie":
            add("tie cells", area)
            continue
        for label, pattern in ADDED_KINDS:
            if re.fullmatch(pattern, name):
                if label == "hold buffers":
                    stage = hold_stage(name, stages)
                    add(f"hold buffers, {stage}", area)
                    hold_buffers.append(name)
                else:
                    add(label, area)
                break
        else:
            add("other added cells", area)
            other_names[re.sub(r"\d+", "N", name)] += 1
    removed = [name for name in synth_cells if name not in layout.cells]
    removed_area = sum(master_area(synth_cells[name]) for name in removed)
    synth_area = sum(master_area(master) for master in synth_cells.values())
    taps = [name for name in layout.cells if layout.kind(name) == "tap"]
    fill = [name for name in layout.cells if layout.kind(name) == "fill"]

    # clock network by connectivity, against the names
    clock_repeaters = set()
    todo = [net for net, (inst, pin) in layout.driver.items() if inst is None and pin in ("core_clk", "ring_clk")]
    if len(todo) != 2:
        fail("routed.def: the clock ports core_clk and ring_clk drive no net")
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads[net]:
            if inst is None:
                continue
            kind = layout.kind(inst)
            if kind == "clock gate" and pin == "CLK" or kind == "logic" and layout.is_repeater(inst):
                if kind == "logic":
                    clock_repeaters.add(inst)
                for out_pin, out_net in layout.pins[inst].items():
                    if layout.driver.get(out_net, (None, None))[0] == inst:
                        todo.append(out_net)
    named_clock = {name for name in layout.cells if any(re.fullmatch(pattern, name) for label, pattern in ADDED_KINDS
                                                         if label.startswith("clock tree"))}

    # hold buffers by the ends they serve
    by_class = collections.OrderedDict()
    chain_ends = collections.defaultdict(set)
    buffer_class = {}
    buffer_ends = {}
    for name in sorted(hold_buffers, key=lambda text: int(text[4:])):
        ends = hold_endpoints(layout, name)
        chain = hold_chain_class(ends)
        stage = hold_stage(name, stages)
        entry = by_class.setdefault(chain, collections.Counter())
        entry[stage] += 1
        entry["area"] += layout.area(name)
        buffer_class[name] = chain
        buffer_ends[name] = {(inst, pin) for kind, inst, pin in ends if kind != "logic"}
        chain_ends[chain] |= buffer_ends[name]

    # Each session of the layout tool numbers its hold buffers on from where the last one ended, so
    # the numbers of one stage fall into runs, one for each session of that stage.
    numbers = sorted(int(name[4:]) for name in hold_buffers)
    runs = []
    for number in numbers:
        stage = hold_stage(f"hold{number}", stages)
        if runs and runs[-1][0] == stage and number - runs[-1][2] <= HOLD_NUMBER_GAP:
            runs[-1][2] = number
            runs[-1][3] += 1
        else:
            runs.append([stage, number, number, 1])

    return {"layout": layout, "synth_cells": synth_cells, "hold_runs": runs, "synth_area": synth_area, "rows": rows,
            "removed": removed, "removed_area": removed_area, "placed_cells": placed_cells, "placed_area": placed_area,
            "resized": resized, "taps": taps, "fill": fill, "other_names": other_names,
            "clock_repeaters": clock_repeaters, "named_clock": named_clock, "hold_buffers": hold_buffers,
            "hold_classes": by_class, "chain_ends": chain_ends, "buffer_class": buffer_class,
            "buffer_ends": buffer_ends, "stages": stages}


# 2 and 3. hold and setup ends by class

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def hold_class(layout, end, start, is_port):
    inst = instance_of(end)
    if is_port or inst is None:
        return "output port"
    if inst not in layout.cells:
        fail(f"sign-off times {end}, whose cell the routed DEF does not hold")
    pin = end.rsplit("/", 1)[1]
    kind = pin_class(layout, inst, pin)
    if kind is None:
        return f"other, {layout.cells[inst]} pin {pin}"
    if kind != "flop D":
        return kind
    if re.search(SYNCHRONIZER, inst):
        return "flop D in a synchronizer"
    if re.match(LOOP_REGISTERS, inst):
        return "flop D in the bank loop"
    if instance_of(start) is None:
        return "flop D from an input port"
    return "flop D from a register"


def setup_class(layout, timing, pin, side):
    inst = instance_of(pin)
    if inst is None:
        return "port"
    if layout.kind(inst) == "macro":
        return "register-file read" if side == "start" else "register-file input"
    if re.match(LOOP_SOURCES if side == "start" else LOOP_REGISTERS, inst):
        return "bank loop"
    if layout.kind(inst) == "clock gate":
        return "clock-gate enable, " + inst.split(".")[0]
    return "register, " + inst.split(".")[0]


def crossing(timing, start, end):
    first, last = instance_of(start), instance_of(end)
    if first is None or last is None:
        return False
    clocks = timing["clocks"]
    return first in clocks and last in clocks and clocks[first] != clocks[last]


def hold_summary(layout, signoff):
    """Per mode at the fast corner: the 20 worst ends, and each class's worst slack and near ends."""
    summary = {}
    for mode in MODES:
        timing = read_timing(signoff, mode, "FF")
        ends = timing["ends"]["min"]
        classes = collections.OrderedDict()
        ranked = sorted(ends.items(), key=lambda item: (item[1][0], item[0]))
        worst = []
        for end, (slack, start, role, is_port) in ranked:
            kind = hold_class(layout, end, start, is_port)
            entry = classes.setdefault(kind, {"ends": 0, "worst": slack, "near": [0] * len(HOLD_THRESHOLDS_NS),
                                              "top": 0})
            entry["ends"] += 1
            for index, threshold in enumerate(HOLD_THRESHOLDS_NS):
                if slack < threshold:
                    entry["near"][index] += 1
            if len(worst) < 20:
                worst.append((end, start, slack, kind))
                entry["top"] += 1
        summary[mode] = {"worst": worst, "classes": classes, "path": timing["path"]}
    return summary


def setup_summary(layout, signoff, loop_report):
    timing = read_timing(signoff, "func", "SS")
    ends = timing["ends"]["max"]
    ranked = sorted(ends.items(), key=lambda item: (item[1][0], item[0]))
    worst = []
    for end, (slack, start, role, is_port) in ranked[:10]:
        start_class = setup_class(layout, timing, start, "start")
        end_class = setup_class(layout, timing, end, "end")
        if crossing(timing, start, end):
            start_class = end_class = "crossing"
        worst.append((end, start, slack, start_class, end_class))

    # the loop of each bank, as the sign-off timing lists it
    banks = []
    for bank in range(BANKS):
        into = []
        for end, (slack, start, role, is_port) in ends.items():
            inst = instance_of(end)
            match = re.match(LOOP_REGISTERS, inst or "")
            if match and int(match.group(1)) == bank and end.endswith("/D"):
                source = instance_of(start) or ""
                from_loop = source == f"u_bank_{bank}.u_table.u_ram" or bool(
                    re.match(LOOP_SOURCES, source) and re.match(LOOP_SOURCES, source).group(1) == str(bank))
                into.append((slack, end, start, from_loop))
        if not into:
            fail(f"{timing['path']}: no timed end in the loop registers of bank {bank}")
        into.sort()
        looped = [entry for entry in into if entry[3]]
        banks.append({"bank": bank, "into": into[0], "loop": looped[0] if looped else None, "ends": len(into),
                      "looped": len(looped),
                      "layout": loop_report[bank]})
    return {"worst": worst, "banks": banks, "path": timing["path"]}


# 4. the room beside a bank's flow update

def units_of(layout):
    """Each cell's unit: its own name's first part, or else the most common unit among its neighbours."""
    unit = {}
    for name in layout.cells:
        if layout.kind(name) in ("fill", "tap"):
            continue
        parts = name.split(".")
        if len(parts) > 1 and parts[0].startswith("u_"):
            unit[name] = parts[0]
    neighbours = collections.defaultdict(list)
    for net, pins in layout.design["nets"].items():
        if net in layout.design["clock_nets"] or not 2 <= len(pins) <= 16:
            continue
        insts = [inst for inst, pin in pins if inst is not None]
        for inst in insts:
            neighbours[inst].extend(other for other in insts if other != inst)
    for _ in range(12):
        found = {}
        for name in neighbours:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def fan_in_cone(layout, ends):
    """The logic between the given input pins and the registers, macros and ports behind them."""
    cone = set()
    todo = [layout.pins[inst][pin] for inst, pin in ends]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        inst, pin = layout.driver.get(net, (None, None))
        if inst is None or layout.kind(inst) != "logic" or inst in cone:
            continue
        cone.add(inst)
        for in_pin, in_net in layout.pins[inst].items():
            if in_net != net and layout.driver.get(in_net, (None, None))[0] != inst:
                todo.append(in_net)
    return cone


def window_grid(layout, window):
    rows = layout.design["rows"]
    units = layout.units
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[0] + row[2] * row[4] for row in rows) / units
    y1 = max(row[1] for row in rows) / units + 0.27
    columns = int(math.ceil((x1 - x0) / window))
    lines = int(math.ceil((y1 - y0) / window))
    return x0, y0, columns, lines


def room_beside(layout, bank, window, reach, congestion):
    units = units_of(layout)
    x0, y0, columns, lines = window_grid(layout, window)

    def grid(make):
        return [[make() for _ in range(columns)] for _ in range(lines)]

    cells, free, clock, wire, capacity = grid(float), grid(float), grid(float), grid(float), grid(float)
    owners, kinds = grid(collections.Counter), grid(collections.Counter)

    def place(x, y):
        column, line = int((x - x0) // window), int((y - y0) // window)
        if 0 <= column < columns and 0 <= line < lines:
            return line, column
        return None

    for name in layout.cells:
        kind = layout.kind(name)
        if kind == "macro":
            continue
        spot = place(*layout.centre(name))
        if spot is None:
            fail(f"{name} lies outside the rows")
        line, column = spot
        if kind == "fill":
            free[line][column] += layout.area(name)
            continue
        cells[line][column] += layout.area(name)
        if kind == "tap":
            continue
        unit = units.get(name, "repair and tree cells")
        owners[line][column][unit] += layout.area(name)
        if kind == "logic" and re.fullmatch(r"clkbuf_.*|.*_clock_buffer", name):
            kind = "clock buffer"
        kinds[line][column][(unit, kind)] += 1

    # routed wire on the signal layers against their tracks
    die = layout.design["die"]
    die_width, die_height = (die[2] - die[0]) / layout.units, (die[3] - die[1]) / layout.units
    per_um2 = 0.0
    for layer in SIGNAL_LAYERS:
        direction = layout.layers.get(layer)
        tracks = layout.design["tracks"].get(layer)
        if direction not in ("HORIZONTAL", "VERTICAL") or not tracks:
            fail(f"layer {layer} has no direction or no tracks")
        per_um2 += tracks["Y"] / die_height if direction == "HORIZONTAL" else tracks["X"] / die_width
    for line in range(lines):
        for column in range(columns):
            width = min(window, die_width - (x0 + column * window))
            height = min(window, die_height - (y0 + line * window))
            capacity[line][column] = max(width, 0.0) * max(height, 0.0) * per_um2
    for layer, net, xa, ya, xb, yb in layout.design["segments"]:
        if layer not in SIGNAL_LAYERS:
            continue
        spot = place((xa + xb) / 2 / layout.units, (ya + yb) / 2 / layout.units)
        if spot is None:
            continue
        length = (abs(xa - xb) + abs(ya - yb)) / layout.units
        wire[spot[0]][spot[1]] += length
        if net in layout.design["clock_nets"]:
            clock[spot[0]][spot[1]] += length

    # the bank's flow update: the logic in front of its loop registers
    ends = [(name, "D") for name in layout.cells
            if re.match(FLOW_UPDATE_REGISTERS, name) and name.startswith(f"u_bank_{bank}.") and layout.kind(name) == "flop"]
    if not ends:
        fail(f"no loop registers of bank {bank}")
    cone = fan_in_cone(layout, ends)
    if not cone:
        fail(f"bank {bank} has no logic in front of its loop registers")
    # The middle 90% of the flow update in each direction, so that a few cells beside far registers
    # do not stretch it.
    xs = sorted(layout.centre(name)[0] for name in cone)
    ys = sorted(layout.centre(name)[1] for name in cone)
    low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
    box = (xs[low], ys[low], xs[high], ys[high])
    core = [name for name in cone if box[0] <= layout.centre(name)[0] <= box[2] and box[1] <= layout.centre(name)[1] <= box[3]]

    # free area within reach of those cells, on a 1 um raster
    near = {(int(x - x0), int(y - y0)) for x, y in (layout.centre(name) for name in core)}
    span = int(math.ceil(reach))
    disk = [(dx, dy) for dx in range(-span, span + 1) for dy in range(-span, span + 1) if math.hypot(dx, dy) <= reach]
    grown = {(column + dx, line + dy) for column, line in near for dx, dy in disk}
    reach_free = reach_cells = 0.0
    reach_units = collections.Counter()
    for name in layout.cells:
        kind = layout.kind(name)
        if kind == "macro":
            continue
        x, y = layout.centre(name)
        if (int(x - x0), int(y - y0)) not in grown:
            continue
        if kind == "fill":
            reach_free += layout.area(name)
        else:
            reach_cells += layout.area(name)
            if kind != "tap":
                reach_units[units.get(name, "repair and tree cells")] += layout.area(name)

    # clock wire by the unit of the clock gate or port at the root of its net
    def clock_root(net):
        for _ in range(64):
            inst, pin = layout.driver.get(net, (None, None))
            if inst is None:
                return pin
            if layout.kind(inst) == "clock gate":
                return inst
            net = layout.pins[inst].get("A")
            if net is None:
                return inst
        fail(f"clock net {net} has no root within 64 cells")

    roots = {}
    clock_owners = [[collections.Counter() for _ in range(columns)] for _ in range(lines)]
    for layer, net, xa, ya, xb, yb in layout.design["segments"]:
        if net not in layout.design["clock_nets"]:
            continue
        spot = place((xa + xb) / 2 / layout.units, (ya + yb) / 2 / layout.units)
        if spot is None:
            continue
        if net not in roots:
            roots[net] = clock_root(net)
        clock_owners[spot[0]][spot[1]][roots[net]] += (abs(xa - xb) + abs(ya - yb)) / layout.units

    macro = f"u_bank_{bank}.u_table.u_ram"
    if macro not in layout.cells:
        fail(f"no macro {macro}")
    total_cells = sum(map(sum, cells))
    total_free = sum(map(sum, free))
    edges_near = [edge for edge in congestion
                  if edge["box"][2] >= box[0] - reach and edge["box"][0] <= box[2] + reach
                  and edge["box"][3] >= box[1] - reach and edge["box"][1] <= box[3] + reach]
    return {"grid": (x0, y0, columns, lines), "cells": cells, "free": free, "clock": clock, "wire": wire,
            "capacity": capacity, "owners": owners, "kinds": kinds, "clock_owners": clock_owners, "cone": cone,
            "core": core, "box": box, "reach_free": reach_free, "reach_cells": reach_cells, "reach_units": reach_units,
            "density": total_cells / (total_cells + total_free),
            "clock_mean": sum(map(sum, clock)) / (columns * lines),
            "use_mean": sum(map(sum, wire)) / sum(map(sum, capacity)), "macro": macro,
            "congestion": congestion, "congestion_near": edges_near}


# a map of the routed wire over the tracks, as a PNG

def write_map(layout, path, tile=2.0, scale=4):
    die = layout.design["die"]
    width, height = (die[2] - die[0]) / layout.units, (die[3] - die[1]) / layout.units
    columns, lines = int(math.ceil(width / tile)), int(math.ceil(height / tile))
    wire = [[0.0] * columns for _ in range(lines)]
    for layer, net, xa, ya, xb, yb in layout.design["segments"]:
        if layer in SIGNAL_LAYERS:
            column = min(columns - 1, int((xa + xb) / 2 / layout.units // tile))
            line = min(lines - 1, int((ya + yb) / 2 / layout.units // tile))
            wire[line][column] += (abs(xa - xb) + abs(ya - yb)) / layout.units
    per_um2 = sum(layout.design["tracks"][layer]["Y"] / height if layout.layers[layer] == "HORIZONTAL"
                  else layout.design["tracks"][layer]["X"] / width for layer in SIGNAL_LAYERS)
    capacity = tile * tile * per_um2
    macros = []
    for name in layout.cells:
        if layout.kind(name) == "macro":
            master, x, y, orient = layout.design["components"][name]
            size = layout.masters[master]
            macros.append((x / layout.units, y / layout.units, x / layout.units + size["width"],
                           y / layout.units + size["height"]))

    # dark blue for no wire, through green and yellow to red at half the tracks and above
    def colour(share):
        share = max(0.0, min(1.0, share / 0.5))
        stops = [(0.0, (10, 10, 60)), (0.3, (0, 140, 80)), (0.6, (230, 220, 0)), (1.0, (220, 0, 0))]
        for (low, first), (high, second) in zip(stops, stops[1:]):
            if share <= high:
                part = (share - low) / (high - low)
                return bytes(int(a + (b - a) * part) for a, b in zip(first, second))

    pixels = []
    for line in range(lines - 1, -1, -1):
        row = bytearray()
        for column in range(columns):
            x, y = (column + 0.5) * tile, (line + 0.5) * tile
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in macros):
                row += bytes((120, 120, 120)) * scale
            else:
                row += colour(wire[line][column] / capacity) * scale
        pixels += [b"\x00" + bytes(row)] * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, lines * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(pixels), 9))
                     + chunk(b"IEND", b""))


# the tables

def ps(value_ns):
    return f"{1000 * value_ns:+.1f}"


def cells_section(cells, hold, recovery_ps):
    text = [heading("Cells that layout adds", "-")]
    rows = [["synthesized cells, without macros", count_text(len(cells["synth_cells"])), area_text(cells["synth_area"])]]
    for kind, (count, area) in cells["rows"].items():
        if count:
            rows.append([f"added: {kind}", count_text(count), area_text(area)])
    rows.append(["removed: synthesized cells rebuilt or unbuffered", count_text(-len(cells["removed"])),
                 area_text(-cells["removed_area"])])
    changes = [(kind, area) for kind, (count, area) in cells["rows"].items() if not count]
    for kind, area in changes:
        rows.append([f"changed in place: {kind}", count_text(cells["resized"][{
            "flops swapped for scan flops": "scan flop swap", "resized cells, drive": "drive",
            "resized cells, threshold voltage": "threshold voltage"}[kind]]), area_text(area)])
    rows.append(["placed cells in the routed netlist, without taps and fill", count_text(cells["placed_cells"]),
                 area_text(cells["placed_area"])])
    layout = cells["layout"]
    rows.append(["taps (in the DEF only)", count_text(len(cells["taps"])),
                 area_text(sum(layout.area(name) for name in cells["taps"]))])
    rows.append(["fill (in the DEF only)", count_text(len(cells["fill"])),
                 area_text(sum(layout.area(name) for name in cells["fill"]))])
    text.append(table(["cells", "count", "area (um2)"], rows))
    if cells["other_names"]:
        text.append("Added cells of no known kind, by name: " + ", ".join(
            f"{name} ({count})" for name, count in cells["other_names"].most_common(10)) + ".\n")

    by_name, by_net = cells["named_clock"], cells["clock_repeaters"]
    text.append(table(["clock repeaters", "count"], [
        ["named as the tree builder names them", count_text(len(by_name))],
        ["on the nets from core_clk and ring_clk", count_text(len(by_net))],
        ["on those nets but not so named", count_text(len(by_net - by_name))],
        ["so named but not on those nets", count_text(len(by_name - by_net))]]))

    # hold buffers by the ends they serve
    stages = ["placement", "clock tree, func and shift", "routing"]
    rows = []
    for kind, counts in sorted(cells["hold_classes"].items(), key=lambda item: -sum(item[1][stage] for stage in stages)):
        rows.append([kind] + [count_text(counts[stage]) for stage in stages]
                    + [count_text(len(cells["chain_ends"][kind])), area_text(counts["area"])])
    totals = [sum(counts[stage] for counts in cells["hold_classes"].values()) for stage in stages]
    rows.append(["all", *[count_text(total) for total in totals], "",
                 area_text(sum(counts["area"] for counts in cells["hold_classes"].values()))])
    text.append(table(["ends served", "placement", "clock tree (func and shift)", "routing", "ends", "area (um2)"], rows))

    text.append("Hold buffers by runs of their instance numbers:\n")
    text.append(table(["stage", "first", "last", "buffers"],
                      [[stage, f"hold{first}", f"hold{last}", count_text(count)] for stage, first, last, count in cells["hold_runs"]]))

    # what an area recovery could take back
    worst_hold = {}
    for mode in MODES:
        for end, (slack, start, role, is_port) in hold[mode].items():
            worst_hold[end] = min(slack, worst_hold.get(end, slack))
    rows = []
    for label, kinds in (("hold chains at register-file inputs", [kind for kind in cells["hold_classes"]
                                                                  if "register-file input" in kind]),
                         ("all hold chains", list(cells["hold_classes"]))):
        buffers = [name for name in cells["hold_buffers"] if cells["buffer_class"][name] in kinds]
        ends = set().union(*(cells["buffer_ends"][name] for name in buffers)) if buffers else set()
        untimed = sorted(end_name(inst, pin) for inst, pin in ends if end_name(inst, pin) not in worst_hold)
        if untimed:
            fail(f"{len(untimed)} ends of {label} have no hold slack in the sign-off timing: "
                 + ", ".join(untimed[:5]))
        slacks = [worst_hold[end_name(inst, pin)] for inst, pin in ends]
        spare = [name for name in buffers if cells["buffer_ends"][name] and all(
            worst_hold[end_name(inst, pin)] >= recovery_ps / 1000 for inst, pin in cells["buffer_ends"][name])]
        rows.append([label, count_text(len(buffers)), area_text(sum(layout.area(name) for name in buffers)),
                     count_text(len(ends)), ps(min(slacks)) if slacks else "",
                     count_text(len(spare)), area_text(sum(layout.area(name) for name in spare))])
    ties = collections.defaultdict(list)
    for name in layout.cells:
        if layout.kind(name) != "tie":
            continue
        loads = [load for pin, net in layout.pins[name].items() for load in layout.loads[net]]
        kinds = {"port" if inst is None else layout.kind(inst) for inst, pin in loads}
        ties[", ".join(sorted(kinds))].append((name, len(loads)))
    for kind, entries in sorted(ties.items()):
        rows.append([f"tie cells at {kind} pins", count_text(len(entries)),
                     area_text(sum(layout.area(name) for name, loads in entries)),
                     count_text(sum(loads for name, loads in entries)), "", "", ""])
    text.append(table(["candidates", "cells", "area (um2)", "ends or loads", "worst hold at the ends (ps)",
                       f"buffers whose ends all keep {recovery_ps:.0f} ps", "their area (um2)"], rows))
    return "\n".join(text)


def hold_section(summary):
    text = [heading("Worst hold ends at the fast corner", "-")]
    for mode in MODES:
        text.append(f"Mode {mode}, from ``{summary[mode]['path']}``:\n")
        text.append(table(["end", "start", "slack (ps)", "class"],
                          [[f"``{end}``", f"``{start}``", ps(slack), kind]
                           for end, start, slack, kind in summary[mode]["worst"]]))
    kinds = list(dict.fromkeys(kind for mode in MODES for kind in summary[mode]["classes"]))
    rows = []
    for kind in kinds:
        entries = [summary[mode]["classes"].get(kind) for mode in MODES]
        row = [kind]
        row += [str(entry["top"]) if entry else "0" for entry in entries]
        row += [ps(entry["worst"]) if entry else "" for entry in entries]
        for index in range(len(HOLD_THRESHOLDS_NS)):
            row.append(" / ".join(count_text(entry["near"][index]) if entry else "0" for entry in entries))
        row.append(" / ".join(count_text(entry["ends"]) if entry else "0" for entry in entries))
        rows.append(row)
    header = ["class"] + [f"in the 20 worst, {mode}" for mode in MODES] + [f"worst, {mode} (ps)" for mode in MODES]
    header += [f"under {1000 * threshold:.0f} ps, func / shift" for threshold in HOLD_THRESHOLDS_NS]
    header += ["ends, func / shift"]
    text.append(table(header, rows))
    return "\n".join(text)


def setup_section(summary):
    text = [heading("Worst setup paths at the slow corner", "-")]
    text.append(f"Mode func, one path for each end, from ``{summary['path']}``:\n")
    text.append(table(["end", "start", "slack (ps)", "start class", "end class"],
                      [[f"``{end}``", f"``{start}``", ps(slack), start_class, end_class]
                       for end, start, slack, start_class, end_class in summary["worst"]]))
    rows = []
    for bank in summary["banks"]:
        slack, end, start, from_loop = bank["into"]
        loop = bank["loop"]
        into_s4, from_macro, from_update = bank["layout"]
        rows.append([str(bank["bank"]), ps(slack), f"``{start}``",
                     f"{ps(loop[0])} ({bank['looped']} of {bank['ends']})"
                     if loop else f"none of {bank['ends']}", f"{into_s4:+.1f}", f"{from_macro:+.1f}", f"{from_update:+.1f}"])
    text.append("The loop registers of each bank, by sign-off (one path for each end) and by the layout tool. The "
                "fourth column takes only the ends whose listed path starts at the table or at the update or write "
                "register, and counts them:\n")
    text.append(table(["bank", "into S4, sign-off (ps)", "its start", "loop paths listed, sign-off (ps)",
                       "into S4, layout (ps)", "from the table, layout (ps)", "from the update register, layout (ps)"],
                      rows))
    return "\n".join(text)


def cluster_text(room, window, cluster, last_line, last_column):
    x0, y0, columns, lines = room["grid"]
    if cluster:
        line, column = int((cluster[1] - y0) // window), int((cluster[0] - x0) // window)
        if not (0 <= line < lines and 0 <= column < columns):
            fail(f"the cluster point {cluster} lies outside the core")
        title = f"The window holding ({cluster[0]:g}, {cluster[1]:g}) um and its neighbours"
    else:
        line, column = max(((line, column) for line in range(last_line + 1) for column in range(last_column + 1)),
                           key=lambda spot: room["clock"][spot[0]][spot[1]])
        title = "The clock-densest window of the map and its neighbours"
    block = [(other_line, other_column) for other_line in range(max(0, line - 1), min(lines - 1, line + 1) + 1)
             for other_column in range(max(0, column - 1), min(columns - 1, column + 1) + 1)]
    kinds = collections.Counter()
    gates = collections.Counter()
    for other_line, other_column in block:
        kinds.update(room["kinds"][other_line][other_column])
        gates.update(room["clock_owners"][other_line][other_column])
    area_cells = sum(room["cells"][spot[0]][spot[1]] for spot in block)
    area_free = sum(room["free"][spot[0]][spot[1]] for spot in block)
    clock = sum(room["clock"][spot[0]][spot[1]] for spot in block)
    use = sum(room["wire"][spot[0]][spot[1]] for spot in block) / sum(room["capacity"][spot[0]][spot[1]] for spot in block)
    lines_of = min(spot[0] for spot in block), max(spot[0] for spot in block)
    columns_of = min(spot[1] for spot in block), max(spot[1] for spot in block)
    extent = (f"({x0 + columns_of[0] * window:.0f}, {y0 + lines_of[0] * window:.0f}) to "
              f"({x0 + (columns_of[1] + 1) * window:.0f}, {y0 + (lines_of[1] + 1) * window:.0f})")
    by_unit = collections.defaultdict(collections.Counter)
    for (unit, kind), count in kinds.items():
        by_unit[unit][kind] += count
    rows = []
    for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))[:6]:
        rows.append([unit, count_text(sum(counts.values())), count_text(counts["flop"]), count_text(counts["clock gate"]),
                     count_text(counts["clock buffer"]), count_text(counts["logic"] + counts["tie"])])
    root_units = collections.Counter()
    for root, length in gates.items():
        root_units[root.split(".")[0]] += length
    text = [f"{title}, {extent} um: density "
            f"{100 * area_cells / (area_cells + area_free):.1f}%, routing {100 * use:.1f}%, clock wire {clock:.0f} um "
            f"({clock / (len(block) * room['clock_mean']):.1f} times the mean), on {len(gates)} clock nets' roots "
            "(clock gates or ports), whose wire there is " + ", ".join(
                f"{unit} {length:.0f} um" for unit, length in root_units.most_common(4)) + ". Its cells by unit:\n"]
    text.append(table(["unit", "cells", "flops", "clock gates", "clock buffers", "logic and ties"], rows))
    return "\n".join(text)


def room_section(room, bank, window, reach, clusters):
    text = [heading(f"Room beside the flow update of bank {bank}", "-")]
    x0, y0, columns, lines = room["grid"]
    box = room["box"]
    reach_total = room["reach_cells"] + room["reach_free"]
    units = ", ".join(f"{unit} {area_text(area)}" for unit, area in room["reach_units"].most_common(6))
    text.append(table(["figure", "value"], [
        ["flow-update cells (logic in front of the loop registers)", count_text(len(room["cone"]))],
        ["box of the middle 90% of them (um)", f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"],
        ["cells inside that box", count_text(len(room["core"]))],
        [f"rows within {reach:.0f} um of those cells (um2)", area_text(reach_total)],
        [f"cell area there, taps included (um2)", area_text(room["reach_cells"])],
        [f"free area there, now fill (um2)", area_text(room["reach_free"])],
        ["density there", f"{100 * room['reach_cells'] / reach_total:.1f}%"],
        ["density of the whole block", f"{100 * room['density']:.1f}%"],
        ["cell area there by unit (um2)", units],
    ]))

    # the windows from the west and south core edges to beyond the flow update
    last_column = min(columns - 1, int((box[2] + reach - x0) // window))
    last_line = min(lines - 1, int((box[3] + reach - y0) // window))
    header = ["y (um)"] + [f"x {x0 + column * window:.0f}" for column in range(last_column + 1)]
    rows = []
    for line in range(last_line, -1, -1):
        row = [f"{y0 + line * window:.0f}"]
        for column in range(last_column + 1):
            cells = room["cells"][line][column]
            free = room["free"][line][column]
            owners = room["owners"][line][column]
            if cells + free < 0.1 * window * window:
                row.append("macro")
                continue
            leader = owners.most_common(1)[0][0] if owners else ""
            use = room["wire"][line][column] / room["capacity"][line][column]
            row.append(f"{100 * cells / (cells + free):.0f}%, {leader}, routing {100 * use:.0f}%, "
                       f"clock {room['clock'][line][column]:.0f} um")
        rows.append(row)
    text.append(f"Windows of {window:.0f} um from the core's corner, each with its density, the unit with the most "
                f"cell area, the routed wire on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} over their tracks, and the "
                f"clock wire. The block's means are {100 * room['density']:.1f}%, {100 * room['use_mean']:.1f}% and "
                f"{room['clock_mean']:.0f} um.\n")
    text.append(table(header, rows))

    # each cluster's window and its neighbours, or else the clock-densest window of the map
    for point in clusters or [None]:
        text.append(cluster_text(room, window, point, last_line, last_column))
    near = room["congestion_near"]
    text.append(table(["global-route edges over the adjusted capacity", "count"], [
        ["in the whole block", count_text(len(room["congestion"]))],
        [f"within {reach:.0f} um of the box above", count_text(len(near))]]))
    return "\n".join(text)


def compare_section(before, after):
    text = [heading("Before and after", "-")]
    rows = []

    def holds(cells):
        return sum(count for kind, (count, area) in cells["rows"].items() if kind.startswith("hold buffers"))

    def hold_area(cells):
        return sum(area for kind, (count, area) in cells["rows"].items() if kind.startswith("hold buffers"))

    rows.append(["hold buffers", count_text(holds(before["cells"])), count_text(holds(after["cells"]))])
    rows.append(["their area (um2)", area_text(hold_area(before["cells"])), area_text(hold_area(after["cells"]))])
    rows.append(["placed cells", count_text(before["cells"]["placed_cells"]), count_text(after["cells"]["placed_cells"])])
    for mode in MODES:
        for kind in dict.fromkeys(list(before["hold"][mode]["classes"]) + list(after["hold"][mode]["classes"])):
            entries = [side["hold"][mode]["classes"].get(kind) for side in (before, after)]
            rows.append([f"worst hold, {mode}, {kind} (ps)"] + [ps(entry["worst"]) if entry else "" for entry in entries])
        for index, threshold in enumerate(HOLD_THRESHOLDS_NS):
            entries = [side["hold"][mode]["classes"].get("scan input SI") for side in (before, after)]
            rows.append([f"scan inputs under {1000 * threshold:.0f} ps, {mode}"]
                        + [count_text(entry["near"][index]) if entry else "0" for entry in entries])
    rows.append(["worst setup, func, slow (ps)", ps(before["setup"]["worst"][0][2]), ps(after["setup"]["worst"][0][2])])
    text.append(table(["figure", "before", "after"], rows))
    return "\n".join(text)


def analyse(build, signoff, masters, layers, bank, window, reach, with_room):
    cells = added_cells(build, masters, layers)
    layout = cells["layout"]
    hold = {mode: read_timing(signoff, mode, "FF")["ends"]["min"] for mode in MODES}
    result = {"cells": cells, "hold_ends": hold, "hold": hold_summary(layout, signoff),
              "setup": setup_summary(layout, signoff, read_loop(os.path.join(build, "reports", "routed_loop.rpt")))}
    if with_room:
        congestion = read_congestion(os.path.join(build, "reports", "congestion.rpt"))
        result["room"] = room_beside(layout, bank, window, reach, congestion)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the layout flow")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run that timed that layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--bank", type=int, default=4, help="bank whose flow update gets the room table")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="window of the density map, um")
    parser.add_argument("--cluster", type=lambda text: tuple(float(value) for value in text.split(",")),
                        action="append", help="x,y in um of a cluster seen in the layout picture, to be broken "
                                              "down by unit; may be given more than once")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="reach around the flow update, um")
    parser.add_argument("--recovery-ps", type=float, default=25.0,
                        help="hold slack that a buffer's ends keep for it to count as one that recovery could take")
    parser.add_argument("--baseline-build", help="build folder before a flow change, for a before-and-after table")
    parser.add_argument("--baseline-signoff", help="sign-off folder of that baseline")
    parser.add_argument("--map", help="PNG to draw of the routed wire over the tracks, in 2 um tiles")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()
    if bool(arguments.baseline_build) != bool(arguments.baseline_signoff):
        parser.error("--baseline-build and --baseline-signoff go together")

    try:
        masters, layers = read_lef(arguments.lef_dir)
        result = analyse(arguments.build, arguments.signoff, masters, layers, arguments.bank, arguments.window,
                         arguments.reach, True)
        baseline = None
        if arguments.baseline_build:
            baseline = analyse(arguments.baseline_build, arguments.baseline_signoff, masters, layers, arguments.bank,
                               arguments.window, arguments.reach, False)
        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/layout_report.py"] + sys.argv[1:])
        sections = [
            f".. Generated from the repository's root by the command below. Run it again rather than edit this file.\n"
            f"   {command}\n",
            cells_section(result["cells"], result["hold_ends"], arguments.recovery_ps),
            hold_section(result["hold"]),
            setup_section(result["setup"]),
            room_section(result["room"], arguments.bank, arguments.window, arguments.reach, arguments.cluster),
        ]
        if baseline:
            sections.append(compare_section(baseline, result))
        if arguments.map:
            write_map(result["cells"]["layout"], arguments.map, scale=8)
    except ValueError as fault:
        print(f"layout_report: {fault}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(sections))
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
