# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage database
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)

# The image is drawn by the GUI's own event loop, which closes afterwards.
# Nets are hidden unless STAGE_ROUTES is set, for the routed picture.
if {[info exists ::env(STAGE_ROUTES)]} {
  gui::show {
    save_image -width 1600 $::env(STAGE_PNG)
  } false
} else {
  gui::show {
    save_image -width 1600 \
      -display_option {Nets/Signal false} \
      -display_option {Nets/Clock false} \
      $::env(STAGE_PNG)
  } false
}
