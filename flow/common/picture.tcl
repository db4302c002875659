# Layout picture

foreach file $::env(GB_LEFS) {
  read_lef $file
}
read_def $::env(GB_DEF)

# Hide signal nets where the viewer runs with its controls
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Signal" visible false
}
save_image -resolution $::env(GB_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(GB_IMAGE)
