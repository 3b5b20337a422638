# One level's layout for the checks: CHECK_LAYOUT is an .odb, or a .def read
# over the kit's LEFs and those listed in CHECK_LEFS

source [file dirname [info script]]/../flow/common.tcl

proc load_layout {} {
  set path [required_file [required_env CHECK_LAYOUT]]
  switch -glob $path {
    *.odb {
      read_db $path
    }
    *.def {
      set lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
      read_kit_lefs {*}$lefs
      read_def $path
    }
    default {
      fail "$path is neither an .odb nor a .def"
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "no design in $path"
  }
  return $block
}

proc area_um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
}

# Fill, decap, taps and antenna diodes count as no logic
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 1
  }
  foreach pattern $::physical_only_patterns {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return [string match *tap* [$master getName]]
}
