# Layout picture

foreach file $::env(GB_LEFS) {
  read_lef $file
}
read_def $::env(GB_DEF)
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.1 $::env(GB_IMAGE)
