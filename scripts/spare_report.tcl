# rre spare cell report

source [file join [file dirname [info script]] check_setup.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
set block [read_layout $::env(DEF)]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Group the spare cells by island
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} { dict lappend islands $island $inst }
}
if {![dict size $islands]} { check_abort "$::env(DEF) holds no spare cell" }

set report [open $::env(REPORT) w]
puts $report "Spare cells of $::env(DEF)"
puts $report ""
puts $report "Every spare input is tied to its island's spare_NNN_high or spare_NNN_low net and every output is open."
puts $report "The flip-flops are sinks of the clock tree named in the island's line, with D, SI and SE tied low."
puts $report "Places are lower left corners in um."

# One block of lines for each island
set cells 0
foreach island [lsort [dict keys $islands]] {
  set members [dict get $islands $island]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set clocks {}
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set port [spare_clock_port [$clock_pin getNet]]
      dict set clocks [expr {$port eq "" ? "none" : $port}] 1
    }
  }
  puts $report ""
  puts $report [format "%s  box (%s, %s) to (%s, %s)  clock %s" $island [microns $x0] [microns $y0] [microns $x1] \
    [microns $y1] [join [dict keys $clocks] /]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    lassign [$inst getLocation] x y
    puts $report [format "  %-18s %-22s %9s %9s  %-3s %s" [$inst getName] [[$inst getMaster] getName] [microns $x] \
      [microns $y] [$inst getOrient] [string map {FIRM FIXED} [$inst getPlacementStatus]]]
    incr cells
  }
}

# The revision tie pairs with the tie that each bit is strapped to
puts $report ""
puts $report "Revision ties: move a bit's net from its strapped tie to the other one to invert that bit of the ID."
set byte 0
for {set bit 7} {$bit >= 0} {incr bit -1} {
  set strapped ""
  foreach side {high low} pin {H L} {
    set tie [$block findInst "u_csr/u_revision_$bit/u_tie_$side"]
    if {$tie eq "NULL"} { check_abort "revision bit $bit has no $side tie" }
    set net [[$tie findITerm $pin] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    lassign [$tie getLocation] x y
    puts $report [format "  bit %d %-4s %-30s %9s %9s  net %s, %d loads" $bit $side [$tie getName] [microns $x] \
      [microns $y] [expr {$net eq "NULL" ? "none" : [$net getName]}] $loads]
    if {$loads} { lappend strapped $side }
  }
  if {[llength $strapped] != 1} { check_abort "revision bit $bit is strapped to [llength $strapped] ties" }
  set byte [expr {($byte << 1) | ($strapped eq "high")}]
}
puts $report [format "Revision byte as strapped: 0x%02x" $byte]
close $report
puts [format "Spare report: %d islands, %d cells, revision byte 0x%02x, written to %s" [dict size $islands] $cells \
  $byte $::env(REPORT)]
