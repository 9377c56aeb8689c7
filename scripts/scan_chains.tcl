# rre scan chain trace

source [file join [file dirname [info script]] check_setup.tcl]
read_corner TT
set block [read_netlist $::env(NETLIST) $::env(TOP)]

# Tell from Liberty whether a master is a buffer, an inverter or neither
proc cell_kind {master} {
  if {![info exists ::cell_kind($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set ::cell_kind($master) other
    if {$cell ne "" && [get_property $cell is_buffer]} { set ::cell_kind($master) buffer }
    if {$cell ne "" && [get_property $cell is_inverter]} { set ::cell_kind($master) inverter }
  }
  return $::cell_kind($master)
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
# Each result is the flop or output port and whether the way there inverts.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
      continue
    }
    switch [cell_kind $master] {
      buffer { set through $inverted }
      inverter { set through [expr {!$inverted}] }
      default continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] $through]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

# Walk each chain from its scan input to its scan output
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set chain_count [llength [lsearch -all -glob $ports "scan_in*"]]
if {$chain_count == 0} { check_abort "$::env(NETLIST) has no scan input" }
set plusargs [list "+scan_chains=$chain_count"]
set visited {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { check_abort "scan_in\[$chain\] is not connected" }
  set net [$input getNet]
  set length 0
  set inversions 0
  set end ""
  while 1 {
    set found [scan_loads $net 0]
    if {[llength $found] != 1} {
      check_result 0 "scan chain $chain breaks after $length flops: net [$net getName] reaches [llength $found] scan inputs or outputs"
      break
    }
    lassign [lindex $found 0] next inverted
    incr inversions $inverted
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict exists $visited $next]} {
      check_result 0 "scan chain $chain meets [$next getName] a second time"
      break
    }
    dict set visited $next $chain
    incr length
    set outputs [lmap iterm [$next getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      check_result 0 "scan chain $chain ends at [$next getName], whose output is not connected"
      break
    }
    if {[[[lindex $outputs 0] getMTerm] getName] eq "QN"} { incr inversions }
    set net [[lindex $outputs 0] getNet]
  }
  if {$end eq ""} continue
  set invert [expr {$inversions % 2}]
  check_result [expr {$end eq "scan_out\[$chain\]" && $length > 0}] \
    "scan chain $chain runs from scan_in\[$chain\] to $end through $length flops, [expr {$invert ? {inverting} : {not inverting}}]"
  lappend plusargs "+scan_length$chain=$length" "+scan_invert$chain=$invert"
  incr total $length
}

# Check that every scan flop lies on a chain, the spare flops aside
# Spare flops wait, tied, for a metal-only change, and stay off the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
check_result [expr {$total == $scan_flops}] "$total of $scan_flops scan flops lie on the chains"
puts "$spare_flops spare flops left off the chains: tied spares for a metal-only change"

# Write the chains for the testbench
if {!$::check_failures} {
  set file [open $::env(PLUSARGS) w]
  puts $file [join $plusargs \n]
  close $file
  puts "Chains written to $::env(PLUSARGS)"
}
check_exit scan_chains
