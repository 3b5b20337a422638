# Picture of a routed level, from its DEF

source [file dirname [info script]]/common.tcl

set extra_lefs [expr {[info exists ::env(FLOW_PICTURE_LEFS)] ? $::env(FLOW_PICTURE_LEFS) : ""}]
read_kit_lefs {*}$extra_lefs
read_def [required_file [required_env FLOW_PICTURE_DEF]]

# cells over the grid, which would hide them
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# With FLOW_PICTURE_CELLS set, the picture shows where the cells lie: no
# signal or clock wires, and no fill cells, which would cover every gap.
if {[info exists ::env(FLOW_PICTURE_CELLS)] && $::env(FLOW_PICTURE_CELLS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false}
}
save_image -width [required_env FLOW_PICTURE_WIDTH] {*}$options [required_env FLOW_PICTURE_PNG]
