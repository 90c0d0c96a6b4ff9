include = "signoff/quenda_pcs.limits.toml"
design = "designs/quenda_pcs.json"
patience = 4

[vars]
tile_views = "build/pcs_tile/views"

[files]
synth = "build/quenda_pcs/synth/quenda_pcs.v"
def = "build/quenda_pcs/final_eco.def"
gds = "build/quenda_pcs/final.gds"

# bump feed points, as flow/top_pdn.tcl writes them to build/quenda_pcs/power_sources.toml;
# make check-power-sources compares the two
[power]
sources.VDD = [["M9", 28.300, 27.500], ["M9", 138.300, 27.500], ["M9", 248.300, 27.500], ["M9", 358.300, 27.500], ["M9", 468.300, 27.500], ["M9", 578.300, 27.500], ["M9", 688.300, 27.500], ["M9", 83.300, 82.500], ["M9", 193.300, 82.500], ["M9", 303.300, 82.500], ["M9", 413.300, 82.500], ["M9", 523.300, 82.500], ["M9", 633.300, 82.500], ["M9", 28.300, 137.500], ["M9", 138.300, 137.500], ["M9", 248.300, 137.500], ["M9", 358.300, 137.500], ["M9", 468.300, 137.500], ["M9", 578.300, 137.500], ["M9", 688.300, 137.500], ["M9", 83.300, 192.500], ["M9", 193.300, 192.500], ["M9", 303.300, 192.500], ["M9", 413.300, 192.500], ["M9", 523.300, 192.500], ["M9", 633.300, 192.500], ["M9", 28.300, 247.500], ["M9", 138.300, 247.500], ["M9", 248.300, 247.500], ["M9", 358.300, 247.500], ["M9", 468.300, 247.500], ["M9", 578.300, 247.500], ["M9", 688.300, 247.500], ["M9", 83.300, 302.500], ["M9", 193.300, 302.500], ["M9", 303.300, 302.500], ["M9", 413.300, 302.500], ["M9", 523.300, 302.500], ["M9", 633.300, 302.500], ["M9", 28.300, 357.500], ["M9", 138.300, 357.500], ["M9", 248.300, 357.500], ["M9", 358.300, 357.500], ["M9", 468.300, 357.500], ["M9", 578.300, 357.500], ["M9", 688.300, 357.500]]
sources.VSS = [["M9", 80.100, 27.500], ["M9", 190.100, 27.500], ["M9", 300.100, 27.500], ["M9", 410.100, 27.500], ["M9", 520.100, 27.500], ["M9", 630.100, 27.500], ["M9", 25.100, 82.500], ["M9", 135.100, 82.500], ["M9", 245.100, 82.500], ["M9", 355.100, 82.500], ["M9", 465.100, 82.500], ["M9", 575.100, 82.500], ["M9", 685.100, 82.500], ["M9", 80.100, 137.500], ["M9", 190.100, 137.500], ["M9", 300.100, 137.500], ["M9", 410.100, 137.500], ["M9", 520.100, 137.500], ["M9", 630.100, 137.500], ["M9", 25.100, 192.500], ["M9", 135.100, 192.500], ["M9", 245.100, 192.500], ["M9", 355.100, 192.500], ["M9", 465.100, 192.500], ["M9", 575.100, 192.500], ["M9", 685.100, 192.500], ["M9", 80.100, 247.500], ["M9", 190.100, 247.500], ["M9", 300.100, 247.500], ["M9", 410.100, 247.500], ["M9", 520.100, 247.500], ["M9", 630.100, 247.500], ["M9", 25.100, 302.500], ["M9", 135.100, 302.500], ["M9", 245.100, 302.500], ["M9", 355.100, 302.500], ["M9", 465.100, 302.500], ["M9", 575.100, 302.500], ["M9", 685.100, 302.500], ["M9", 80.100, 357.500], ["M9", 190.100, 357.500], ["M9", 300.100, 357.500], ["M9", 410.100, 357.500], ["M9", 520.100, 357.500], ["M9", 630.100, 357.500]]

[[macro]]
name = "pcs_tile"
lef = "$tile_views/pcs_tile.lef"
gds = "build/pcs_tile/final.gds"
lib = { slow = "$tile_views/pcs_tile_slow.lib", typical = "$tile_views/pcs_tile_typical.lib", fast = "$tile_views/pcs_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/quenda_pcs.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/quenda_pcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quenda_pcs.sdc"]

# the east-band BIST outputs are also held to half of the period in func and bist
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_pct = [0, 50]

# functional ports keep their budgets in shift, at the shift period
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_pct = [0, 65]

[[timing.port]]
name = ["drain_*", "status_*"]
modes = ["shift"]
output_pct = [0, 65]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, taken only by the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["bist"]
reason = "a level from the tester, asynchronous to clk, into a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the ports with the outputs tied low"
