# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage database
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)

# The image is drawn by the GUI's own event loop, which closes afterwards.
gui::show {
  save_image -width 1600 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(STAGE_PNG)
} false
