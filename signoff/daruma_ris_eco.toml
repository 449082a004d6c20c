include = ["signoff/daruma_ris.limits.toml", "signoff/daruma_ris_common.toml"]
name = "daruma_ris_eco"
design = "$build/eco/design.json"

# release 1.2: the restart of the floor settling, laid out as an ECO on the
# routed database of release 1.1
[vars]
build = "build"

[files]
synth = "$build/eco/synth/daruma_ris.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 adds the restart of the floor settling to the routed layout of release 1.1; cells are only added, in free sites, and only the nets they touch are routed again"

# The figures follow from the size of the change (Release 1.2 ECO
# document, section Goals).
[[goal]]
figure = "cells_added"
max = 165

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# the restart request and the settling level
[[crossing]]
scheme = "qualified"
from = ["u_cdc.settle_held"]
reason = "the restart request is held with the configuration from the request toggle until the acknowledge returns, and taken on chip_clk only when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settling_chip"]
reason = "the settling level of the chip side, into a ris_sync two-flop synchronizer on hclk"
