include = ["signoff/daruma_ris.limits.toml", "signoff/daruma_ris_common.toml"]
name = "daruma_ris_eco"
design = "$build/eco/design.json"

# release 2.2: IRQ_CFG.ON_MISSED and IRQ_STATUS.MISSED, built from spare
# cells on the routed database of release 2.1
[vars]
build = "build"

[files]
synth = "$build/eco/synth/daruma_ris.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

# Every base layer of release 2.1 stays: the change takes spare cells where
# they stand and changes only metal and vias. The two spare flops become
# sinks of an hclk leaf net, which is the only change to the clock tree.
[frozen]
start = "$build/layout/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_72_sdfrtp_0", "spare_73_sdfrtp_0"]
reason = "release 2.2 builds IRQ_CFG.ON_MISSED and IRQ_STATUS.MISSED from spare cells of release 2.1's routed layout; the two spare flops that hold them are hung on the hclk leaf net beside them and are the clock tree's only new sinks"

# release 2.1's power bar
[[goal]]
figure = "power_mw"
max = 140.0

# a metal-only change (Release 2.2 ECO document, Goals)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
