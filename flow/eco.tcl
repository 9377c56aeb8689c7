# rre ECO: hold each dfi_clk reset for hclk

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Return the one instance whose name matches a pattern
proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { flow_fail "$pattern matches [llength $found] instances" }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Return the net on a pin of an instance
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { flow_fail "[$inst getName]/$pin has no net" }
  return $net
}

# Find, for a synchronizer's first flop, the gate input that carries the synchronized dfi_clk reset
# Synthesis folds the synchronizer's own reset into a gate ahead of D. Of that gate's inputs, the one whose fan-in
# starts at the dfi_clk reset synchronizer is the one to move.
proc reset_input {flop} {
  set d_net [pin_net $flop D]
  set gate ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { flow_fail "no gate drives [$flop getName]/D" }
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set starts [lmap start [get_fanin -to $pin -startpoints_only -trace_arcs all] { get_full_name $start }]
    if {[lsearch -glob $starts u_dfi_reset_sync.*] >= 0} { lappend found $iterm }
  }
  if {[llength $found] != 1} { flow_fail "[$gate getName] has [llength $found] inputs from the dfi_clk reset synchronizer" }
  return [lindex $found 0]
}

# Find the logic that the new synchronizer serves
set meta_a [find_inst {u_cdc_a/u_running_sync.meta*}]
set meta_b [find_inst {u_cdc_b/u_running_sync.meta*}]
set reset_input_a [reset_input $meta_a]
set reset_input_b [reset_input $meta_b]
set dfi_reset_net [$reset_input_a getNet]
set hclk_leaf [pin_net $meta_a CLK]
if {[pin_net $meta_b CLK] ne $hclk_leaf} { puts "Note: the two first flops hang on different hclk leaves" }
set test_mode_net [pin_net [find_inst u_hreset_sync.u_mode_inv] A]
puts "ECO: dfi_clk reset from [$dfi_reset_net getName], hclk from [$hclk_leaf getName],\
  test_mode from [$test_mode_net getName]"
puts "ECO: moving [[$reset_input_a getInst] getName]/[[$reset_input_a getMTerm] getName] and\
  [[$reset_input_b getInst] getName]/[[$reset_input_b getMTerm] getName]"

# Place the new cells between the two first flops
lassign [$meta_a getLocation] xa ya
lassign [$meta_b getLocation] xb yb
set x [expr {($xa + $xb) / 2.0 / $dbu}]
set y [expr {($ya + $yb) / 2.0 / $dbu}]
puts [format "ECO: new cells around (%.3f, %.3f) um" $x $y]

# Clear the fillers from a window around that point
# Every other cell keeps its place, so the new cells go only where fillers stood.
set half_width [expr {round(4.0 * $dbu)}]
set half_height [expr {round(1.5 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] fx fy
  if {abs($fx - $x * $dbu) < $half_width && abs($fy - $y * $dbu) < $half_height} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO: removed $removed fillers"

global_route -start_incremental

# Make the synchronizer as rre_reset_sync has it
set cells {
  u_dfi_reset_hclk.u_first     DFFASRHQNx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_second    DFFASRHQNx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_mode_inv  INVx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_bypass    AO22x1_ASAP7_75t_R
  u_dfi_reset_hclk.u_tie_high  TIEHIx1_ASAP7_75t_R
}
foreach {name master} $cells {
  make_instance $name $master
  place_inst -name $name -location [list $x $y] -status PLACED
}
foreach net {u_dfi_reset_hclk.tie_high u_dfi_reset_hclk.first_qn u_dfi_reset_hclk.second_qn u_dfi_reset_hclk.functional
    dfi_reset_held_n} {
  make_net $net
}

# Wire the synchronizer
connect_pin u_dfi_reset_hclk.tie_high u_dfi_reset_hclk.u_tie_high/H
connect_pin [$hclk_leaf getName] u_dfi_reset_hclk.u_first/CLK
connect_pin u_dfi_reset_hclk.tie_high u_dfi_reset_hclk.u_first/D
connect_pin [$dfi_reset_net getName] u_dfi_reset_hclk.u_first/RESETN
connect_pin u_dfi_reset_hclk.tie_high u_dfi_reset_hclk.u_first/SETN
connect_pin u_dfi_reset_hclk.first_qn u_dfi_reset_hclk.u_first/QN
connect_pin [$hclk_leaf getName] u_dfi_reset_hclk.u_second/CLK
connect_pin u_dfi_reset_hclk.first_qn u_dfi_reset_hclk.u_second/D
connect_pin u_dfi_reset_hclk.tie_high u_dfi_reset_hclk.u_second/RESETN
connect_pin [$dfi_reset_net getName] u_dfi_reset_hclk.u_second/SETN
connect_pin u_dfi_reset_hclk.second_qn u_dfi_reset_hclk.u_second/QN
connect_pin [$test_mode_net getName] u_dfi_reset_hclk.u_mode_inv/A
connect_pin u_dfi_reset_hclk.functional u_dfi_reset_hclk.u_mode_inv/Y
connect_pin u_dfi_reset_hclk.second_qn u_dfi_reset_hclk.u_bypass/A1
connect_pin u_dfi_reset_hclk.functional u_dfi_reset_hclk.u_bypass/A2
connect_pin [$dfi_reset_net getName] u_dfi_reset_hclk.u_bypass/B1
connect_pin [$test_mode_net getName] u_dfi_reset_hclk.u_bypass/B2
connect_pin dfi_reset_held_n u_dfi_reset_hclk.u_bypass/Y
global_connect

# Move the first flops of both running synchronizers onto the held reset
set held_net [$block findNet dfi_reset_held_n]
set touched [list $dfi_reset_net $hclk_leaf $test_mode_net]
foreach iterm [list $reset_input_a $reset_input_b] {
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $held_net
}
foreach net [$block getNets] {
  if {[string match u_dfi_reset_hclk.* [$net getName]] || $net eq $held_net} { lappend touched $net }
}
set touched [lsort -unique $touched]

# Legalize the new cells with every other cell locked in its place
set statuses {}
foreach inst [$block getInsts] {
  if {[string match u_dfi_reset_hclk.* [$inst getName]]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match u_dfi_reset_hclk.* [$inst getName]]} {
    lassign [$inst getLocation] cx cy
    puts [format "ECO: %s at (%.3f, %.3f) um" [$inst getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
}

# Route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: rerouting [llength $touched] nets: [lmap net $touched { $net getName }]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/rre.spef
read_spef $stage_dir/rre.spef
read_modes

# Repair timing locally
# Every cell and net of release 1.0 is dont_touch, so that only the new cells and the nets they drive can change.
set new_cells [get_cells u_dfi_reset_hclk.*]
set new_nets [get_nets {u_dfi_reset_hclk.* dfi_reset_held_n}]
set cell_count [llength [$block getInsts]]
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch $new_cells
unset_dont_touch $new_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "ECO: timing repair added [expr {[llength [$block getInsts]] - $cell_count}] cells"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    dict set statuses $inst [$inst getPlacementStatus]
  }
}
foreach inst [dict keys $statuses] { $inst setPlacementStatus LOCKED }
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc_repair.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Report the paths through the new cells at every corner of every mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/rre.spef
read_spef $stage_dir/rre.spef
read_modes
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach side {max min} {
    puts "ECO: $side paths of scene $scene"
    report_checks -scenes $scene -path_delay $side -through [get_pins u_dfi_reset_hclk.*/*] -digits 1
    report_checks -scenes $scene -path_delay $side -to [get_pins u_dfi_reset_hclk.*/*] -digits 1
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check and save
check_constrained
check_supplies
write_db $stage_dir/rre.odb
