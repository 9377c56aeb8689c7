# rre SLVT share

source [file join [file dirname [info script]] check_setup.tcl]
set block [read_layout $::env(DEF)]
set limit 25.0

# Count the standard cells by threshold voltage, from the suffix of their master
set counts {R 0 L 0 SL 0}
set total 0
set spares {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_logic_master $master]} continue
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] && [dict exists $spares $vt]} { dict incr spares $vt }
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || ![dict exists $counts $vt]} {
    check_abort "[$inst getName] has a master of no known threshold voltage ([$master getName])"
  }
  dict incr counts $vt
  incr total
}
if {$total == 0} { check_abort "no standard cells in $::env(DEF)" }

# Report the split
puts "Standard cells: $total (macros, taps, fill and spares left out)"
puts "Spare cells: [dict get $spares R] RVT, [dict get $spares L] LVT, [dict get $spares SL] SLVT"
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
check_result [expr {$share <= $limit}] [format "SLVT cells %.2f%% of cells (%d of %d), limit %.0f%%" \
  $share [dict get $counts SL] $total $limit]
check_exit check_slvt_share
