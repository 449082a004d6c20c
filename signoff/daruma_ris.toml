include = ["signoff/daruma_ris.limits.toml", "signoff/daruma_ris_common.toml"]
design = "design.json"

# the build folder; -D build=DIR judges another build of the same commit
[vars]
build = "build"

[files]
synth = "$build/synth/daruma_ris.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"


# release 2.0: power on the workload (Floorplan document, Power budget)
[[goal]]
figure = "power_mw"
max = 140.0
