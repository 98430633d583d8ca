include = "signoff/dmod_top.limits.toml"
design = "designs/dmod_top.json"

[files]
synth = "build/dmod_top/synth/netlist.v"
def = "build/dmod_top/final/dmod_top.def"
gds = "build/dmod_top/final/dmod_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmod_top.shift.sdc"]

# PORTS WITHOUT A BUDGET IN THE LIMITS
[[timing.port]]
name = ["clk_core", "pclk", "rst_core_n", "preset_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# The scan chain ends stay timed in functional mode with the share of the period that they have in
# shift mode (2.0 of 5.0 ns).
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "dmod_tile"
lef = "build/dmod_tile/abstract/dmod_tile.lef"
gds = "build/dmod_tile/final/dmod_tile.gds"
lib = { slow = "build/dmod_tile/abstract/dmod_tile_slow.lib", typical = "build/dmod_tile/abstract/dmod_tile_typical.lib", fast = "build/dmod_tile/abstract/dmod_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "preset_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through dmod_reset_sync in the domains they reach"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "preset_n"]
modes = ["shift"]
reason = "scan mode takes both resets straight from their pins, so the tester drives them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "APB request, a level held until the acknowledge returns, synchronized into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
reason = "address, data and direction are held in pclk while the request is high and taken after its synchronized edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.armed"]
reason = "acknowledge and core-ready levels of the handshake, synchronized back into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata", "u_apb_bridge.ack_error"]
reason = "read data and error are held in clk_core while the acknowledge is high and taken after its synchronized edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_tile_*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout, and each tile's scan_in pins then follow the top's strip instead of the scan_in ports"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers take word addresses and no field reaches above bit 25, so these bits are ignored as the interface specification states"

# POWER
# Flip-chip bumps on a 50 um grid from (12.5, 25) um, VDD and VSS in a checkerboard, with the bump in
# the PLL keep-out left out. Each 16 um pad feeds the M9 strap of its net at three points along it.
# scripts/bump_sources.tcl writes this list from the placed top.
[power]
sources.VDD = [
  ["M9", 9.700, 19.000], ["M9", 9.700, 25.000], ["M9", 9.700, 31.000],
  ["M9", 9.700, 119.000], ["M9", 9.700, 125.000], ["M9", 9.700, 131.000],
  ["M9", 9.700, 219.000], ["M9", 9.700, 225.000], ["M9", 9.700, 231.000],
  ["M9", 59.700, 69.000], ["M9", 59.700, 75.000], ["M9", 59.700, 81.000],
  ["M9", 59.700, 169.000], ["M9", 59.700, 175.000], ["M9", 59.700, 181.000],
  ["M9", 109.700, 19.000], ["M9", 109.700, 25.000], ["M9", 109.700, 31.000],
  ["M9", 109.700, 119.000], ["M9", 109.700, 125.000], ["M9", 109.700, 131.000],
  ["M9", 109.700, 219.000], ["M9", 109.700, 225.000], ["M9", 109.700, 231.000],
  ["M9", 159.700, 69.000], ["M9", 159.700, 75.000], ["M9", 159.700, 81.000],
  ["M9", 159.700, 169.000], ["M9", 159.700, 175.000], ["M9", 159.700, 181.000],
  ["M9", 209.700, 19.000], ["M9", 209.700, 25.000], ["M9", 209.700, 31.000],
  ["M9", 209.700, 119.000], ["M9", 209.700, 125.000], ["M9", 209.700, 131.000],
  ["M9", 209.700, 219.000], ["M9", 209.700, 225.000], ["M9", 209.700, 231.000],
  ["M9", 259.700, 69.000], ["M9", 259.700, 75.000], ["M9", 259.700, 81.000],
  ["M9", 259.700, 169.000], ["M9", 259.700, 175.000], ["M9", 259.700, 181.000],
  ["M9", 309.700, 19.000], ["M9", 309.700, 25.000], ["M9", 309.700, 31.000],
  ["M9", 309.700, 119.000], ["M9", 309.700, 125.000], ["M9", 309.700, 131.000],
  ["M9", 309.700, 219.000], ["M9", 309.700, 225.000], ["M9", 309.700, 231.000],
  ["M9", 359.700, 69.000], ["M9", 359.700, 75.000], ["M9", 359.700, 81.000],
  ["M9", 359.700, 169.000], ["M9", 359.700, 175.000], ["M9", 359.700, 181.000],
]
sources.VSS = [
  ["M9", 13.700, 69.000], ["M9", 13.700, 75.000], ["M9", 13.700, 81.000],
  ["M9", 13.700, 169.000], ["M9", 13.700, 175.000], ["M9", 13.700, 181.000],
  ["M9", 63.700, 19.000], ["M9", 63.700, 25.000], ["M9", 63.700, 31.000],
  ["M9", 63.700, 119.000], ["M9", 63.700, 125.000], ["M9", 63.700, 131.000],
  ["M9", 63.700, 219.000], ["M9", 63.700, 225.000], ["M9", 63.700, 231.000],
  ["M9", 113.700, 69.000], ["M9", 113.700, 75.000], ["M9", 113.700, 81.000],
  ["M9", 113.700, 169.000], ["M9", 113.700, 175.000], ["M9", 113.700, 181.000],
  ["M9", 163.700, 19.000], ["M9", 163.700, 25.000], ["M9", 163.700, 31.000],
  ["M9", 163.700, 119.000], ["M9", 163.700, 125.000], ["M9", 163.700, 131.000],
  ["M9", 163.700, 219.000], ["M9", 163.700, 225.000], ["M9", 163.700, 231.000],
  ["M9", 213.700, 69.000], ["M9", 213.700, 75.000], ["M9", 213.700, 81.000],
  ["M9", 213.700, 169.000], ["M9", 213.700, 175.000], ["M9", 213.700, 181.000],
  ["M9", 263.700, 19.000], ["M9", 263.700, 25.000], ["M9", 263.700, 31.000],
  ["M9", 263.700, 119.000], ["M9", 263.700, 125.000], ["M9", 263.700, 131.000],
  ["M9", 263.700, 219.000], ["M9", 263.700, 225.000], ["M9", 263.700, 231.000],
  ["M9", 313.700, 69.000], ["M9", 313.700, 75.000], ["M9", 313.700, 81.000],
  ["M9", 313.700, 169.000], ["M9", 313.700, 175.000], ["M9", 313.700, 181.000],
  ["M9", 363.700, 19.000], ["M9", 363.700, 25.000], ["M9", 363.700, 31.000],
  ["M9", 363.700, 119.000], ["M9", 363.700, 125.000], ["M9", 363.700, 131.000],
]
