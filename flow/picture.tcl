source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid covers everything at this scale, so it is left out.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
