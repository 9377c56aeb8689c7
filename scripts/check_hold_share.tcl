# rre hold cell share

source [file join [file dirname [info script]] check_setup.tcl]
set block [read_layout $::env(DEF)]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0

# Sum the area of the standard cells and of the hold cells among them
# Hold cells are every delay cell (HB*xp67) and every cell that hold repair named (hold<N>), whatever its master.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set by_master {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_logic_master $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$master getName]
  if {[regexp {^HB[0-9]+xp67_} $name] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master $name
  }
}
if {$cell_count == 0 || $cell_area <= 0.0} { check_abort "no standard cells in $::env(DEF)" }

# Report the hold cells by master
puts [format "Standard cells: %d, %.1f um2 (macros, taps, fill and spares left out)" $cell_count $cell_area]
puts [format "Spare cells: %d, %.1f um2" $spare_count $spare_area]
puts "Hold cells: $hold_count"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts [format "  %-24s %6d" $name $count]
}

set share [expr {100.0 * $hold_area / $cell_area}]
check_result [expr {$share <= $limit}] [format "hold buffers and delay cells %.2f%% of standard-cell area (%.1f of %.1f um2), limit %.0f%%" \
  $share $hold_area $cell_area $limit]
check_exit check_hold_share
