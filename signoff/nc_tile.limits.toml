# ---------------------------------------------------------------------------
# nc_tile.limits.toml    Tile sign-off limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the tile's cell estimate
cells = 60000

[limits]
ir_drop_pct = 1.0              # tile share of the 3% rail budget; the core takes 2.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Outline at RTL freeze: 2,265 um2 of cells at 69% of the core, with the
# side and south margins and the 0.432 um width step (42.336 x 84 um)
[[goal]]
figure = "die_area_um2"
max    = 3560
