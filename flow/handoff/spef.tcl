# Parasitics of one level's routed database at the slow, typical and fast corners

source [file dirname [info script]]/../common.tcl

set level [required_env HANDOFF_LEVEL]
set out [required_env HANDOFF_OUT]
file mkdir $out/spef
read_db [required_file [required_env HANDOFF_LAYOUT]]

restore_cut_resistance

# extraction
set raw $out/spef/${level}_nominal.spef.tmp
extract_parasitics -ext_model_file [required_file $extraction_rules]
write_spef $raw

# corners
foreach corner {slow typ fast} {
  write_corner_spef $raw $corner $out/spef/${level}_$corner.spef
}
file delete $raw
