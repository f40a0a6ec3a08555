# ---------------------------------------------------------------------------
# nc_core_views.sdc    Core constraints for the hand-off timing views
# ---------------------------------------------------------------------------
# The functional constraints with scan_en free and no driving cell, so the
# chip's own drivers are timed against the arcs of the views.

set hand_off_views 1
source [file join [file dirname [file normalize [info script]]] nc_core_func.sdc]
