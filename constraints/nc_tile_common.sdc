# ---------------------------------------------------------------------------
# nc_tile_common.sdc    Tile clock, derates and port budgets
# ---------------------------------------------------------------------------
# The mode files set clock_period (ps) before they source this file.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Port budgets, as shares of the period from the mean register clock arrival
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Weights: SRAM clock to output (218 ps) with derate, clock variation and a short hop; never before 150 ps
set_input_delay {*}$outside -max [expr {0.45 * $clock_period}] [get_ports weight*]
set_input_delay {*}$outside -min 150 [get_ports weight*]

# Event: driven by the feeder register beside the tile
set_input_delay {*}$outside -max [expr {0.20 * $clock_period}] [get_ports {event_valid event_operand*}]
set_input_delay {*}$outside -min 20 [get_ports {event_valid event_operand*}]

# Readout request: driven by a hub register, buffered across the slice
set_input_delay {*}$outside -max [expr {0.20 * $clock_period}] [get_ports readout_valid]
set_input_delay {*}$outside -max [expr {0.20 * $clock_period}] [get_ports readout_neuron*]
set_input_delay {*}$outside -min 20 [get_ports {readout_valid readout_neuron*}]

# Readout sum: must leave by half the period to cross about 150 um to the hub
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports readout_sum*]
set_output_delay {*}$outside -min 0 [get_ports readout_sum*]

# Reset: one hub register fans out to all eight tiles, captured on entry here
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Scan: chains run from register to register through the neighbouring slices
set_input_delay {*}$outside -max [expr {0.20 * $clock_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# An input pin of the hub and the wire across the slice
set_load 4 [all_outputs]
