include = ["signoff/daruma_ris.limits.toml", "signoff/daruma_ris_common.toml"]
design = "design.json"

# the build folder; -D build=DIR judges another build of the same commit
[vars]
build = "build"

[files]
synth = "$build/synth/daruma_ris.v"
def = "$build/layout/7_final.def"
gds = "$build/layout/7_final.gds"


# release 3.0: power on the workload (Floorplan document, Power budget),
# with release 2.2's setup slack held
[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "setup_slack_ns"
min = 0.30
