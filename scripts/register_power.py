#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
LOAD_ENABLED = re.compile(r"\$_S?DFFE_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"register_power: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# toggles per second and time high of each pin, from the sign-off's workload
def read_activity(path):
    activity = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.strip():
            continue
        # the loop that applies the table ends it
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read the line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot read the figures")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_power(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"{path} has no header instance, cell, internal_w")
    header = lines[0].split("\t")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:6]])
        except ValueError:
            fail(f"{path}:{number}: cannot read the power figures")
    return power


# source name, kind and the clock gate in front, from synthesis
def read_registers(path):
    registers = {}
    for number, line in enumerate(read_lines(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields where 6 are due")
        source, fate, instance, _, _, detail = fields
        if fate != "kept":
            continue
        gate = detail.split("behind the clock gate ", 1)[1] if "behind the clock gate " in detail else ""
        registers[instance] = (source, bool(LOAD_ENABLED.search(instance)), gate)
    if not registers:
        fail(f"{path} lists no kept register")
    return registers


def read_netlist(path):
    text = "\n".join(read_lines(path))
    cells = {}
    drivers = {}
    loads = defaultdict(int)
    for match in STATEMENT.finditer(text):
        instance = plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[instance] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = instance
            else:
                loads[net] += 1
    if not cells:
        fail(f"{path} holds no cell")
    return cells, drivers, loads


def group_of(source):
    source = re.sub(r"\[\d+\]$", "", source)
    return re.sub(r"\[\d+\]", "[]", source)


def main():
    parser = argparse.ArgumentParser(description="register power by group on the sign-off workload")
    parser.add_argument("run", type=Path, help="sign-off run folder (power/instances.tsv, activity/activity.tcl)")
    parser.add_argument("netlist", type=Path, help="the netlist that the run read")
    parser.add_argument("registers", type=Path, help="synthesis register list")
    parser.add_argument("--gated", type=Path, help="synthesis register list of the gated design")
    parser.add_argument("--duty", type=Path, help="enable duty of each clock gate on the workload (tests/power/run.sh)")
    parser.add_argument("--gate-uw", type=float, default=3.0, help="clock power of one new gate, uW")
    args = parser.parse_args()

    activity = read_activity(args.run / "activity" / "activity.tcl")
    power = read_power(args.run / "power" / "instances.tsv")
    registers = read_registers(args.registers)
    cells, drivers, loads = read_netlist(args.netlist)

    # the energy of a clock cycle at each register kind, from the registers
    # themselves: internal power against clock cycles and output toggles
    samples = defaultdict(list)
    rows = {}
    for instance, (source, enabled, gate) in registers.items():
        if instance not in power:
            fail(f"{instance} has no power figure")
        clock = activity.get(f"{instance}.CLK")
        output = activity.get(f"{instance}.Q")
        if clock is None or output is None:
            fail(f"{instance} has no activity at CLK or Q")
        cell, internal, switching, leakage, total = power[instance]
        cycles = clock[0] / 2
        samples[cell].append((cycles, output[0], internal))
        rows[instance] = (source, enabled, gate, cell, cycles, output[0], total)
    energy = {}
    for cell, points in samples.items():
        matrix = numpy.array([[cycles, toggles, 1.0] for cycles, toggles, _ in points])
        target = numpy.array([internal for _, _, internal in points])
        if len(points) < 3 or numpy.linalg.matrix_rank(matrix) < 2:
            energy[cell] = max(internal / cycles for cycles, _, internal in points if cycles > 0) if any(p[0] for p in points) else 0.0
            continue
        solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
        energy[cell] = max(solution[0], 0.0)

    # the leaf buffer's power shared among the pins it clocks
    leaf_share = {}
    for instance in rows:
        net = cells[instance][1].get("CLK") if instance in cells else None
        if net is None:
            fail(f"{instance} is not in {args.netlist}")
        leaf = drivers.get(net)
        share = 0.0
        if leaf is not None and cells[leaf][0].startswith("sky130_fd_sc_hd__clkbuf"):
            share = power[leaf][4] / max(loads[net], 1)
        leaf_share[instance] = share

    # the new gate of each register and its measured duty
    duty = {}
    new_gate = {}
    if args.gated or args.duty:
        if not (args.gated and args.duty):
            fail("--gated and --duty go together")
        for number, line in enumerate(read_lines(args.duty), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{args.duty}:{number}: a gate, a fraction and two counts are due")
            duty[fields[0]] = float(fields[1])
        old_gates = {gate for _, _, gate in registers.values() if gate}
        by_source = {source: gate for source, _, gate in read_registers(args.gated).values()}
        for instance, (source, _, gate) in registers.items():
            gate_now = by_source.get(source)
            if gate_now is None:
                fail(f"{source} is not in {args.gated}")
            if gate_now and not gate and gate_now not in old_gates:
                if gate_now not in duty:
                    fail(f"{gate_now} has no measured duty")
                new_gate[instance] = gate_now

    groups = defaultdict(lambda: {"bits": 0, "total": 0.0, "clock": 0.0, "leaf": 0.0, "load": 0.0,
                                  "cycles": 0.0, "gate": set(), "enabled": False, "new": set(),
                                  "saving": 0.0, "open": 0.0, "gated_bits": 0})
    for instance, (source, enabled, gate, cell, cycles, toggles, total) in rows.items():
        group = groups[group_of(source)]
        group["bits"] += 1
        group["total"] += total
        group["clock"] += energy[cell] * cycles
        group["leaf"] += leaf_share[instance]
        group["load"] = max(group["load"], toggles / cycles if cycles else 0.0)
        group["cycles"] = max(group["cycles"], cycles)
        group["enabled"] |= enabled
        if gate:
            group["gate"].add(gate)
        if instance in new_gate:
            fraction = duty[new_gate[instance]]
            group["new"].add(new_gate[instance])
            group["gated_bits"] += 1
            group["open"] += fraction
            group["saving"] += (energy[cell] * cycles + leaf_share[instance]) * (1 - fraction)

    print("register kinds: energy of a clock cycle, pJ")
    for cell in sorted(energy):
        print(f"  {cell:32s} {energy[cell] * 1e12:7.4f}  ({len(samples[cell])} registers)")
    print()
    print("group\tunit\tbits\tclock_mhz\tgated\tload_enabled\tregisters_mw\tclock_pins_mw\tleaf_mw\tchange\tnew_gates\tduty\tsaving_mw")
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, group in sorted(groups.items(), key=lambda item: -(item[1]["clock"] + item[1]["leaf"])):
        unit = name.rsplit("/", 1)[0] if "/" in name else "top"
        units[unit][0] += group["bits"]
        units[unit][1] += group["total"]
        units[unit][2] += group["clock"]
        units[unit][3] += group["leaf"]
        units[unit][4] += group["saving"]
        measured = f"{group['open'] / group['gated_bits']:.4f}" if group["gated_bits"] else ""
        saving = f"{group['saving'] * 1e3:.3f}" if group["gated_bits"] else ""
        print(f"{name}\t{unit}\t{group['bits']}\t{group['cycles'] / 1e6:.1f}\t{'yes' if group['gate'] else 'no'}\t"
              f"{'yes' if group['enabled'] else 'no'}\t{group['total'] * 1e3:.3f}\t{group['clock'] * 1e3:.3f}\t"
              f"{group['leaf'] * 1e3:.3f}\t{group['load']:.4f}\t{len(group['new']) or ''}\t{measured}\t{saving}")
    print()
    print("unit\tbits\tregisters_mw\tclock_pins_mw\tleaf_mw\tsaving_mw")
    for unit, (bits, total, clock, leaf, saving) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit}\t{bits}\t{total * 1e3:.3f}\t{clock * 1e3:.3f}\t{leaf * 1e3:.3f}\t{saving * 1e3:.3f}")
    print()
    total_bits = sum(group["bits"] for group in groups.values())
    print(f"register_power: {total_bits} registers, {sum(g['total'] for g in groups.values()) * 1e3:.3f} mW, "
          f"clock pins {sum(g['clock'] for g in groups.values()) * 1e3:.3f} mW, "
          f"leaf shares {sum(g['leaf'] for g in groups.values()) * 1e3:.3f} mW")
    if new_gate:
        gates = set(new_gate.values())
        saving = sum(group["saving"] for group in groups.values())
        cost = len(gates) * args.gate_uw * 1e-6
        print(f"register_power: {len(new_gate)} registers behind {len(gates)} new gates, "
              f"saving {saving * 1e3:.3f} mW less the gates' {cost * 1e3:.3f} mW: {(saving - cost) * 1e3:.3f} mW")

if __name__ == "__main__":
    main()
