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

# Return the one instance whose name begins with a literal prefix
# The database keeps a backslash before each bracket of a bus bit, which the comparison leaves out.
proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { flow_fail "$prefix begins [llength $found] instance names" }
  return [lindex $found 0]
}

# Return the instance that drives a net, looking back through buffers and inverters
proc source_of {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return $driver }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Find the gate that enables the status word's hold register, and its input from status_state[0]
# In release 1.0 the word is taken only in state IDLE (status_state 0) with no acknowledge seen. The gate that
# decides it has inputs from both state bits and the acknowledge's synchronizer, and its output reaches the hold
# register's data gates through buffers and inverters only.
proc take_input {unit} {
  set state_0 [find_register "$unit/status_state\[0\]"]
  set state_1 [find_register "$unit/status_state\[1\]"]
  set acknowledge [find_register "$unit/u_status_ack_sync.stable"]
  set held [find_register "$unit/status_held\[0\]"]
  set data_gate [source_of [pin_net $held D]]
  foreach iterm [$data_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate [source_of [$iterm getNet]]
    if {$gate eq "" || $gate eq $held} continue
    set from {}
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { dict set from [source_of [$input getNet]] $input }
    }
    if {[dict exists $from $state_0] && [dict exists $from $state_1] && [dict exists $from $acknowledge]} {
      return [dict get $from $state_0]
    }
  }
  flow_fail "no gate of $unit takes both state bits and the acknowledge to [$held getName]"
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

# Return the nets from a net back to the dfi_clk reset synchronizer's output, each with its polarity
# Polarity 0 is the synchronized reset itself (low active) and 1 its complement. The way back may cross only buffers
# and inverters, which placement and repair put into the reset's tree.
proc reset_path {net} {
  set nets {}
  set inversions {}
  set count 0
  for {set step 0} {$step < 32} {incr step} {
    lappend nets $net
    lappend inversions $count
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { flow_fail "[$net getName] has no driver on the way back to the dfi_clk reset" }
    if {[$driver getName] eq "u_dfi_reset_sync.u_bypass"} {
      return [lmap net $nets inverted $inversions { list $net [expr {($count - $inverted) % 2}] }]
    }
    set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {[get_property $cell is_inverter]} {
      incr count
    } elseif {![get_property $cell is_buffer]} {
      flow_fail "[$driver getName] on the way back from the dfi_clk reset is no buffer or inverter"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  flow_fail "no way back to the dfi_clk reset within 32 cells"
}

# Find the logic that the new synchronizer serves
set meta_a [find_inst {u_cdc_a/u_running_sync.meta*}]
set meta_b [find_inst {u_cdc_b/u_running_sync.meta*}]
set reset_input_a [reset_input $meta_a]
set reset_input_b [reset_input $meta_b]
set path_a [reset_path [$reset_input_a getNet]]
set path_b [reset_path [$reset_input_b getNet]]
set polarity_a [lindex $path_a 0 1]
set polarity_b [lindex $path_b 0 1]

# Take the synchronized reset from the nearest net of its tree that carries it uninverted
foreach step $path_a {
  lassign $step dfi_reset_net polarity
  if {$polarity == 0} break
}
set hclk_leaf [pin_net $meta_a CLK]
if {[pin_net $meta_b CLK] ne $hclk_leaf} { puts "Note: the two first flops hang on different hclk leaves" }
set test_mode_net [pin_net [find_inst u_hreset_sync.u_mode_inv] A]
puts "ECO: dfi_clk reset from [$dfi_reset_net getName], hclk from [$hclk_leaf getName],\
  test_mode from [$test_mode_net getName]"
puts "ECO: moving [[$reset_input_a getInst] getName]/[[$reset_input_a getMTerm] getName] (polarity $polarity_a) and\
  [[$reset_input_b getInst] getName]/[[$reset_input_b getMTerm] getName] (polarity $polarity_b)"

# Find the take gates of both status senders
# The word is to be taken in state REQUEST too, until the acknowledge is seen, so the input from status_state[0]
# is tied to the value that lets the other inputs decide.
set take_inputs {}
foreach unit {u_cdc_a u_cdc_b} {
  dict set take_inputs $unit [take_input $unit]
  set iterm [dict get $take_inputs $unit]
  puts "ECO: tying [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Clear the fillers from a window around a point, in um
# Every other cell keeps its place, so the new cells go only where fillers stood.
proc clear_fillers {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x * $dbu) < 4.0 * $dbu && abs($fy - $y * $dbu) < 1.5 * $dbu} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts [format "ECO: removed %d fillers around (%.3f, %.3f) um" $removed $x $y]
}

global_route -start_incremental
set touched [list $dfi_reset_net $hclk_leaf $test_mode_net]
set added {}

# Make the synchronizer as rre_reset_sync has it, between the two first flops
lassign [$meta_a getLocation] xa ya
lassign [$meta_b getLocation] xb yb
set x [expr {($xa + $xb) / 2.0 / $dbu}]
set y [expr {($ya + $yb) / 2.0 / $dbu}]
clear_fillers $x $y
set cells {
  u_dfi_reset_hclk.u_first     DFFASRHQNx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_second    DFFASRHQNx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_mode_inv  INVx1_ASAP7_75t_R
  u_dfi_reset_hclk.u_bypass    AO22x1_ASAP7_75t_R
  u_dfi_reset_hclk.u_tie_high  TIEHIx1_ASAP7_75t_R
}
if {$polarity_a || $polarity_b} {
  lappend cells u_dfi_reset_hclk.u_held_inv INVx1_ASAP7_75t_R
}
foreach {name master} $cells {
  make_instance $name $master
  place_inst -name $name -location [list $x $y] -status PLACED
  lappend added $name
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

# Give gates that take the reset inverted the held reset inverted
if {$polarity_a || $polarity_b} {
  make_net u_dfi_reset_hclk.held
  connect_pin dfi_reset_held_n u_dfi_reset_hclk.u_held_inv/A
  connect_pin u_dfi_reset_hclk.held u_dfi_reset_hclk.u_held_inv/Y
}

# Move the first flops of both running synchronizers onto the held reset
foreach iterm [list $reset_input_a $reset_input_b] polarity [list $polarity_a $polarity_b] {
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet [expr {$polarity ? "u_dfi_reset_hclk.held" : "dfi_reset_held_n"}]]
}

# Tie the state inputs of the take gates, each with a tie cell beside its gate
# An AND or NAND gate lets its other inputs decide with a 1, an OR or NOR gate with a 0.
dict for {unit iterm} $take_inputs {
  set gate [$iterm getInst]
  switch -glob [[$gate getMaster] getName] {
    AND* - NAND* { set tie TIEHIx1_ASAP7_75t_R; set tie_pin H }
    OR* - NOR* { set tie TIELOx1_ASAP7_75t_R; set tie_pin L }
    default { flow_fail "[$gate getName] is no AND, NAND, OR or NOR gate" }
  }
  lassign [$gate getLocation] gx gy
  set gx [expr {double($gx) / $dbu}]
  set gy [expr {double($gy) / $dbu}]
  clear_fillers $gx $gy
  make_instance $unit.u_refresh_tie $tie
  place_inst -name $unit.u_refresh_tie -location [list $gx $gy] -status PLACED
  lappend added $unit.u_refresh_tie
  make_net $unit.refresh_tie
  connect_pin $unit.refresh_tie $unit.u_refresh_tie/$tie_pin
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $unit.refresh_tie]
}
global_connect

# Collect the new nets with the touched ones
foreach net [$block getNets] {
  if {[string match u_dfi_reset_hclk.* [$net getName]] || [string match u_cdc_?.refresh_tie [$net getName]] ||
      [$net getName] eq "dfi_reset_held_n"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
puts "ECO: added [llength $added] cells: $added"

# Legalize the new cells with every other cell locked in its place
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement -verbose
foreach name $added {
  lassign [[$block findInst $name] getLocation] cx cy
  puts [format "ECO: %s at (%.3f, %.3f) um" $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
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
set new_cells [get_cells $added]
set new_nets [get_nets {u_dfi_reset_hclk.* u_cdc_?.refresh_tie dfi_reset_held_n}]
set before {}
foreach inst [$block getInsts] { dict set before $inst 1 }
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
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "ECO: timing repair added [expr {[llength [$block getInsts]] - [dict size $before]}] cells"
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
