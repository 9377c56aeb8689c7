# rre clock tree check

source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CORNER)
read_corner $corner
set block [read_layout $::env(DEF)]
read_mode $::env(SDC) 1
load_parasitics $block

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

# Name the clocks that reach a pin
proc pin_clocks {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# Give the latency of a sink's active edge, midway between early and late
# The midpoint takes the symmetric 5% derates of the constraints out, so the figures are those of the tree.
proc latency {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    check_abort "no $edge arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0 - ($edge eq "fall" ? $::fall_edge : 0.0)}
}

# Collect the register and macro clock pins of one clock with their latency
# Clock gates drive the tree further and are no sinks.
proc clock_sinks {clock} {
  set ::fall_edge [lindex [[lindex [get_clocks $clock] 0] waveform] 1]
  set sinks {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
      }
      if {!$gate} { dict set sinks $pin [list register [latency $pin $edge]] }
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] && $clock in [pin_clocks $pin]} {
        dict set sinks $pin [list macro [latency $pin rise]]
      }
    }
  }
  return $sinks
}

# Find the sinks of the registers on the paths of some ports
proc port_sinks {sinks inputs outputs} {
  set found {}
  set cells {}
  dict for {pin entry} $sinks { dict set cells [get_full_name [$pin instance]] $pin }
  if {[llength $inputs]} {
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
      set name [get_full_name [$end instance]]
      if {[dict exists $cells $name]} { dict set found [dict get $cells $name] 1 }
    }
  }
  if {[llength $outputs]} {
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[dict exists $sinks $start]} { dict set found $start 1 }
    }
  }
  return [dict keys $found]
}

# Count the buffers and inverters of the dfi_clk tree
set tree_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[sta::is_clock $pin] && "dfi_clk" in [pin_clocks $pin]} { incr tree_cells }
  }
}
puts "dfi_clk tree: $tree_cells buffers and inverters"
if {$tree_cells == 0} { check_abort "no clock tree on dfi_clk in $::env(DEF)" }

# Insertion delay and skew of dfi_clk at every register and macro
set sinks [clock_sinks dfi_clk]
set registers 0
set macros 0
set latest {}
set earliest {}
dict for {pin entry} $sinks {
  lassign $entry kind time
  if {$kind eq "macro"} { incr macros } else { incr registers }
  if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $pin $time] }
  if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $pin $time] }
}
if {$registers == 0} { check_abort "dfi_clk reaches no register" }
puts "dfi_clk sinks at $corner: $registers registers, $macros macros"
set macro_times [lmap {pin entry} $sinks { expr {[lindex $entry 0] eq "macro" ? [lindex $entry 1] : [continue]} }]
if {[llength $macro_times]} {
  puts [format "  macros from %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$macro_times] \
    [tcl::mathfunc::max {*}$macro_times] [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]]
}
puts [format "  earliest %.1f ps at %s" [lindex $earliest 1] [get_full_name [lindex $earliest 0]]]
puts [format "  latest   %.1f ps at %s" [lindex $latest 1] [get_full_name [lindex $latest 0]]]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
check_result [expr {$insertion <= $insertion_limit}] \
  [format "dfi_clk insertion delay at %s %.1f ps, limit %.0f ps" $corner $insertion $insertion_limit]
check_result [expr {$skew <= $skew_limit}] [format "dfi_clk skew at %s %.1f ps, limit %.0f ps" $corner $skew $skew_limit]

# Registers on port paths against the mean arrival at the registers of their clock
set interfaces {
  dfi_clk {dfi_a_* dfi_b_* sch_a_* sch_b_*} {dfi_a_* dfi_b_* sch_a_* sch_b_*}
  hclk {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*} {hrdata* hreadyout hresp err_irq}
}
foreach {clock input_names output_names} $interfaces {
  set sinks [clock_sinks $clock]
  set times [lmap {pin entry} $sinks { expr {[lindex $entry 0] eq "register" ? [lindex $entry 1] : [continue]} }]
  if {![llength $times]} { check_abort "$clock reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set inputs [get_ports -filter "direction == input" $input_names]
  set outputs [get_ports -filter "direction == output" $output_names]
  set ports [port_sinks $sinks $inputs $outputs]
  if {![llength $ports]} { check_abort "no register on the port paths of $clock" }
  set worst {}
  set outside 0
  foreach pin $ports {
    set gap [expr {[lindex [dict get $sinks $pin] 1] - $mean}]
    if {abs($gap) > $port_limit} { incr outside }
    if {$worst eq "" || abs($gap) > abs([lindex $worst 1])} { set worst [list $pin $gap] }
  }
  puts [format "%s port registers at %s: %d, mean arrival of %d registers %.1f ps, worst %+.1f ps at %s" \
    $clock $corner [llength $ports] [llength $times] $mean [lindex $worst 1] [get_full_name [lindex $worst 0]]]
  check_result [expr {$outside == 0}] [format "%s port registers within %.0f ps of the mean arrival at %s (worst %+.1f ps, %d outside)" \
    $clock $port_limit $corner [lindex $worst 1] $outside]
}

check_exit "check_clock_tree $corner"
