# rre routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHLx* DLLx* ICG*}

# Route globally
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
read_modes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then hold with margin and the delay cells freed
global_route -start_incremental
repair_design
repair_test_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
check_clock_drivers
retie_spare_clocks
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing

# Judge the global routes before routing in detail
source $flow_dir/report.tcl
write_db $stage_dir/global.odb
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
if {$setup_slack < $::env(ROUTE_SETUP_LIMIT) || $hold_slack < $::env(ROUTE_HOLD_LIMIT)} {
  flow_fail [format "timing on global routes too far from met: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
puts [format "Check: global routes without overflow, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check and save
check_constrained
check_macros
check_supplies
write_db $stage_dir/rre.odb
