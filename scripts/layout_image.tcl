source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# supply nets hide the cells at this scale
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
