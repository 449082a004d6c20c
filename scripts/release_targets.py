#!/usr/bin/env python3
"""Release 2.0 targets against the reports of one build.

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
parser.add_argument("--pins", nargs="+", required=True, help="pin tables of this build")
parser.add_argument("--release", default="317ccc0", help="commit whose pin tables must be equal")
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
for path in arguments.pins:
    try:
        released = subprocess.run(["git", "show", f"{arguments.release}:{path}"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        fail(f"{path}: no copy at {arguments.release}")
    if read(path) != released:
        print(f"release_targets: {path} differs from {arguments.release}")
        pins_equal = 0.0

targets = [
    ("hold_buffers", float(hold.group(1)), "<=", 1000, "hold buffers in the layout"),
    ("chip_clk_skew", float(chip.group(2)), "<=", 0.50, "chip_clk skew at ss, ns"),
    ("hclk_skew", float(bus.group(1)), "<=", 0.40, "hclk skew at ss, ns"),
    ("power", power, "<=", 140.0, "power on the workload, mW"),
    ("data_transition", float(data.group(1)), "<=", 0.70, "worst data transition at ss, ns"),
    ("chip_clk_insertion", float(chip.group(1)), "<=", 5.942, "latest chip_clk register at ss, ns"),
    ("setup_slack", setup, ">=", 0.30, "setup slack at ss, ns"),
    ("clock_above_leaves", float(trunk.group(1)), "<=", 0.40, "clock nets above the leaf buffers at ss, ns"),
    ("pins", pins_equal, ">=", 1.0, "pin tables equal to release 1.2's"),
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
