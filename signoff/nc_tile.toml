# ---------------------------------------------------------------------------
# nc_tile.toml    Tile sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/nc_tile.limits.toml"
design  = "designs/nc_tile.json"

[files]
synth = "build/nc_tile/synth.v"
def   = "build/nc_tile/final.def"
gds   = "build/nc_tile/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nc_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------------------
# Port budgets of the tile, from the core floorplan
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAM clock to output with its typical-view derate, and a 4 um hop
[[timing.port]]
name      = "weight*"
input_pct = [23, 45]

# Feeder and somatic unit registers beside or near the tile
[[timing.port]]
name      = "event_*"
input_pct = [4, 20]

[[timing.port]]
name      = "readout_valid"
input_pct = [4, 20]

[[timing.port]]
name      = "readout_neuron*"
input_pct = [4, 20]

[[timing.port]]
name      = "scan_*"
input_pct = [4, 20]
output_pct = [0, 50]

[[timing.port]]
name      = "rst_n"
input_pct = [4, 40]

# About 150 um to the hub registers
[[timing.port]]
name       = "readout_sum*"
output_pct = [0, 50]
