# ---------------------------------------------------------------------------
# nc_tile_views.sdc    Tile constraints for the abstract timing views
# ---------------------------------------------------------------------------
# The views cover both modes, so scan_en stays free, and no driving cell is
# set because the core's own drivers are timed against these arcs.

set clock_period 666
source constraints/nc_tile_common.sdc
