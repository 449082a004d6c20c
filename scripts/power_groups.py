#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
HOLD_NAME = re.compile(r"^hold\d+$")
GROUPS = ["macros", "clock network", "registers", "hold buffers", "other logic", "physical cells"]

# first match wins, so the specific flow names come before the trunk's
CLOCK_LEVELS = [
    ("root", r"^\w+_root_buffer$"),
    ("delay stage", r"^(chip_clk|hclk)_delay_\w+_buffer$"),
    ("head", r"^chip_clk_head_\d+_buffer$"),
    ("spine feed", r"^chip_clk_spine_\d+_feed_\d+_buffer$"),
    ("spine", r"^chip_clk_spine_\d+_buffer$"),
    ("tap", r"^chip_clk_tap_\d+_buffer$"),
    ("SRAM leaf copy", r"^chip_clk_macro_\d+_buffer$"),
    ("trunk feed", r"^chip_clk_feed_\w+_buffer$"),
    ("trunk", r"^chip_clk_\w+_buffer$"),
    ("level copy", r"^clock_level_\d+_buffer$"),
    ("gate buffer", r"^clock_gate_buffer_\d+$"),
    ("leaf", r"^clkbuf_leaf_"),
    ("tree", r"^clkbuf_"),
]
TREE_LEVELS = ["tree", "leaf", "level copy", "SRAM leaf copy"]


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def mw(watts):
    return watts * 1e3


# sign-off's per-instance power
def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    order = [header.index(column) for column in columns]
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name, cell, *texts = [fields[index] for index in order]
        try:
            values = [float(text) for text in texts]
        except ValueError:
            fail(f"{path}:{number}: cannot read the power figures {' '.join(texts)}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: power figure is not finite")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total {total} is not the sum of its parts")
        if name in rows:
            fail(f"{path}:{number}: {name} is listed twice")
        rows[name] = (cell, values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no readable figures.power_mw ({error})")
    return power, report["figures"]


# the files that sign-off's power run read, moved to where the run folder is now
def read_power_script(run):
    path = run / "power" / "power.tcl"
    text = read_text(path)
    here = re.search(r'set ::so::here "([^"]*)"', text)
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not here or not libraries:
        fail(f"{path} names no Liberty files")
    recorded = Path(here.group(1)).parent

    def moved(name):
        file = Path(name)
        if file.is_relative_to(recorded):
            return run / file.relative_to(recorded)
        return file

    files = {"liberty": [moved(name) for name in re.findall(r'"([^"]*)"', libraries.group(1))]}
    for key, variable in (("spef", "spef"), ("activity", "annotate")):
        match = re.search(rf'set ::so::{variable} "([^"]*)"', text)
        files[key] = moved(match.group(1)) if match and match.group(1) else None
    return files


def read_clock_ports(run):
    text = read_text(run / "power" / "mode.sdc")
    ports = re.findall(r"create_clock\b.*\[get_ports \{?([^\]\}\s]+)\}?\]", text)
    if not ports:
        fail(f"{run / 'power' / 'mode.sdc'} creates no clock on a port")
    return ports


def read_allowance(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# Liberty: pins, functions, clock-pin energy and the kind of cell
def read_liberty(paths):
    cells = {}
    macros = set()
    voltage = None
    for index, path in enumerate(paths):
        stack = []
        for line in read_text(path).splitlines():
            text = line.strip()
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if stack == ["library", "cell"]:
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gating": False})
                    if index > 0:
                        macros.add(name)
                elif stack == ["library", "cell", "pin"]:
                    pin = cell["pins"].setdefault(name, {"rise": [], "fall": []})
                elif stack in (["library", "cell", "ff"], ["library", "cell", "latch"]):
                    cell["sequential"] = True
                continue
            if text.startswith("}"):
                stack = stack[:max(0, len(stack) - text.count("}"))]
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute:
                name, value = attribute.group(1), attribute.group(2).strip()
                if stack == ["library"] and name == "nom_voltage" and voltage is None:
                    voltage = float(value)
                elif stack == ["library", "cell"] and name == "clock_gating_integrated_cell":
                    cell["gating"] = True
                elif stack == ["library", "cell", "pin"]:
                    pin[name] = value
                continue
            table = re.match(r'values\s*\(\s*"([^"]*)"\s*\)', text)
            if table and len(stack) == 5 and stack[:4] == ["library", "cell", "pin", "internal_power"]:
                edge = {"rise_power": "rise", "fall_power": "fall"}.get(stack[4])
                if edge:
                    pin[edge].extend(float(value) for value in table.group(1).split(","))
    if voltage is None:
        fail(f"{paths[0]} has no nom_voltage")
    for cell in cells.values():
        for pin in cell["pins"].values():
            values = [float(pin[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in pin]
            pin["cap"] = max(values, default=0.0)
            # pJ per transition at a middle input edge, rising and falling averaged
            pin["energy"] = sum(sorted(pin[edge])[len(pin[edge]) // 2] for edge in ("rise", "fall") if pin[edge]) / 2
    return cells, macros, voltage


def pin_info(library, cell, pin):
    pins = library.get(cell, {}).get("pins", {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin)) or pins.get(re.sub(r"\[\d+\]$", "", pin) + "[0]")


def outputs(library, cell):
    return [name for name, pin in library.get(cell, {}).get("pins", {}).items() if pin.get("direction") == "output"]


# the input and output of a buffer or inverter
def pass_through(library, cell):
    pins = library.get(cell, {}).get("pins", {})
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outs = outputs(library, cell)
    if len(inputs) != 1 or len(outs) != 1:
        return None
    function = re.sub(r"[\s()]", "", pins[outs[0]].get("function", ""))
    if function in (inputs[0], "!" + inputs[0]):
        return inputs[0], outs[0]
    return None


def clock_pin(library, cell):
    for name, pin in library.get(cell, {}).get("pins", {}).items():
        if pin.get("clock") == "true" and pin.get("direction") == "input":
            return name
    return None


def read_verilog(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(2)
    ports = {}
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
            else:
                ports[name] = name
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def read_def(path):
    instances = {}
    ports = {}
    section = None
    current = None
    for line in read_text(path).splitlines():
        text = line.strip()
        if text.startswith(("COMPONENTS ", "NETS ")):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and text.startswith("- "):
            fields = text.split()
            instances[fields[1].replace("\\", "")] = (fields[2], {})
        elif section == "NETS":
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                text = text[2 + len(text.split()[1]):]
            if current is None:
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                owner = owner.replace("\\", "")
                if owner == "PIN":
                    ports[pin.replace("\\", "")] = current
                elif owner in instances:
                    instances[owner][1][pin.replace("\\", "")] = current
            if len(head) > 1:
                current = None
    if not instances:
        fail(f"{path} has no COMPONENTS")
    return instances, ports


def read_spef(path, wanted):
    names = {}
    caps = {}
    mapping = False
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith("*D_NET"):
                mapping = False
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                if net in wanted:
                    caps[net] = float(total)
            elif mapping and line.startswith("*"):
                key, _, net = line.partition(" ")
                names[key] = net.strip().replace("\\", "")
    return caps


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in read_text(path).splitlines():
        match = entry.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


class Design:
    def __init__(self, instances, ports, library, macros):
        self.instances = instances
        self.ports = ports
        self.library = library
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                info = pin_info(library, cell, pin)
                if info and info.get("direction") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin in outputs(self.library, cell):
            if pin in pins:
                return pins[pin]
        return None

    def cap(self, name, pin):
        info = pin_info(self.library, self.instances[name][0], pin)
        return info["cap"] if info else 0.0


# every buffer, inverter and clock gate reached from the clock ports, with its parent
def trace_clocks(design, clock_ports):
    parent = {}
    port_of = {}
    gate_above = {}
    endpoints = {}
    for port in clock_ports:
        start = design.ports.get(port)
        if start is None:
            fail(f"clock port {port} is not in the netlist")
        todo = [(start, None, None)]
        while todo:
            net, source, gate = todo.pop()
            for name, pin in design.loads.get(net, []):
                if name in parent:
                    continue
                cell = design.instances[name][0]
                through = pass_through(design.library, cell)
                info = design.library.get(cell, {})
                if through and pin == through[0]:
                    parent[name], port_of[name], gate_above[name] = source, port, gate
                    todo.append((design.instances[name][1].get(through[1]), name, gate))
                elif info.get("gating") and pin == clock_pin(design.library, cell):
                    parent[name], port_of[name], gate_above[name] = source, port, gate
                    todo.append((design.output_net(name), name, name))
                else:
                    endpoints[(name, pin)] = (source, port, gate)
    return parent, port_of, gate_above, endpoints


def classify(design, power, clock_cells):
    groups = {}
    for name, (cell, _) in power.items():
        info = design.library.get(cell)
        pins = design.instances[name][1]
        if cell in design.macros:
            group = "macros"
        elif name in clock_cells:
            group = "clock network"
        elif info is None:
            if pins:
                fail(f"no Liberty for {cell} ({name}), which has connected pins")
            group = "physical cells"
        elif not outputs(design.library, cell):
            group = "physical cells"
        elif info["sequential"]:
            group = "registers"
        elif HOLD_NAME.match(name):
            group = "hold buffers"
        else:
            group = "other logic"
        groups[name] = group
    return groups


def sum_power(power, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index, value in enumerate(power[name][1]):
            total[index] += value
    return total


def level_of(name, design):
    if design.library.get(design.instances[name][0], {}).get("gating"):
        return "gate"
    for level, pattern in CLOCK_LEVELS:
        if re.search(pattern, name):
            return level
    return "other"


def short(cell):
    return cell.split("__")[-1]


def cell_mix(design, names):
    counts = Counter(short(design.instances[name][0]) for name in names)
    return ", ".join(f"{count} {cell}" for cell, count in counts.most_common())


def print_groups(power, groups, allowance, figures, target):
    print("Power by group (mW)")
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'allowance':>9s} {'total':>9s}")
    grand = 0.0
    members = defaultdict(list)
    for name, group in groups.items():
        members[group].append(name)
    for group in GROUPS:
        names = members.get(group, [])
        internal, switching, leakage, total = map(mw, sum_power(power, names))
        extra = 0.0
        if group == "macros":
            extra = sum(allowance.get(power[name][0], 0.0) for name in names)
        grand += total + extra
        print(f"{group:16s} {len(names):7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {extra:9.3f} {total + extra:9.3f}")
    print(f"{'sum':16s} {len(groups):7d} {'':9s} {'':9s} {'':8s} {'':9s} {grand:9.3f}")
    print(f"{'sign-off':16s} {'':7s} {'':9s} {'':9s} {'':8s} {'':9s} {target:9.3f}")
    for cell in sorted({power[name][0] for name in members.get("macros", [])}):
        if cell not in allowance:
            print(f"note: no allowance for macro {cell}")
    checks = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw")]
    for group, figure in checks:
        if figure in figures:
            value = mw(sum_power(power, members.get(group, []))[3])
            print(f"check: {group} {value:.3f} mW, sign-off {figure} {float(figures[figure]):.3f} mW")
    return grand, members


def print_clock_levels(design, power, clock, caps, activity):
    parent, port_of, gate_above, endpoints = clock
    levels = defaultdict(list)
    for name in parent:
        levels[level_of(name, design)].append(name)

    # switching of each driven net split by what it charges
    split = {}
    for name in parent:
        net = design.output_net(name)
        parts = Counter()
        for load, pin in design.loads.get(net, []):
            cell = design.instances[load][0]
            if load in parent:
                parts["clock inputs"] += design.cap(load, pin)
            elif cell in design.macros:
                parts["SRAM pins"] += design.cap(load, pin)
            elif design.library.get(cell, {}).get("sequential"):
                parts["register pins"] += design.cap(load, pin)
            else:
                parts["other pins"] += design.cap(load, pin)
        parts["wire"] = caps.get(net, 0.0)
        whole = sum(parts.values())
        switching = power[name][1][1]
        split[name] = {key: switching * value / whole if whole else 0.0 for key, value in parts.items()}

    keys = ["register pins", "SRAM pins", "clock inputs", "other pins", "wire"]
    order = ["root", "trunk", "trunk feed", "head", "delay stage", "spine", "spine feed", "tap", "level copy",
             "tree", "leaf", "SRAM leaf copy", "gate", "gate buffer", "other"]
    print()
    print("Clock network by level (mW; switching split by the capacitance it charges)")
    print(f"{'level':15s} {'cells':>5s} {'internal':>8s} {'switching':>9s} {'total':>8s}"
          + "".join(f" {key:>13s}" for key in keys) + "  cells")
    totals = Counter()
    for level in [level for level in order if level in levels]:
        names = levels[level]
        internal, switching, leakage, total = map(mw, sum_power(power, names))
        parts = Counter()
        for name in names:
            parts.update(split[name])
        totals.update({"internal": internal, "switching": switching, "total": total})
        totals.update({key: mw(parts[key]) for key in keys})
        print(f"{level:15s} {len(names):5d} {internal:8.3f} {switching:9.3f} {total:8.3f}"
              + "".join(f" {mw(parts[key]):13.3f}" for key in keys) + "  " + cell_mix(design, names))
    print(f"{'sum':15s} {len(parent):5d} {totals['internal']:8.3f} {totals['switching']:9.3f} {totals['total']:8.3f}"
          + "".join(f" {totals[key]:13.3f}" for key in keys))
    for port in sorted(set(port_of.values())):
        names = [name for name in parent if port_of[name] == port]
        print(f"clock {port}: {len(names)} cells, {mw(sum_power(power, names)[3]):.3f} mW")
    nets = [design.output_net(name) for name in parent]
    print(f"wire capacitance from the parasitics on {sum(1 for net in nets if net in caps)} of {len(nets)} clock nets")

    # clock pins of the registers, whose internal power sign-off books to the registers
    if activity:
        pins = Counter()
        for (name, pin), (source, port, gate) in endpoints.items():
            cell = design.instances[name][0]
            if design.library.get(cell, {}).get("sequential") or cell in design.macros:
                kind = "SRAM" if cell in design.macros else ("gated registers" if gate else "registers")
                rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                info = pin_info(design.library, cell, pin)
                pins[kind] += info["energy"] * 1e-12 * rate if info else 0.0
                pins[kind + " count"] += 1
        for kind in ("registers", "gated registers", "SRAM"):
            print(f"clock pin internal power, {kind}: {pins[kind + ' count']} pins, {mw(pins[kind]):.3f} mW "
                  f"(booked to {'macros' if kind == 'SRAM' else 'registers'})")

    print()
    print("Tree and leaf buffers by level and cell type (mW)")
    print(f"{'level':15s} {'cell':18s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total':>8s} {'loads':>6s}")
    types = defaultdict(list)
    for level in TREE_LEVELS:
        for name in levels.get(level, []):
            types[(level, design.instances[name][0])].append(name)
    ranked = sorted(types.items(), key=lambda item: -sum_power(power, item[1])[3])
    for (level, cell), names in ranked[:10]:
        internal, switching, leakage, total = map(mw, sum_power(power, names))
        loads = sum(len(design.loads.get(design.output_net(name), [])) for name in names) / len(names)
        print(f"{level:15s} {short(cell):18s} {len(names):6d} {internal:9.3f} {switching:9.3f} {total:8.3f} {loads:6.1f}")


# a Liberty function as a Python expression on bit masks
def mask_expression(function):
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s()~&|^]", text):
        return None
    return text


def net_probability(design, activity, net):
    source = design.driver.get(net)
    keys = [f"{source[0]}.{source[1]}"] if source else []
    keys += [net] + [f"{name}.{pin}" for name, pin in design.loads.get(net, [])[:4]]
    for key in keys:
        if key in activity:
            return activity[key][1]
    return None


# The cone in front of D is opened gate by gate. A net that holds the
# register when it takes one value is its load enable, and when no single
# net does, the hold condition is weighed with its inputs taken as independent.
def find_enable(design, activity, register, limit=10):
    pins = design.instances[register][1]
    q, d = pins.get("Q"), pins.get("D")
    if not q or not d:
        return None
    result = None
    for depth in range(1, 5):
        leaves = []
        path = set()

        def expand(net, budget):
            source = design.driver.get(net)
            if net == q or source is None:
                if net not in leaves:
                    leaves.append(net)
                return f"v[{leaves.index(net)}]", net == q
            name, pin = source
            kind = design.instances[name][0]
            function = pin_info(design.library, kind, pin).get("function", "")
            text = mask_expression(function)
            through = pass_through(design.library, kind)
            if design.library.get(kind, {}).get("sequential") or not text or (not through and budget == 0):
                if net not in leaves:
                    leaves.append(net)
                return f"v[{leaves.index(net)}]", False
            reaches = False

            def replace(match):
                nonlocal reaches
                inner, found = expand(design.instances[name][1][match.group(0)], budget - (0 if through else 1))
                reaches = reaches or found
                return f"({inner})"

            expression = re.sub(r"[A-Za-z_]\w*", replace, text)
            if reaches and (not through or len(design.loads.get(net, [])) == 1):
                path.add(name)
            return expression, reaches

        expression, reaches = expand(d, depth)
        if not reaches:
            continue
        if len(leaves) > limit:
            break
        size = 1 << len(leaves)
        full = (1 << size) - 1
        values = []
        for index in range(len(leaves)):
            bits = 0
            for assignment in range(size):
                if assignment >> index & 1:
                    bits |= 1 << assignment
            values.append(bits)
        table = eval(expression, {"v": values}) & full
        q_index = leaves.index(q)
        hold = 0
        for assignment in range(size):
            if not assignment >> q_index & 1:
                high = assignment | 1 << q_index
                if not table >> assignment & 1 and table >> high & 1:
                    hold |= 1 << assignment | 1 << high
        if not hold:
            continue
        others = [index for index in range(len(leaves)) if index != q_index]
        literal = None
        for index in others:
            for value in (0, 1):
                selected = values[index] if value else ~values[index] & full
                if hold == selected:
                    literal = (leaves[index], value)
        probabilities = [net_probability(design, activity, net) for net in leaves]
        if literal:
            p = probabilities[leaves.index(literal[0])]
            if p is None:
                break
            duty = 1 - p if literal[1] else p
            result = {"duty": duty, "exact": True, "path": path}
            break
        if any(probabilities[index] is None for index in others):
            break
        held = 0.0
        for assignment in range(size):
            if hold >> assignment & 1 and not assignment >> q_index & 1:
                weight = 1.0
                for index in others:
                    p = probabilities[index]
                    weight *= p if assignment >> index & 1 else 1 - p
                held += weight
        result = {"duty": 1 - held, "exact": False, "path": path}
    return result


def base_name(register):
    name = re.sub(r"\$_\w+_$", "", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def print_gating(design, power, clock, activity, voltage, count):
    parent, port_of, gate_above, endpoints = clock
    gates = sorted(name for name in parent if design.library[design.instances[name][0]]["gating"])

    # cost of a gate and its own buffer, fitted to the gates already placed
    samples = []
    for gate in gates:
        cell = design.instances[gate][0]
        rate = activity.get(f"{gate}.{clock_pin(design.library, cell)}", (0.0, 0.0))[0]
        enabled = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0]
        below = [name for name, _ in design.loads.get(design.output_net(gate), []) if name in parent]
        cost = power[gate][1][3] + sum(power[name][1][3] for name in below)
        if rate:
            samples.append((rate, enabled, cost))
    if len(samples) < 2:
        fail("fewer than two clock gates in the layout to price a new one")
    sxx = sum(r * r for r, e, c in samples)
    sxy = sum(r * e for r, e, c in samples)
    syy = sum(e * e for r, e, c in samples)
    sxc = sum(r * c for r, e, c in samples)
    syc = sum(e * c for r, e, c in samples)
    determinant = sxx * syy - sxy * sxy
    fixed = (sxc * syy - syc * sxy) / determinant
    per_enabled = (syc * sxx - sxc * sxy) / determinant

    # registers by their leaf net
    leaf_pins = defaultdict(list)
    for (name, pin), (source, port, gate) in endpoints.items():
        leaf_pins[source].append((name, pin))

    candidates = defaultdict(lambda: Counter())
    found = Counter()
    for (name, pin), (source, port, gate) in endpoints.items():
        cell = design.instances[name][0]
        if not design.library.get(cell, {}).get("sequential") or gate:
            continue
        enable = find_enable(design, activity, name)
        if not enable:
            continue
        found["bits"] += 1
        found["estimated"] += 0 if enable["exact"] else 1
        rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        info = pin_info(design.library, cell, pin)
        clock_internal = info["energy"] * 1e-12 * rate
        clock_switching = 0.5 * info["cap"] * 1e-12 * voltage ** 2 * rate
        pins_on_leaf = leaf_pins[source]
        pin_caps = sum(design.cap(load, load_pin) for load, load_pin in pins_on_leaf)
        leaf_share = 0.0
        if source and pin_caps:
            driver_power = power[source][1]
            pin_switching = 0.5 * pin_caps * 1e-12 * voltage ** 2 * rate
            leaf_share = (driver_power[0] + driver_power[1] - pin_switching) * info["cap"] / pin_caps
        mux = sum(power[cell_name][1][3] for cell_name in enable["path"])
        key = base_name(name)
        group = candidates[key]
        group["bits"] += 1
        group["duty"] += enable["duty"]
        group["exact"] += 1 if enable["exact"] else 0
        group["rate"] += rate
        group["clock pins"] += clock_internal + clock_switching
        group["leaf"] += leaf_share
        group["mux"] += mux
        group["saved"] += (1 - enable["duty"]) * (clock_internal + clock_switching + leaf_share) + mux

    rows = []
    for key, group in candidates.items():
        bits = group["bits"]
        duty = group["duty"] / bits
        rate = group["rate"] / bits
        gate_cost = fixed * rate + per_enabled * duty * rate
        rows.append((group["saved"] - gate_cost, key, bits, duty, group, gate_cost))
    rows.sort(key=lambda row: -row[0])

    print()
    print(f"Load-enable registers outside the clock gates: {found['bits']} bits in {len(rows)} registers, "
          f"{found['estimated']} bits with an enable duty estimated from independent inputs")
    print(f"new gate with its buffer: {fixed * 1.6e8 * 1e6:.2f} uW + {per_enabled * 1.6e8 * 1e6:.2f} uW x duty "
          f"at 80 MHz, fitted to {len(samples)} gates")
    print(f"{'register':58s} {'bits':>4s} {'exact':>5s} {'duty':>6s} {'pins_mw':>8s} {'leaf_mw':>8s} "
          f"{'mux_mw':>7s} {'gate_mw':>7s} {'saving_mw':>9s}")
    for saving, key, bits, duty, group, gate_cost in rows[:count]:
        mark = "" if group["exact"] == bits else "~"
        print(f"{key:58s} {bits:4d} {group['exact']:5d} {mark + format(duty, '.3f'):>6s} "
              f"{mw(group['clock pins']):8.3f} {mw(group['leaf']):8.3f} {mw(group['mux']):7.3f} "
              f"{mw(gate_cost):7.3f} {mw(saving):9.3f}")
    listed = rows[:count]
    print(f"top {len(listed)}: {mw(sum(row[0] for row in listed)):.3f} mW, "
          f"all {len(rows)} with a positive saving: {mw(sum(row[0] for row in rows if row[0] > 0)):.3f} mW")

    print()
    print("Clock gates in the layout")
    print(f"{'gate':58s} {'clock':8s} {'regs':>5s} {'enable':>7s} {'gclk':>6s} {'gate_mw':>8s} {'subtree_mw':>10s} {'pins_mw':>8s}")
    for gate in gates:
        cell = design.instances[gate][0]
        below = [name for name in parent if gate_above.get(name) == gate and name != gate]
        registers = [(name, pin) for (name, pin), (source, port, above) in endpoints.items()
                     if above == gate and design.library.get(design.instances[name][0], {}).get("sequential")]
        pin_power = 0.0
        for name, pin in registers:
            info = pin_info(design.library, design.instances[name][0], pin)
            rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            pin_power += (info["energy"] + 0.5 * info["cap"] * voltage ** 2) * 1e-12 * rate
        enable = activity.get(f"{gate}.GATE", (0.0, 0.0))[1]
        rate = activity.get(f"{gate}.{clock_pin(design.library, cell)}", (0.0, 0.0))[0]
        ratio = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0] / rate if rate else 0.0
        print(f"{gate:58s} {port_of[gate]:8s} {len(registers):5d} {enable:7.4f} {ratio:6.4f} "
              f"{mw(power[gate][1][3]):8.4f} {mw(sum_power(power, below)[3]):10.4f} {mw(pin_power):8.3f}")

    print()
    print("SRAM clock pins (mW)")
    print(f"{'macro pin':48s} {'active':>7s} {'clock_mw':>9s} {'if gated':>9s}")
    saved = 0.0
    for (name, pin), (source, port, gate) in sorted(endpoints.items()):
        cell = design.instances[name][0]
        if cell not in design.macros:
            continue
        info = pin_info(design.library, cell, pin)
        rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        clock_power = (info["energy"] + 0.5 * info["cap"] * voltage ** 2) * 1e-12 * rate
        select = activity.get(f"{name}.csb{pin[-1]}", (0.0, 1.0))[1]
        duty = 1 - select
        after = duty * clock_power + fixed * rate + per_enabled * duty * rate
        saved += clock_power - after
        print(f"{name + '.' + pin:48s} {duty:7.3f} {mw(clock_power):9.3f} {mw(after):9.3f}")
    print(f"SRAM clocks gated by their chip selects would save {mw(saved):.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power into groups of the layout.")
    parser.add_argument("run", type=Path, help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("netlist", type=Path, help="the layout's Verilog netlist or DEF")
    parser.add_argument("--limits", type=Path,
                        default=Path(__file__).resolve().parent.parent / "signoff" / "daruma_ris.limits.toml",
                        help="limits file with the macro allowances")
    parser.add_argument("--hold-log", type=Path, help="hold-classes log whose total must match")
    parser.add_argument("--clock", action="store_true", help="also split the clock network by level")
    parser.add_argument("--gating", type=int, metavar="N", help="also rank the N best clock-gating candidates")
    args = parser.parse_args()

    power = read_instances(args.run / "power" / "instances.tsv")
    target, figures = read_report(args.run / "report.json")
    files = read_power_script(args.run)
    clock_ports = read_clock_ports(args.run)
    allowance = read_allowance(args.limits)
    library, macros, voltage = read_liberty(files["liberty"])
    if args.netlist.suffix == ".def":
        instances, ports = read_def(args.netlist)
    else:
        instances, ports = read_verilog(args.netlist)

    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, {missing[0]} first")
    if extra:
        fail(f"{len(extra)} power rows name no instance of the netlist, {extra[0]} first")
    for name, (cell, values) in power.items():
        if instances[name][0] != cell:
            fail(f"{name} is {instances[name][0]} in the netlist and {cell} in the power rows")

    design = Design(instances, ports, library, macros)
    clock = trace_clocks(design, clock_ports)
    groups = classify(design, power, clock[0])
    grand, members = print_groups(power, groups, allowance, figures, target)

    holds = len(members.get("hold buffers", []))
    named = sum(1 for name in instances if HOLD_NAME.match(name))
    print(f"hold buffers: {holds} counted, {named} named hold<N> in the netlist")
    if holds != named:
        fail(f"{named - holds} cells named hold<N> are not in the hold buffer group")
    if args.hold_log:
        total = re.search(r"hold class: total (\d+) buffers", read_text(args.hold_log))
        if not total:
            fail(f"{args.hold_log} has no total")
        if int(total.group(1)) != holds:
            fail(f"{holds} hold buffers counted, {args.hold_log} has {total.group(1)}")

    activity = read_activity(files["activity"]) if (args.clock or args.gating) and files["activity"] else None
    if args.clock:
        nets = {design.output_net(name) for name in clock[0]}
        caps = read_spef(files["spef"], nets) if files["spef"] else {}
        print_clock_levels(design, power, clock, caps, activity)
    if args.gating:
        if not activity:
            fail("the power run names no activity file")
        print_gating(design, power, clock, activity, voltage, args.gating)

    difference = grand - target
    print(f"power_groups: sum {grand:.3f} mW, sign-off power_mw {target:.3f} mW, difference {difference:+.3f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"the groups differ from power_mw by {difference:+.3f} mW (at most {TOLERANCE_MW} mW)")
    print("power_groups: PASS")


if __name__ == "__main__":
    main()
