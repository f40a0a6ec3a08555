# ---------------------------------------------------------------------------
# nc_core_shift.sdc    Core constraints, scan shift mode
# ---------------------------------------------------------------------------

set clk_period 5000.0

# The tester drives and samples the scan ports at half the period
set scan_share 0.5

# Scan shift holds the scan enable on, with both clocks at 5 ns. This is set
# ahead of the port budgets, which measure the clock arrival through the
# clock gates.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] nc_core_common.sdc]
