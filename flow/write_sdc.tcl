# rre constraints of one speed grade

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Write the constraints of each mode as timed on the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/sdc_$::env(RRE_GRADE).spef
write_spef $spef
read_spef $spef
file delete $spef
read_modes
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/$::env(TOP)_${mode}_$::env(RRE_GRADE).sdc
}
