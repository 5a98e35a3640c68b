source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid covers everything at this scale, so it is left out. The small picture of
# the documents shows the macros and the clock nets alone.
set picture_width 900
set signal_nets true
if {[info exists ::env(PICTURE_SMALL)]} {
  set picture_width 600
  set signal_nets false
}
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_nets] \
  $::env(PICTURE_PNG)
