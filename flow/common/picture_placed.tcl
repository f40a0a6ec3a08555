# ---------------------------------------------------------------------------
# picture_placed.tcl    Placed cells without wires, for marked pictures
# ---------------------------------------------------------------------------
# Runs under openroad with QT_QPA_PLATFORM=offscreen. INPUT_DEF and PICTURE
# name the files. A marking script then draws the cells of interest on it,
# since the offscreen picture draws no selection.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Microns a pixel: the core fits 0.25, the tile needs a finer grain
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
