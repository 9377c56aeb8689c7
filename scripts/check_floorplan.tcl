# rre floorplan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)
set failures 0

# Print one check and count a miss
proc check_item {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts "Checking $::env(DEF): core $core_width x $core_height um"

# Outline
set aspect [expr {$core_height / $core_width}]
check_item [expr {abs($aspect - 1.6) <= 0.02}] [format "core aspect ratio %.3f is 1.6 within 0.02" $aspect]
check_item [expr {$::env(CORE_UTILIZATION) == 52}] "flow utilization setting is $::env(CORE_UTILIZATION)%, target 52%"

# Frozen outline: the core that 52% utilization of the frozen RTL gave
set frozen_width 121.284
set frozen_height 193.860
check_item [expr {abs($core_width - $frozen_width) <= 0.001 && abs($core_height - $frozen_height) <= 0.001}] \
  [format "core %.3f x %.3f um is the frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]

# Utilization: cells that synthesis gave, taps and macros over the core
set used 0.0
set added 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] eq "TIMING"} {
    incr added
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set utilization [expr {100.0 * $used / $core_width / $core_height}]
# The RTL changes after the freeze fill the frozen core further, up to the
# ceiling that the plan derives from the routed layouts
set utilization_ceiling 62.0
check_item [expr {$utilization <= $utilization_ceiling}] \
  [format "utilization %.2f%% is at most %.1f%% (%d cells added by repair left out, spare cells of %.1f um2 counted)" \
    $utilization $utilization_ceiling $added $spare_area]

# Macros: orientation and place by half, halos, and free channels in front of the pins
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
check_item [expr {[llength $macros] == 14}] "[llength $macros] macros, 14 expected"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[string match *u_subch_a* $name]} {
    set expected {R0 1}
  } elseif {[string match *u_subch_b* $name]} {
    set expected {MX 0}
  } else {
    check_item 0 "$name belongs to neither subchannel"
    continue
  }
  lassign $expected orientation north
  set in_north [expr {[$box yMin] >= $centre_y}]
  set in_south [expr {[$box yMax] <= $centre_y}]
  set in_half [expr {$north ? $in_north : $in_south}]
  check_item [expr {[$macro getOrient] eq $orientation && $in_half}] \
    "$name is $orientation in the [expr {$north ? {north} : {south}}] half ([$macro getOrient])"

  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    check_item 0 "$name has a halo"
    continue
  }
  set halo_x [expr {double([$halo xMin]) / $dbu}]
  set halo_y [expr {double([$halo yMin]) / $dbu}]
  lassign $::env(MACRO_PLACE_HALO) want_x want_y
  check_item [expr {$halo_x >= $want_x && $halo_y >= $want_y}] "$name has a halo of $halo_x x $halo_y um, at least $want_x x $want_y"

  # Keep cells out of the halo
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr intruders }
  }
  check_item [expr {$intruders == 0}] "$name keeps its halo free of cells ($intruders inside)"

  # Leave a placement channel in front of the pins on the west edge
  set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
  set front_x0 [expr {$x0 - $channel}]
  set blocked [expr {$front_x0 < [$core xMin]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $front_x0 && [$other_box xMin] < $x0 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      set blocked 1
    }
  }
  check_item [expr {!$blocked}] "$name has a free channel of $::env(MACRO_CHANNEL) um in front of its pins"
}

# Window macros stand in two columns of three in each half
foreach subchannel {a b} {
  set columns {}
  foreach macro $macros {
    if {[string match *u_subch_${subchannel}* [$macro getName]] && [[$macro getMaster] getName] eq "fakeram7_128x64"} {
      dict incr columns [[$macro getBBox] xMin]
    }
  }
  check_item [expr {[lsort [dict values $columns]] eq {3 3}}] "subchannel $subchannel window macros stand in two columns of three"
}

# Pin sides and layers by port prefix
set rules {
  {dfi_a_* left north {M4 M6}}
  {dfi_b_* left south {M4 M6}}
  {{dfi_clk dfi_rst_n} left any {M4 M6}}
  {sch_a_* right north {M4 M6}}
  {sch_b_* right south {M4 M6}}
  {{h* err_irq scan_* test_mode} top any {M5 M7}}
}
foreach rule $rules {
  lassign $rule patterns side half layers
  set count 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    set pin [lindex [$bterm getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set on_side [switch $side {
      left { expr {$x <= [$core xMin]} }
      right { expr {$x >= [$core xMax]} }
      top { expr {$y >= [$core yMax]} }
    }]
    set on_half [switch $half {
      north { expr {$y >= $centre_y} }
      south { expr {$y <= $centre_y} }
      any { expr {1} }
    }]
    if {!$on_side || !$on_half || $layer ni $layers} { lappend misplaced "$name ($layer)" }
  }
  set example [expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]
  check_item [expr {$count > 0 && ![llength $misplaced]}] \
    "$count pins of $patterns on the $side edge, $half half, on [join $layers /] ([llength $misplaced] misplaced$example)"
}

# Routing layers: signals on M1 to M7, supply straps on M8 and M9
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lowest [lsearch $layer_order $::env(MIN_ROUTING_LAYER)]
set highest [lsearch $layer_order $::env(MAX_ROUTING_LAYER)]
check_item [expr {$lowest >= 0 && $highest == 6}] \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) lie in M1 to M7 and reach M7"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$shape getTechLayer] getName] in {M8 M9}} { lappend high_pins [$bterm getName] }
}
check_item [expr {![llength $high_pins]}] "no signal pin above M7 ([llength $high_pins] found)"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict incr layers [[$wire getTechLayer] getName] }
    }
  }
  set straps [expr {[dict exists $layers M8] && [dict exists $layers M9]}]
  check_item $straps "$net has straps on M8 and M9 ([join [lsort [dict keys $layers]] {, }])"
}

# Name the functional clock port that reaches a net, through buffers, clock gates and the clock muxes
proc clock_port {net} {
  if {[info exists ::clock_of($net)]} { return $::clock_of($net) }
  set ::clock_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {dfi_clk hclk}} { set found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[string match ICG* [[$driver getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
      set port [clock_port [$input getNet]]
      if {$port ne ""} { set found $port }
    }
  }
  set ::clock_of($net) $found
  return $found
}

# Follow a scan net through buffers and inverters to the scan inputs and output ports that it reaches
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[llength $inputs] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return $found
}

# Collect the flops within a few gates before a pin
proc flops_before {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return {} }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[flops_before $input [expr {$depth - 1}]] }
    }
  }
  return $found
}

# Scan chains: one per port, each in one clock domain, none ending on a synchronizer's first stage
set chain_count [expr {$::env(SCAN_CHAINS_DFI) + $::env(SCAN_CHAINS_HCLK)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $::env(SCAN_CHAINS_DFI) ? "dfi_clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last {}
  set end {}
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    set flops [lmap load $loads { expr {[string match scan_out* $load] ? [continue] : $load} }]
    set ports [lmap load $loads { expr {[string match scan_out* $load] ? $load : [continue]} }]
    if {[llength $flops] != 1} {
      set end $ports
      break
    }
    set last [lindex $flops 0]
    incr length
    dict incr domains [clock_port [[$last findITerm CLK] getNet]]
    set net [[$last findITerm QN] getNet]
  }
  check_item [expr {$length > 0 && $end eq [list "scan_out\[$chain\]"]}] \
    "scan chain $chain runs from scan_in\[$chain\] to [join $end] through $length flops"
  check_item [expr {[dict keys $domains] eq [list $expected]}] \
    "scan chain $chain stays in $expected ([join $domains { }])"
  set other [expr {$expected eq "dfi_clk" ? "hclk" : "dfi_clk"}]
  set foreign 0
  set own 0
  if {$last ne ""} {
    foreach flop [flops_before [$last findITerm D] 4] {
      set port [clock_port [[$flop findITerm CLK] getNet]]
      if {$port eq $other} { incr foreign } elseif {$port eq $expected} { incr own }
    }
  }
  check_item [expr {!($foreign && !$own)}] "scan chain $chain does not end on a synchronizer's first stage"
}

# Every scan flop on a chain, the spare flops aside
# Spare flops wait, tied, for a metal-only change, and stay off the chains.
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && [incr length] < 100000} {
    set flops [lmap load [scan_loads $net] { expr {[string match scan_out* $load] ? [continue] : $load} }]
    if {[llength $flops] != 1} break
    incr on_chains
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
check_item [expr {$on_chains == $scan_flops}] \
  "$on_chains of $scan_flops scan flops lie on the chains ($spare_flops spare flops left off: tied spares for a metal-only change)"

# Clock drivers: every large clock buffer and every clock gate that drives a leaf stands within reach of a via stack
# to M5 on each rail of its row and away from row ends beside macro halos (flow/clock_drivers.tcl)
source $flow_dir/clock_drivers.tcl
set drivers [clock_driver_cells $block]
set faults [clock_driver_faults $block]
foreach fault $faults { check_item 0 "clock driver [[lindex $fault 0] getName]: [lindex $fault 1]" }
check_item [expr {[llength $drivers] > 0 && ![llength $faults]}] \
  [format "%d clock drivers stand within %.1f um of a via stack on each rail and %.1f um from row ends beside halos (%d do not)" \
    [llength $drivers] $::env(CLOCK_DRIVER_REACH) $::env(CLOCK_DRIVER_END_GAP) [llength $faults]]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
