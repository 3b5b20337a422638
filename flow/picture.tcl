# Picture of a routed level, from its DEF

source [file dirname [info script]]/common.tcl

set extra_lefs [expr {[info exists ::env(FLOW_PICTURE_LEFS)] ? $::env(FLOW_PICTURE_LEFS) : ""}]
read_kit_lefs {*}$extra_lefs
read_def [required_file [required_env FLOW_PICTURE_DEF]]

# cells over the grid, which would hide them
save_image -width [required_env FLOW_PICTURE_WIDTH] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [required_env FLOW_PICTURE_PNG]
