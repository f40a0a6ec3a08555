# ---------------------------------------------------------------------------
# picture.tcl    Layout picture of a core DEF
# ---------------------------------------------------------------------------
# Runs under openroad with QT_QPA_PLATFORM=offscreen, as the router's own
# session draws no pictures. INPUT_DEF and PICTURE name the files.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cells, macros and signal wires; the supply straps would cover the cells.
# Cells under a pixel are not drawn, hence the fine resolution.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill* false} \
  $::env(PICTURE)
