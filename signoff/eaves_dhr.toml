# eaves_dhr, the top level, as it is built
include = ["signoff/eaves_dhr.limits.toml", "signoff/eaves_dhr.common.toml"]

[files]
synth = "build/eaves_dhr/synth.v"
odb = "build/eaves_dhr/final.odb"
def = "build/eaves_dhr/final.def"
gds = "build/eaves_dhr/final.gds"
