include = "signoff/dmod_top.common.toml"

[files]
synth = "build/dmod_top/synth/netlist.v"
def = "build/dmod_top/final/dmod_top.def"
gds = "build/dmod_top/final/dmod_top.gds"
