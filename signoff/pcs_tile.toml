include = "signoff/pcs_tile.limits.toml"
design = "designs/pcs_tile.json"
patience = 3

[files]
synth = "build/pcs_tile/synth/pcs_tile.v"
def = "build/pcs_tile/final_eco.def"
gds = "build/pcs_tile/final.gds"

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
sdc = ["constraints/pcs_tile.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcs_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_tile.sdc"]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# tile budgets: the top owns 40% ahead of every tile input and 65% after every tile output
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every tile register is read-only, and a write is answered with an error status without
# reading the data
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "every tile register is read-only; a write gets an error status, so the write data is never read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the ports with the outputs tied low"
