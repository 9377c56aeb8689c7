# rre scan insertion

# Name the scan flop that can replace a flop, or nothing
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return {}
}

# Replace every flop that has a twin by its scan flop, keeping name, place and nets
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr count
  }
  puts "Scan: $count flops replaced by scan flops"
}

# Find the flops that capture from the other clock with no scan flop of their own domain in their input cone
# A flop behind a clock gate counts the cone of the gate's enable too: a register that loads the other clock's word
# only when a gate enabled from its own domain passes an edge is qualified, not a synchronizer.
proc scan_first_stages {from_clock to_clock own_domain} {
  set found {}
  set ends [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set flop [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $own_domain $flop]} continue
    set cone [list $pin]
    set gate [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      lappend cone [sta::db_to_sta_pin [[$gate getInst] findITerm ENA]]
    }
    set own_sources 0
    foreach source [get_fanin -to $cone -flat -startpoints_only] {
      if {[dict exists $own_domain [sta::sta_to_db_inst [$source instance]]]} { incr own_sources }
    }
    if {!$own_sources} { dict set found $flop 1 }
  }
  return $found
}

# Find every flop of a domain that captures from the other clock, qualified or not
proc scan_crossings {from_clock to_clock own_domain} {
  set found {}
  set ends [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set flop [sta::sta_to_db_inst [[get_property $end endpoint] instance]]
    if {[dict exists $own_domain $flop]} { dict set found $flop 1 }
  }
  return $found
}

# Follow a flop's output forward through gates of one load each to the one flop that it feeds
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  set found {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {[string match SDF* [[$load getMaster] getName]]} {
      if {[[[lindex $loads 0] getMTerm] getName] eq "D"} { set found $load }
      break
    }
    set outputs [lmap iterm [$load getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} break
    set net [[lindex $outputs 0] getNet]
  }
  return $found
}

# Order flops by location into chains, a synchronizer's first stage always followed by its second. No chain ends on
# a flop that captures from the other clock: where the snake would, the nearest unit before it that ends on another
# flop moves to the end, so that the bit at the scan output never comes from a crossing.
proc scan_chains {flops synchronizers crossings count} {
  set first_stages {}
  set second_stages {}
  foreach flop [dict keys $synchronizers] {
    set next [scan_successor $flop]
    if {$next eq ""} { flow_fail "synchronizer stage [$flop getName] has no single second stage" }
    dict set first_stages $flop $next
    dict set second_stages $next 1
  }
  puts "Scan: [dict size $first_stages] synchronizer first stages kept ahead of their second stage"

  set units {}
  foreach flop $flops {
    if {[dict exists $second_stages $flop]} continue
    lassign [$flop getLocation] x y
    set members [expr {[dict exists $first_stages $flop] ? [list $flop [dict get $first_stages $flop]] : [list $flop]}]
    lappend units [list $x $y $members]
  }

  # Cut the die into bands of equal flop count, north first, and snake through each band
  set units [lsort -integer -decreasing -index 1 $units]
  set per_chain [expr {int(ceil(double([llength $units]) / $count))}]
  set row_height [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set rows {}
    foreach unit $band { dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit }
    set snake {}
    set west_to_east 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set direction [expr {$west_to_east ? "-increasing" : "-decreasing"}]
      lappend snake {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
      set west_to_east [expr {!$west_to_east}]
    }
    set last [expr {[llength $snake] - 1}]
    set move $last
    while {$move >= 0 && [dict exists $crossings [lindex [lindex $snake $move 2] end]]} { incr move -1 }
    if {$move < 0} { flow_fail "a scan chain holds only flops that capture from the other clock" }
    if {$move != $last} {
      puts "Scan: [[lindex [lindex $snake $move 2] end] getName] moves to the end of its chain, past [expr {$last - $move}]\
        flops that capture from the other clock"
      set snake [concat [lreplace $snake $move $move] [list [lindex $snake $move]]]
    }
    set order {}
    foreach unit $snake { lappend order {*}[lindex $unit 2] }
    lappend chains $order
  }
  return $chains
}

# Connect one chain from its scan input port to its scan output port
proc stitch_chain {flops input output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # Move the scan output from its tie cell to the last flop, removing the tie if nothing else reads it
  set port [$block findBTerm $output]
  set tied [$port getNet]
  $port disconnect
  set readers [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $readers] && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
  $port connect $net
}

# Stitch the chains of each clock domain by location
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains {}
  set clocked 0
  foreach clock {dfi_clk hclk} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} { dict set flops $inst 1 }
    }
    dict set domains $clock $flops
    incr clocked [dict size $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$scan_flops != $clocked} { flow_fail "[expr {$scan_flops - $clocked}] scan flops are in neither clock domain" }

  set dfi_flops [dict get $domains dfi_clk]
  set hclk_flops [dict get $domains hclk]
  set dfi_chains [scan_chains [dict keys $dfi_flops] [scan_first_stages hclk dfi_clk $dfi_flops] \
    [scan_crossings hclk dfi_clk $dfi_flops] $::env(SCAN_CHAINS_DFI)]
  set hclk_chains [scan_chains [dict keys $hclk_flops] [scan_first_stages dfi_clk hclk $hclk_flops] \
    [scan_crossings dfi_clk hclk $hclk_flops] $::env(SCAN_CHAINS_HCLK)]

  set chain 0
  foreach flops [concat $dfi_chains $hclk_chains] {
    stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "Scan: chain $chain has [llength $flops] flops"
    incr chain
  }
}
