# ---------------------------------------------------------------------------
# views.tcl    laypnr settings for the abstract timing views
# ---------------------------------------------------------------------------

# The core reads the views as plain tables, so they take no sign-off factors
set_signoff_aim -off
