# rre stage report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time setup and hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_worst_slack -max -digits 1 > $stage_dir/slack.rpt
report_tns -max -digits 1 >> $stage_dir/slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/slack.rpt
report_tns -min -digits 1 >> $stage_dir/slack.rpt

# Take the worst setup and hold slack of each corner
set slack_file [open $stage_dir/slack.rpt a]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach {side word} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} { puts $slack_file [format "worst %s slack %s %.1f" $word $scene $worst] }
  }
}
close $slack_file

# Count cells and area by top-level instance
set counts {}
set areas {}
set cell_area 0.0
set used_area 0.0
set hold_count 0
set hold_area 0.0
set cell_count 0
set slvt_count 0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]

  # Count the spares apart, outside the shares
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }

  # Count hold buffers and delay cells, and SLVT cells
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master getType] eq "CORE"} {
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }

  set unit [lindex [split [string map {\\ {}} [$inst getName]] ./] 0]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set unit taps
  } elseif {![string match u_* $unit]} {
    set unit top
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  if {$unit ne "taps" && ![$master isBlock]} { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Write the summary
set summary [open $stage_dir/summary.rpt w]
puts $summary [string trim [exec cat $stage_dir/slack.rpt]]
puts $summary [format "core %.3f x %.3f um" $core_width $core_height]
puts $summary [format "standard cell area %.1f um2" $cell_area]
puts $summary [format "utilization %.2f %%, spares included" [expr {100.0 * $used_area / $core_width / $core_height}]]
puts $summary [format "hold buffers and delay cells %d, %.1f um2, %.2f %% of standard cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "SLVT cells %d of %d, %.2f %%" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "spare cells %d, %.1f um2, outside the figures above" $spare_count $spare_area]
puts $summary ""
puts $summary [format "%-20s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $summary [format "%-20s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $summary
puts [exec cat $stage_dir/summary.rpt]

# Fail on any spare lost, changed, moved or released
report_spares
