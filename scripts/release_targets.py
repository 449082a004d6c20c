#!/usr/bin/env python3
"""Release targets (2.0 to 3.0) against the reports of one build.

A target that is missed passes only where signoff/pending lists it as
targets:NAME. A missing report, line or figure fails."""
import argparse
import json
import re
import subprocess
import sys


def fail(message):
    print(f"release_targets: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def search(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{path}: no line matching {pattern!r}")
    return match


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--clock-report", required=True, help="clock report at ss_100C_1v60")
parser.add_argument("--hold-log", required=True)
parser.add_argument("--transition-report", required=True)
parser.add_argument("--signoff-report", required=True, help="report.json of the whole sign-off")
parser.add_argument("--pins", nargs="+", required=True,
                    help="pin tables of this build, each as PATH or as PATH=RELEASED_PATH when the released copy has another name")
parser.add_argument("--release", default="317ccc0", help="commit whose pin tables must be equal")
parser.add_argument("--abstract", required=True, help="abstract (LEF) of this build")
parser.add_argument("--assignment", required=True, help="pin assignment that the floorplan stage reads")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

clock = read(arguments.clock_report)
chip = search(r"^ss_100C_1v60 chip_clk registers: .* max ([0-9.]+) ns, skew ([0-9.]+) ns", clock, arguments.clock_report)
bus = search(r"^ss_100C_1v60 hclk registers: .* skew ([0-9.]+) ns", clock, arguments.clock_report)
hold = search(r"^hold class: total ([0-9]+) buffers", read(arguments.hold_log), arguments.hold_log)
transitions = read(arguments.transition_report)
data = search(r"^(?:pass|FAIL) data nets: worst ([0-9.]+) ns", transitions, arguments.transition_report)
trunk = search(r"^(?:pass|FAIL) clock nets above the leaf buffers: worst ([0-9.]+) ns", transitions, arguments.transition_report)
try:
    figures = json.loads(read(arguments.signoff_report))["figures"]
    power = float(figures["power_mw"])
    setup = float(figures["setup_slack_func_ss_100C_1v60_ns"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{arguments.signoff_report}: no figure {error}")

pins_equal = 1.0
for entry in arguments.pins:
    path, _, released_path = entry.partition("=")
    released_path = released_path or path
    try:
        released = subprocess.run(["git", "show", f"{arguments.release}:{released_path}"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        fail(f"{released_path}: no copy at {arguments.release}")
    if read(path) != released:
        print(f"release_targets: {path} differs from {released_path} at {arguments.release}")
        pins_equal = 0.0

# every signal pin of the abstract against its row of the assignment
def read_assignment(path):
    rows = {}
    header = None
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["port", "edge", "layer", "x", "y", "width", "height"]:
                fail(f"{path}:{number}: unexpected header")
            continue
        try:
            rows[fields[0]] = (fields[2], *(float(field) for field in fields[3:7]))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unreadable row")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_abstract_pins(path):
    pins = {}
    pin = use = layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL":
            if pin in pins:
                fail(f"{path}:{number}: {pin} has more than one shape")
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unreadable RECT")
            pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
    if not pins:
        fail(f"{path}: no signal pins")
    return pins


assignment = read_assignment(arguments.assignment)
placed = read_abstract_pins(arguments.abstract)
if set(assignment) != set(placed):
    fail(f"pins: {len(set(assignment) - set(placed))} assigned ports missing from {arguments.abstract}, "
         f"{len(set(placed) - set(assignment))} ports without a row")
moved = 0
worst = 0.0
for name, row in sorted(assignment.items()):
    pin = placed[name]
    distance = max(abs(a - b) for a, b in zip(row[1:], pin[1:]))
    worst = max(worst, distance)
    if pin[0] != row[0] or distance > 0.0006:
        moved += 1
        if moved <= 5:
            print(f"release_targets: pin {name} at {pin}, assigned {row}")
print(f"release_targets: {len(assignment)} pins against the assignment, {moved} off, largest difference {worst:.3f} um")
if moved:
    pins_equal = 0.0

targets = [
    ("hold_buffers", float(hold.group(1)), "<=", 1000, "hold buffers in the layout"),
    ("hold_buffers_held", float(hold.group(1)), "<=", 1910, "hold buffers against release 2.2's"),
    ("chip_clk_skew", float(chip.group(2)), "<=", 0.50, "chip_clk skew at ss, ns"),
    ("hclk_skew", float(bus.group(1)), "<=", 0.40, "hclk skew at ss, ns"),
    ("power", power, "<=", 125.0, "power on the workload, mW"),
    ("data_transition", float(data.group(1)), "<=", 0.70, "worst data transition at ss, ns"),
    ("chip_clk_insertion", float(chip.group(1)), "<=", 5.942, "latest chip_clk register at ss, ns"),
    ("chip_clk_insertion_held", float(chip.group(1)), "<=", 6.335, "latest chip_clk register against release 2.2's, ns"),
    ("setup_slack", setup, ">=", 0.30, "setup slack at ss, ns"),
    ("clock_above_leaves", float(trunk.group(1)), "<=", 0.40, "clock nets above the leaf buffers at ss, ns"),
    ("pins", pins_equal, ">=", 1.0, "pin tables equal to release 1.2's and every pin at its assignment"),
]
try:
    listed = {line.split()[0] for line in read(arguments.pending).splitlines() if line.strip() and not line.startswith("#")}
except IndexError:
    fail(f"{arguments.pending}: unreadable row")
missed = 0
for name, value, sense, bound, text in targets:
    met = value <= bound if sense == "<=" else value >= bound
    listed_here = f"targets:{name}" in listed
    verdict = "pass" if met else ("miss, listed" if listed_here else "MISS")
    print(f"release_targets: {verdict:12s} {text}: {value:g} against {sense} {bound:g}")
    if not met and not listed_here:
        missed += 1
if missed:
    fail(f"{missed} targets missed and not listed in {arguments.pending}")
print("release_targets: every target met or listed")
