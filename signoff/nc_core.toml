# ---------------------------------------------------------------------------
# nc_core.toml    Core sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/nc_core.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/nc_core/synth.v"
def   = "build/nc_core/final.def"
gds   = "build/nc_core/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nc_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nc_core_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories and the hardened tile
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/memories/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/memories/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/memories/fakeram7_64x256.v"]

[[macro]]
name   = "nc_tile"
lef    = "build/nc_tile/views/nc_tile.lef"
gds    = "build/nc_tile/final.gds"
lib    = { slow = "build/nc_tile/views/nc_tile_ss.lib", typical = "build/nc_tile/views/nc_tile_tt.lib", fast = "build/nc_tile/views/nc_tile_ff.lib" }
report = "build/signoff/nc_tile/report.json"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement"
