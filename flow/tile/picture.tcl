# ---------------------------------------------------------------------------
# picture.tcl    Layout picture of the routed tile
# ---------------------------------------------------------------------------
# Runs under openroad with QT_QPA_PLATFORM=offscreen, as the router's own
# session draws no pictures. INPUT_DEF and PICTURE name the files.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cells and routing; fill cells and names hidden, so the logic shows
save_image -resolution 0.05 \
  -display_option {Instances/Physical/Fill* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
