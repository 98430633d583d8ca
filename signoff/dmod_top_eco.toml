include = "signoff/dmod_top.common.toml"

[files]
synth = "build/dmod_top/synth/netlist.v"
def = "build/dmod_top/keepout/dmod_top.def"
gds = "build/dmod_top/keepout/dmod_top.gds"

# The ECO trims M8 straps and narrows the vias between M7 and M8 under them, so only M7, V7 and M8 may
# differ from the final database that it starts from.
[frozen]
start = "build/dmod_top/final/dmod_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V8", "V9", "Pad"]
reason = "a metal-only ECO of the supply grid beside the keep-out"
