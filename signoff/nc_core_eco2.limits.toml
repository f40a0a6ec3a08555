# ---------------------------------------------------------------------------
# nc_core_eco2.limits.toml    Core ECO 2 sign-off limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the core's own cell estimate (tiles excluded)
cells = 60000

[limits]
ir_drop_pct = 2.0              # core share of the 3% rail budget; tiles take 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Mesh links face an abutted neighbour core
[[timing.port]]
name       = "mesh_*"
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name      = "tick"
modes     = ["func"]
input_pct = [0, 45]

# Register port on the chip-wide configuration bus
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained workload: cycles beyond events x 256/(8 x LANES) + 128 per timestep
[[goal]]
figure = "bench_timestep_excess_cycles"
max    = 0

# Outline at RTL freeze: top cells, tile cells and SRAM area at 63% of the
# core (55,218 um2 / 0.63 = 87,648 um2), on the 5.4 um strap pitch
[[goal]]
figure = "die_area_um2"
max    = 88300
