# Metal-only change final stage

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl

# Check and write the layout, whose fill is the base's
check_placement -verbose
check_constrained
check_macros
check_supplies
write_db $stage_dir/rre.odb
write_def $stage_dir/rre.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage_dir/rre.v

# Extract and report as the final stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/rre.spef
read_spef $stage_dir/rre.spef
read_modes
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl

# Read hold at FF in mode func on each rewired pin, to a register's D pin or through a gate's pin
# A pin on a tie's net carries a constant and has no path. Mode shift is left out because the scan enable holds every
# D pin off there.
set rewired [eco_read_names [file join [file dirname $::env(LOAD_DB)] rewired.txt]]
set block [ord::get_db_block]
set report [open $stage_dir/eco_hold.rpt w]
puts $report "Hold at FF on the pins that the metal-only change rewired (slack in ps)"
set worst {}
foreach name $rewired {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { flow_fail "rewired pin $name is not in the design" }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set tie [expr {[llength $driver] && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name]]}]
  set through [expr {![regexp {/D$} $name]}]
  foreach scene_name [lsearch -all -inline [dict get $mode_scenes [lindex $modes 0]] *FF] {
    set option [expr {$through ? "-through" : "-to"}]
    set paths [find_timing_paths $option $pin -path_delay min -scenes $scene_name]
    if {![llength $paths]} {
      if {!$tie} { flow_fail "rewired pin $name has no hold path in $scene_name" }
      puts $report [format "%-44s %-10s constant (tie)" $name $scene_name]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $report [format "%-44s %-10s %8.1f  at %s" $name $scene_name $slack $end]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}
close $report
if {$worst eq ""} { flow_fail "no rewired pin is timed for hold" }
puts [format "ECO: worst hold at FF through the %d rewired pins %.1f ps (eco_hold.rpt)" [llength $rewired] $worst]
if {$worst < 0} { flow_fail [format "hold fails at FF on a rewired pin by %.1f ps: a spare buffer must add delay" $worst] }
