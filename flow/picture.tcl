# ==============================================================================
# picture.tcl : picture of the signed-off layout
# ==============================================================================
read_db $::env(PICTURE_ODB)

# Macros, pins and signal routing, without the supply mesh that covers them
set picture [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::fit} \
  "save_image -width 800 $::env(PICTURE_PNG)"] "; "]
gui::show $picture false
