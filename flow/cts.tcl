# rre clock trees

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHLx* DLLx* ICG*}

# Estimate clock wires as M5, where the trunks run
# The platform's value for clock wires has 2.7 times the resistance of M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Take the macros' clock gates off the root while the tree is built
# Each macro takes its clock through a clock gate of its own, whose output net is the macro's clock net. Left on the
# root, the gates would put the macros on a macro tree of their own, clocked well before the registers around them;
# each gate takes the place of a leaf buffer of the register tree instead, once that is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "the clock net of [$inst getName] has no clock gate for a driver"
  }
  set gate [$driver getInst]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { flow_fail "the clock gate [$gate getName] drives [llength $loads] pins, not its macro alone" }
  set clock_pin [$gate findITerm CLK]
  dict set macro_gates $gate [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "Clock tree: [dict size $macro_gates] macro clock gates taken off the root"

# Size up the clock gates so that each one drives its own leaf buffers
# The ICGx1 of the RTL needs a buffer of the tree behind it, one level more on every gated branch.
# The gates come from placement FIRM on their via stacks; they are placed by the rule again after the tree.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus PLACED
  if {[$inst getMaster] eq $gate_master} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "Clock tree: $gates clock gates sized to $::env(CLOCK_GATE_CELL)"

# Buffer the input ports that still meet logic
# Placement buffers no clock port and no port under case analysis, such as the scan inputs.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  set bare [lmap iterm [$net getITerms] { expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
  if {![llength $bare]} continue
  set cell [expr {[$port getName] in $::env(CLOCK_PORTS) ? $::env(CLOCK_PORT_BUFFER) : $::env(PORT_BUFFER)}]
  insert_buffer -net [$net getName] -buffer_cell $cell
  puts "Clock tree: [$port getName] buffered with $cell"
}
detailed_placement

# Place each test clock mux and the buffer ahead of it at its clock port
# The tree then starts at the port and buffers its own trunk, where a long bare wire would lead to a mux in the middle.
set core [$block getCoreArea]
set inset [expr {round($::env(CLOCK_MUX_INSET) * [$block getDbUnitsPerMicron])}]
foreach port $::env(CLOCK_MUX_PORTS) {
  set cells [clock_port_cells $port]
  if {[string match BUF* [[[lindex $cells end] getMaster] getName]]} { flow_fail "no clock mux found behind $port" }
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "Clock tree: [join [lmap cell $cells { $cell getName }] {, }] placed at the $port port"
}
detailed_placement

# Build the dfi_clk and hclk trees from the outputs of the test clock muxes
# The nets from the clock ports to the muxes are left out: a tree there only adds levels ahead of the muxes.
set port_nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend port_nets [[[$block findBTerm $port] getNet] getName]
  foreach cell [clock_port_cells $port] {
    if {[string match BUF* [[$cell getMaster] getName]]} { lappend port_nets [[[$cell findITerm Y] getNet] getName] }
  }
}
set_cts_config -skip_nets $port_nets
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Find the leaf nets of the ungated tree below a root net
proc ungated_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE" && [string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        } elseif {[string match SDF* [$master getName]]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves $net }
    }
    set front $next
  }
  return $leaves
}

# Hang each macro's clock gate beside the nearest leaf buffer of its register tree, in the place of a leaf buffer
# The gate shares the leaf buffer's input, so that the macro sees the latency of the registers around it without
# loading their leaf net, and the gate adds no level to the macro's clock path.
set dbu [$block getDbUnitsPerMicron]
foreach {gate macro_root} $macro_gates {
  lassign $macro_root inst root
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [ungated_leaves $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no register leaf below [$root getName] for [$inst getName]" }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set offset [expr {round(2 * $dbu)}]
  $gate setLocation [expr {$x - $offset}] $y
  $gate setPlacementStatus PLACED
  puts [format "Clock tree: %s gated by %s beside %s, %.1f um from it" [$inst getName] [$gate getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Put the large tree buffers and the clock gates that drive leaves on their rails' via stacks
place_clock_drivers
detailed_placement
global_connect

# Time with the tree and port budgets from its mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Delay the shorter tree at its root until both trees have the same mean arrival at SS
# In shift, scan_clk reaches both trees, and its port budgets count from their common mean arrival.
lassign $::env(BALANCED_CLOCKS) long_clock short_clock
set root [[[[lindex [clock_port_cells $short_clock] end] findITerm Y] getNet] getName]
for {set step 0} {$step < $::env(BALANCE_BUFFERS)} {incr step} {
  set gap [expr {[mean_clock_arrival $long_clock SS] - [mean_clock_arrival $short_clock SS]}]
  puts [format "Clock tree: %s is %.1f ps ahead of %s at SS" $short_clock $gap $long_clock]
  if {$gap < $::env(BALANCE_TOLERANCE)} break
  insert_buffer -net $root -buffer_cell $::env(BALANCE_BUFFER) -buffer_name ${short_clock}_delay
  detailed_placement
  estimate_parasitics -placement
}
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew_tree.rpt
report_checks -path_delay max -digits 1 > $stage_dir/setup_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners in both modes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold with margin, with the delay cells freed for this repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)

# Legalize
detailed_placement
check_placement -verbose
check_clock_drivers
estimate_parasitics -placement

# Check and save
global_connect
check_constrained
check_macros
check_supplies
write_db $stage_dir/rre.odb
write_def $stage_dir/rre.def
write_verilog $stage_dir/rre.v
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
