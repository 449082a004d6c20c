"""Fits capacitance per micron of routed wire to extraction.

usage: wire_fit.py LENGTHS SPEF

LENGTHS and SPEF come from scripts/wire_fit.tcl. Prints, for signal nets,
clock nets below the leaf buffers and trunk nets, the capacitance per
micron of each layer and width by least squares, and the mean over all
routed wire.
"""
import re
import sys

import numpy as np

KEYS = ["met1n", "met2n", "met3n", "met4n", "met5n", "met4w", "met5w"]


def read_spef(path):
    names, caps = {}, {}
    scale, section, net = 1.0, None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                caps[net] = float(cap) * scale
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return {name.replace("\\", ""): cap for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    caps = read_spef(sys.argv[2])
    if not caps:
        sys.exit("wire_fit: FAIL: no nets in " + sys.argv[2])
    rows = []
    with open(sys.argv[1]) as lengths:
        for line in lengths:
            fields = line.split()
            values = dict(field.split("=") for field in fields[2:])
            name = fields[0].replace("\\", "")
            if name in caps:
                rows.append((fields[1], [float(values.get(key, 0)) for key in KEYS],
                             int(values["vias"]), caps[name]))
    for title, kind in (("signal", "SIGNAL"), ("clock leaf", "CLOCK"), ("trunk", "trunk")):
        chosen = [row for row in rows if row[0] == kind and sum(row[1]) > 5]
        if not chosen:
            sys.exit("wire_fit: FAIL: no %s nets" % title)
        lengths = np.array([row[1] + [row[2]] for row in chosen])
        capacitance = np.array([row[3] for row in chosen])
        used = [index for index in range(lengths.shape[1]) if lengths[:, index].sum() > 100]
        fit = np.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
        labels = KEYS + ["per via"]
        print("%s: %d nets, %.3f fF/um over all routed wire" % (
            title, len(chosen), capacitance.sum() / lengths[:, :-1].sum()))
        for index, value in zip(used, fit):
            print("  %-8s %.3f fF%s" % (labels[index], value, "" if index == len(KEYS) else "/um"))


if __name__ == "__main__":
    main()
