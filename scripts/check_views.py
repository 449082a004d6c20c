import os
import re
import sys

views = sys.argv[1]
top = "daruma_ris"
corners = ["ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60"]
voltages = {"ff_n40C_1v95": 1.95, "tt_025C_1v80": 1.80, "ss_100C_1v60": 1.60}
clock_limit = 0.40
probe = ("chip_clk", "out_valid")
macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
pin_layers = {"met2": 69, "met3": 70, "met5": 72}

faults = 0


def report(item, ok, detail):
    global faults
    print(f"check_views: {'pass' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        faults += 1


names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v", f"{top}_func.sdc", f"{top}_shift.sdc"]
names += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
           or os.path.getsize(os.path.join(views, name)) == 0]
report("files", not missing, "missing or empty: " + " ".join(missing) if missing else f"{len(names)} views")


# the group body that follows a header such as pin("out_valid")
def group(text, header, start=0):
    at = text.find(header, start)
    if at < 0:
        return None
    depth = 0
    for index in range(text.index("{", at), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[at:index + 1]
    return None


# Liberty views: each corner's own conditions and delays
delays = {}
for corner in corners:
    path = os.path.join(views, f"{top}_{corner}.lib")
    if not os.path.isfile(path):
        continue
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    report(f"{corner} voltage", voltage is not None and abs(float(voltage.group(1)) - voltages[corner]) < 0.001,
           voltage.group(1) if voltage else "no nom_voltage")

    clock, port = probe
    body = group(text, f'pin("{port}")')
    late = []
    if body:
        start = 0
        while (arc := group(body, "timing()", start)) is not None:
            start = body.index(arc) + len(arc)
            if f'related_pin : "{clock}"' in arc and "rising_edge" in arc and "sdf_cond" not in arc:
                table = group(arc, "cell_rise(")
                late.append(float(re.search(r'values\("([-0-9.]+)', table).group(1)))
    report(f"{corner} {clock} to {port}", len(late) == 1, f"{late[0]:.3f} ns" if late else "no late arc")
    if late:
        delays[corner] = late[0]

    body = group(text, f'pin("{clock}")') or ""
    limit = re.search(r"max_transition\s*:\s*([0-9.]+)", body)
    report(f"{corner} {clock} limit", limit is not None and float(limit.group(1)) <= clock_limit,
           f"max_transition {limit.group(1)}" if limit else "no max_transition")

if len(delays) == len(corners):
    ordered = [delays[corner] for corner in corners]
    report("corner order", ordered == sorted(ordered) and len(set(ordered)) == len(ordered),
           ", ".join(f"{corner} {delays[corner]:.3f}" for corner in corners))
else:
    report("corner order", False, "a Liberty view without the probe arc")

# GDS: macro layouts merged, pins drawn
path = os.path.join(views, f"{top}.gds")
if os.path.isfile(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    for macro in macros:
        cell = layout.cell(macro)
        children = cell.child_instances() if cell else 0
        report(f"gds {macro}", children > 0, f"{children} child instances" if cell else "no cell")
    cell = layout.cell(top)
    for name, number in pin_layers.items():
        drawn = cell.shapes(layout.layer(number, 20))
        pins = [shape.box for shape in cell.shapes(layout.layer(number, 16)).each() if shape.is_box()]
        bare = [box for box in pins if not any(shape.box.contains(box.p1) and shape.box.contains(box.p2)
                                               for shape in drawn.each_overlapping(box) if shape.is_box())]
        report(f"gds {name} pins", pins and not bare, f"{len(pins)} pin shapes, {len(bare)} without drawing")

if faults:
    print(f"check_views: FAIL: {faults} faults in {views}")
    sys.exit(1)
print(f"check_views: pass: {views}")
