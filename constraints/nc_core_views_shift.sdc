# ---------------------------------------------------------------------------
# nc_core_views_shift.sdc    Core constraints for the hand-off views, scan shift
# ---------------------------------------------------------------------------
# The shift constraints with no driving cell, as the functional views file
# sets them, so the chip's tester path is timed against its own drivers.

set hand_off_views 1
source [file join [file dirname [file normalize [info script]]] nc_core_shift.sdc]
