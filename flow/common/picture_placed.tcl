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

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
