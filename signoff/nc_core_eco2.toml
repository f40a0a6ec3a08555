# ---------------------------------------------------------------------------
# nc_core_eco2.toml    Core sign-off after ECO 2
# ---------------------------------------------------------------------------

include = "signoff/nc_core_eco2.limits.toml"
design  = "designs/nc_core_eco2.json"
patience = 4

[files]
synth = "build/nc_core_eco2/synth.v"
def   = "build/nc_core_eco2/final.def"
gds   = "build/nc_core_eco2/final.gds"

# ---------------------------------------------------------------------------
# Frozen release database
# ---------------------------------------------------------------------------

# The change starts from the finished release 2.1 core and is made in metal
# alone, by rewiring spare cells that the release already places. Every cell
# and fill of the base layers stays where it is, the abstract, outline and
# pins stay as integration holds them, and no flip-flop is added, so the
# clock tree keeps every sink.
#
# Spare instances that the change rewires keep their names and places. If
# the check reports them as changed all the same, they are listed here under
# except, by the names that the failure prints.
[frozen]
start  = "build/nc_core/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 changes the register port and the memory owners' port registers on the released layout, in metal only, and keeps the abstract that integration holds"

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
# Port drivers, loads and the budgets that the locked limits leave open
# ---------------------------------------------------------------------------

# An abutted neighbour's output register drives every input, and every
# output sees one register input of the neighbour over a short wire
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan pins: a tester's scan rail at 20% of the period in both modes
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

# In shift mode the functional ports keep their func budgets
[[timing.port]]
name       = "mesh_*"
modes      = ["shift"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name      = "tick"
modes     = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# The workload run drives cfg_clk at its signed-off 5 ns
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement; the tile scan inputs, tied low in the RTL, are then driven by the chains"

# ---------------------------------------------------------------------------
# Crossings between cfg_clk and clk
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport_cfg.cfg_req", "u_regport_core.core_ack", "u_regport_core.core_busy"]
reason = "register port handshake levels, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.meta"]
modes  = ["func"]
reason = "asynchronous register port reset pin into its two-stage reset synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_cfg.cfg_addr", "u_regport_cfg.cfg_wdata", "u_regport_cfg.cfg_we"]
reason = "request fields held by the cfg_clk side from before the request level rises until the acknowledge returns, and loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_core.core_rdata"]
reason = "read data held by the core side from before its acknowledge rises, and loaded on cfg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_15"]
reason = "scan chain 15 passes from its cfg_clk flip-flops through the lockup latch into a tile segment on clk; the tile reads its scan input only while scan_en is high, when both clocks are the tester's shift clock"

[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch on cfg_clk between the cfg_clk flip-flops of scan chain 15 and its tile segment on clk"

[[allow]]
what   = "latch"
names  = ["scan_out_latch_*"]
reason = "lockup latch on clk at the end of every scan chain, open while clk is low, so a scan hop to the next core holds for half a shift period against the neighbour clock offset"

# ---------------------------------------------------------------------------
# Targets of the change
# ---------------------------------------------------------------------------

# Spare cells only, so no cell is added, removed or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change touches about 90 nets. The hold logic at the hub takes some 20
# (the outputs of its eight spare gates and the existing nets that gain a
# branch to them), each feeder 3 (its gated reset, its weight request and
# its reset register's output, which loses the port registers), the somatic
# unit and the output converter 4 each (with the new hold net that both
# share), the leaf nets of the reset buffer tree that lose a pin some 20,
# and the tie nets of some 15 spare clusters. The router may rip up and
# rewire about as many neighbours at the crowded hub.
[[goal]]
figure = "nets_rerouted"
max    = 200

# ---------------------------------------------------------------------------
# Unit bench of the timestep counter
# ---------------------------------------------------------------------------

# The register map can't preset TIMESTEP, and the core bench would need
# 8,388,608 cycles to carry into its upper half. This bench ticks the
# timestep unit alone at the formula period through 65,600 timesteps.
[[extra_bench]]
top      = "nc_timestep_tb"
files    = ["build/nc_core_eco2/src/tb/nc_timestep_tb.sv"]
plusargs = ["+timesteps=65600"]

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "nc_regport_cfg"
text   = ["default: begin"]
reason = "the state register is loaded with listed codes only, from a synchronous reset to IDLE, so no input leads to the fourth code"

[[coverage.exclude]]
module = "nc_regport_core"
text   = ["default: begin"]
reason = "the state register is loaded with listed codes only, from a synchronous reset to IDLE, so no input leads to the unused codes"
