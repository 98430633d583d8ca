include = "signoff/dmod_top.limits.toml"
design = "designs/dmod_top.json"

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
reason = "read data and error have no reset and change only with the core's access strobe, so they are held in clk_core from the acknowledge to the next request, through a core reset, and taken after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, "dmod_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout; each tile's scan_in pins then follow the top's strip instead of the scan_in ports, and they are held in functional mode as the ports are"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers take word addresses and no field reaches above bit 25, so these bits are ignored as the interface specification states"

# POWER
# Flip-chip bumps on a 50 um grid from (12.5, 25) um, VDD and VSS in a checkerboard, with the bump in
# the PLL keep-out left out. Each 16 um pad feeds every M9 strap of its net under it at three points
# along it.
# scripts/bump_sources.tcl writes this list from the placed top.
[power]
sources.VDD = [
  ["M9", 10.500, 19.000], ["M9", 10.500, 25.000], ["M9", 10.500, 31.000], ["M9", 16.750, 19.000], ["M9", 16.750, 25.000], ["M9", 16.750, 31.000],
  ["M9", 10.500, 119.000], ["M9", 10.500, 125.000], ["M9", 10.500, 131.000], ["M9", 16.750, 119.000], ["M9", 16.750, 125.000], ["M9", 16.750, 131.000],
  ["M9", 10.500, 219.000], ["M9", 10.500, 225.000], ["M9", 10.500, 231.000], ["M9", 16.750, 219.000], ["M9", 16.750, 225.000], ["M9", 16.750, 231.000],
  ["M9", 54.250, 69.000], ["M9", 54.250, 75.000], ["M9", 54.250, 81.000], ["M9", 60.500, 69.000], ["M9", 60.500, 75.000], ["M9", 60.500, 81.000], ["M9", 66.750, 69.000], ["M9", 66.750, 75.000], ["M9", 66.750, 81.000],
  ["M9", 54.250, 169.000], ["M9", 54.250, 175.000], ["M9", 54.250, 181.000], ["M9", 60.500, 169.000], ["M9", 60.500, 175.000], ["M9", 60.500, 181.000], ["M9", 66.750, 169.000], ["M9", 66.750, 175.000], ["M9", 66.750, 181.000],
  ["M9", 104.250, 19.000], ["M9", 104.250, 25.000], ["M9", 104.250, 31.000], ["M9", 110.500, 19.000], ["M9", 110.500, 25.000], ["M9", 110.500, 31.000], ["M9", 116.750, 19.000], ["M9", 116.750, 25.000], ["M9", 116.750, 31.000],
  ["M9", 104.250, 119.000], ["M9", 104.250, 125.000], ["M9", 104.250, 131.000], ["M9", 110.500, 119.000], ["M9", 110.500, 125.000], ["M9", 110.500, 131.000], ["M9", 116.750, 119.000], ["M9", 116.750, 125.000], ["M9", 116.750, 131.000],
  ["M9", 104.250, 219.000], ["M9", 104.250, 225.000], ["M9", 104.250, 231.000], ["M9", 110.500, 219.000], ["M9", 110.500, 225.000], ["M9", 110.500, 231.000], ["M9", 116.750, 219.000], ["M9", 116.750, 225.000], ["M9", 116.750, 231.000],
  ["M9", 154.250, 69.000], ["M9", 154.250, 75.000], ["M9", 154.250, 81.000], ["M9", 160.500, 69.000], ["M9", 160.500, 75.000], ["M9", 160.500, 81.000], ["M9", 166.750, 69.000], ["M9", 166.750, 75.000], ["M9", 166.750, 81.000],
  ["M9", 154.250, 169.000], ["M9", 154.250, 175.000], ["M9", 154.250, 181.000], ["M9", 160.500, 169.000], ["M9", 160.500, 175.000], ["M9", 160.500, 181.000], ["M9", 166.750, 169.000], ["M9", 166.750, 175.000], ["M9", 166.750, 181.000],
  ["M9", 204.250, 19.000], ["M9", 204.250, 25.000], ["M9", 204.250, 31.000], ["M9", 210.500, 19.000], ["M9", 210.500, 25.000], ["M9", 210.500, 31.000], ["M9", 216.750, 19.000], ["M9", 216.750, 25.000], ["M9", 216.750, 31.000],
  ["M9", 204.250, 119.000], ["M9", 204.250, 125.000], ["M9", 204.250, 131.000], ["M9", 210.500, 119.000], ["M9", 210.500, 125.000], ["M9", 210.500, 131.000], ["M9", 216.750, 119.000], ["M9", 216.750, 125.000], ["M9", 216.750, 131.000],
  ["M9", 204.250, 219.000], ["M9", 204.250, 225.000], ["M9", 204.250, 231.000], ["M9", 210.500, 219.000], ["M9", 210.500, 225.000], ["M9", 210.500, 231.000], ["M9", 216.750, 219.000], ["M9", 216.750, 225.000], ["M9", 216.750, 231.000],
  ["M9", 254.250, 69.000], ["M9", 254.250, 75.000], ["M9", 254.250, 81.000], ["M9", 260.500, 69.000], ["M9", 260.500, 75.000], ["M9", 260.500, 81.000], ["M9", 266.750, 69.000], ["M9", 266.750, 75.000], ["M9", 266.750, 81.000],
  ["M9", 254.250, 169.000], ["M9", 254.250, 175.000], ["M9", 254.250, 181.000], ["M9", 260.500, 169.000], ["M9", 260.500, 175.000], ["M9", 260.500, 181.000], ["M9", 266.750, 169.000], ["M9", 266.750, 175.000], ["M9", 266.750, 181.000],
  ["M9", 304.250, 19.000], ["M9", 304.250, 25.000], ["M9", 304.250, 31.000], ["M9", 310.500, 19.000], ["M9", 310.500, 25.000], ["M9", 310.500, 31.000], ["M9", 316.750, 19.000], ["M9", 316.750, 25.000], ["M9", 316.750, 31.000],
  ["M9", 304.250, 119.000], ["M9", 304.250, 125.000], ["M9", 304.250, 131.000], ["M9", 310.500, 119.000], ["M9", 310.500, 125.000], ["M9", 310.500, 131.000], ["M9", 316.750, 119.000], ["M9", 316.750, 125.000], ["M9", 316.750, 131.000],
  ["M9", 304.250, 219.000], ["M9", 304.250, 225.000], ["M9", 304.250, 231.000], ["M9", 310.500, 219.000], ["M9", 310.500, 225.000], ["M9", 310.500, 231.000], ["M9", 316.750, 219.000], ["M9", 316.750, 225.000], ["M9", 316.750, 231.000],
  ["M9", 354.250, 69.000], ["M9", 354.250, 75.000], ["M9", 354.250, 81.000], ["M9", 360.500, 69.000], ["M9", 360.500, 75.000], ["M9", 360.500, 81.000], ["M9", 366.750, 69.000], ["M9", 366.750, 75.000], ["M9", 366.750, 81.000],
  ["M9", 354.250, 169.000], ["M9", 354.250, 175.000], ["M9", 354.250, 181.000], ["M9", 360.500, 169.000], ["M9", 360.500, 175.000], ["M9", 360.500, 181.000], ["M9", 366.750, 169.000], ["M9", 366.750, 175.000], ["M9", 366.750, 181.000],
]
sources.VSS = [
  ["M9", 13.625, 69.000], ["M9", 13.625, 75.000], ["M9", 13.625, 81.000], ["M9", 19.875, 69.000], ["M9", 19.875, 75.000], ["M9", 19.875, 81.000],
  ["M9", 13.625, 169.000], ["M9", 13.625, 175.000], ["M9", 13.625, 181.000], ["M9", 19.875, 169.000], ["M9", 19.875, 175.000], ["M9", 19.875, 181.000],
  ["M9", 57.375, 19.000], ["M9", 57.375, 25.000], ["M9", 57.375, 31.000], ["M9", 63.625, 19.000], ["M9", 63.625, 25.000], ["M9", 63.625, 31.000], ["M9", 69.875, 19.000], ["M9", 69.875, 25.000], ["M9", 69.875, 31.000],
  ["M9", 57.375, 119.000], ["M9", 57.375, 125.000], ["M9", 57.375, 131.000], ["M9", 63.625, 119.000], ["M9", 63.625, 125.000], ["M9", 63.625, 131.000], ["M9", 69.875, 119.000], ["M9", 69.875, 125.000], ["M9", 69.875, 131.000],
  ["M9", 57.375, 219.000], ["M9", 57.375, 225.000], ["M9", 57.375, 231.000], ["M9", 63.625, 219.000], ["M9", 63.625, 225.000], ["M9", 63.625, 231.000], ["M9", 69.875, 219.000], ["M9", 69.875, 225.000], ["M9", 69.875, 231.000],
  ["M9", 107.375, 69.000], ["M9", 107.375, 75.000], ["M9", 107.375, 81.000], ["M9", 113.625, 69.000], ["M9", 113.625, 75.000], ["M9", 113.625, 81.000], ["M9", 119.875, 69.000], ["M9", 119.875, 75.000], ["M9", 119.875, 81.000],
  ["M9", 107.375, 169.000], ["M9", 107.375, 175.000], ["M9", 107.375, 181.000], ["M9", 113.625, 169.000], ["M9", 113.625, 175.000], ["M9", 113.625, 181.000], ["M9", 119.875, 169.000], ["M9", 119.875, 175.000], ["M9", 119.875, 181.000],
  ["M9", 157.375, 19.000], ["M9", 157.375, 25.000], ["M9", 157.375, 31.000], ["M9", 163.625, 19.000], ["M9", 163.625, 25.000], ["M9", 163.625, 31.000], ["M9", 169.875, 19.000], ["M9", 169.875, 25.000], ["M9", 169.875, 31.000],
  ["M9", 157.375, 119.000], ["M9", 157.375, 125.000], ["M9", 157.375, 131.000], ["M9", 163.625, 119.000], ["M9", 163.625, 125.000], ["M9", 163.625, 131.000], ["M9", 169.875, 119.000], ["M9", 169.875, 125.000], ["M9", 169.875, 131.000],
  ["M9", 157.375, 219.000], ["M9", 157.375, 225.000], ["M9", 157.375, 231.000], ["M9", 163.625, 219.000], ["M9", 163.625, 225.000], ["M9", 163.625, 231.000], ["M9", 169.875, 219.000], ["M9", 169.875, 225.000], ["M9", 169.875, 231.000],
  ["M9", 207.375, 69.000], ["M9", 207.375, 75.000], ["M9", 207.375, 81.000], ["M9", 213.625, 69.000], ["M9", 213.625, 75.000], ["M9", 213.625, 81.000], ["M9", 219.875, 69.000], ["M9", 219.875, 75.000], ["M9", 219.875, 81.000],
  ["M9", 207.375, 169.000], ["M9", 207.375, 175.000], ["M9", 207.375, 181.000], ["M9", 213.625, 169.000], ["M9", 213.625, 175.000], ["M9", 213.625, 181.000], ["M9", 219.875, 169.000], ["M9", 219.875, 175.000], ["M9", 219.875, 181.000],
  ["M9", 257.375, 19.000], ["M9", 257.375, 25.000], ["M9", 257.375, 31.000], ["M9", 263.625, 19.000], ["M9", 263.625, 25.000], ["M9", 263.625, 31.000], ["M9", 269.875, 19.000], ["M9", 269.875, 25.000], ["M9", 269.875, 31.000],
  ["M9", 257.375, 119.000], ["M9", 257.375, 125.000], ["M9", 257.375, 131.000], ["M9", 263.625, 119.000], ["M9", 263.625, 125.000], ["M9", 263.625, 131.000], ["M9", 269.875, 119.000], ["M9", 269.875, 125.000], ["M9", 269.875, 131.000],
  ["M9", 257.375, 219.000], ["M9", 257.375, 225.000], ["M9", 257.375, 231.000], ["M9", 263.625, 219.000], ["M9", 263.625, 225.000], ["M9", 263.625, 231.000], ["M9", 269.875, 219.000], ["M9", 269.875, 225.000], ["M9", 269.875, 231.000],
  ["M9", 307.375, 69.000], ["M9", 307.375, 75.000], ["M9", 307.375, 81.000], ["M9", 313.625, 69.000], ["M9", 313.625, 75.000], ["M9", 313.625, 81.000], ["M9", 319.875, 69.000], ["M9", 319.875, 75.000], ["M9", 319.875, 81.000],
  ["M9", 307.375, 169.000], ["M9", 307.375, 175.000], ["M9", 307.375, 181.000], ["M9", 313.625, 169.000], ["M9", 313.625, 175.000], ["M9", 313.625, 181.000], ["M9", 319.875, 169.000], ["M9", 319.875, 175.000], ["M9", 319.875, 181.000],
  ["M9", 357.375, 19.000], ["M9", 357.375, 25.000], ["M9", 357.375, 31.000], ["M9", 363.625, 19.000], ["M9", 363.625, 25.000], ["M9", 363.625, 31.000], ["M9", 369.875, 19.000], ["M9", 369.875, 25.000], ["M9", 369.875, 31.000],
  ["M9", 357.375, 119.000], ["M9", 357.375, 125.000], ["M9", 357.375, 131.000], ["M9", 363.625, 119.000], ["M9", 363.625, 125.000], ["M9", 363.625, 131.000], ["M9", 369.875, 119.000], ["M9", 369.875, 125.000], ["M9", 369.875, 131.000],
]
