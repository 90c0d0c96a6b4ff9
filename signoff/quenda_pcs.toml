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
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["shift"]
reason = "the tester holds rst_n steady through a scan test; the pin still enters only the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["bist"]
reason = "a level from the tester, asynchronous to clk, into a two-stage synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, one at each join between the top's clock tree and a tile's"

# bits 51:48 and 39:32 of a credit channel word are zero in a configuration request, and the
# credit return and initial credit types ignore bits 59:16
[[allow]]
what = "unread_input"
names = [
    "credit_data[32]", "credit_data[33]", "credit_data[34]", "credit_data[35]", "credit_data[36]",
    "credit_data[37]", "credit_data[38]", "credit_data[39]", "credit_data[48]", "credit_data[49]",
    "credit_data[50]", "credit_data[51]", "credit_data[96]", "credit_data[97]", "credit_data[98]",
    "credit_data[99]", "credit_data[100]", "credit_data[101]", "credit_data[102]",
    "credit_data[103]", "credit_data[112]", "credit_data[113]", "credit_data[114]",
    "credit_data[115]", "credit_data[160]", "credit_data[161]", "credit_data[162]",
    "credit_data[163]", "credit_data[164]", "credit_data[165]", "credit_data[166]",
    "credit_data[167]", "credit_data[176]", "credit_data[177]", "credit_data[178]",
    "credit_data[179]", "credit_data[224]", "credit_data[225]", "credit_data[226]",
    "credit_data[227]", "credit_data[228]", "credit_data[229]", "credit_data[230]",
    "credit_data[231]", "credit_data[240]", "credit_data[241]", "credit_data[242]",
    "credit_data[243]", "credit_data[288]", "credit_data[289]", "credit_data[290]",
    "credit_data[291]", "credit_data[292]", "credit_data[293]", "credit_data[294]",
    "credit_data[295]", "credit_data[304]", "credit_data[305]", "credit_data[306]",
    "credit_data[307]", "credit_data[352]", "credit_data[353]", "credit_data[354]",
    "credit_data[355]", "credit_data[356]", "credit_data[357]", "credit_data[358]",
    "credit_data[359]", "credit_data[368]", "credit_data[369]", "credit_data[370]",
    "credit_data[371]", "credit_data[416]", "credit_data[417]", "credit_data[418]",
    "credit_data[419]", "credit_data[420]", "credit_data[421]", "credit_data[422]",
    "credit_data[423]", "credit_data[432]", "credit_data[433]", "credit_data[434]",
    "credit_data[435]", "credit_data[480]", "credit_data[481]", "credit_data[482]",
    "credit_data[483]", "credit_data[484]", "credit_data[485]", "credit_data[486]",
    "credit_data[487]", "credit_data[496]", "credit_data[497]", "credit_data[498]",
    "credit_data[499]"
]
reason = "the reserved bits of every credit channel word (51:48 and 39:32 of each port's 64) are not read"

# the tiles' scan inputs are tied low in the synthesized netlist and driven by the chains after
# stitching; with scan_en at 0 a tile never reads them, so both netlists are compared with them low
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the ports with the outputs tied low"
