# eaves_dhr, the top level, as it is built
include = ["signoff/eaves_dhr.limits.toml", "signoff/eaves_dhr.common.toml"]

[files]
synth = "build/eaves_dhr/synth.v"
odb = "build/eaves_dhr/final.odb"
def = "build/eaves_dhr/final.def"
gds = "build/eaves_dhr/final.gds"

# Release 2.0's own targets, on top of the specification's: setup at least
# 0.150 ns and hold at least 0.050 ns in every mode and corner, and power
# within 2% of release 1.2 (78.61 mW at the workload, run release-7) plus
# the leakage of the decap cells in the fill (about 15,800 cells, 0.011 mW
# at the typical corner in a trial build)
[[goal]]
figure = "setup_slack_ns"
min = 0.150

[[goal]]
figure = "hold_slack_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 80.19
