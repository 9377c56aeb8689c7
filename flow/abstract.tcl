# rre abstract and netlist

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $stage_dir/$::env(TOP).lef
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage_dir/$::env(TOP).v
