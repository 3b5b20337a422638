# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE..
# Environment: PDK_ROOT, FLOW_HOME; SYNTH_RESETS, SYNTH_BLACKBOXES, SYNTH_THREADS

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
if {$top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE.."
}
foreach path [list $sdc {*}$sources] {
  if {![file exists $path]} { error "missing input $path" }
}
file mkdir $out_dir

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells left to layout
# Scan flops are swapped in after the floorplan. Clock gates, delay cells and
# tri-state drivers come only from the RTL's wrappers or from repair, and the
# flow's platform bars sg13g2_dfrbp_2.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_lgcp_*
  sg13g2_slgcp_*
  sg13g2_dlygate*
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
set read_options [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options {*}$sources
if {[info exists ::env(SYNTH_RESETS)]} { set_reset_inputs $::env(SYNTH_RESETS) }

# Registers keep their names and polarity for equivalence and the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock cells
# The matrix clock gate is always enabled, so it needs dont_touch to stay.
set clock_cells [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_slgcp_* || ref_name == sg13g2_mux2_2} *u_cell]
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

# A product with time to spare may ask for area first
set build_options {}
if {[info exists ::env(SYNTH_GOAL)]} { lappend build_options -goal $::env(SYNTH_GOAL) }
if {[info exists ::env(SYNTH_EFFORT)]} { lappend build_options -effort $::env(SYNTH_EFFORT) }
synthesize -stages $out_dir/stages {*}$build_options

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
