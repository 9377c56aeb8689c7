# rre worst path of each class

source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
read_corner $corner
set block [read_layout $::env(DEF)]
read_mode $::env(SDC) [expr {[info exists ::env(TREE)] ? $::env(TREE) : 1}]
load_parasitics $block

# Sort the cells into macros and registers
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {$cell ni $macros} { lappend registers $cell }
}
if {![llength $macros] || ![llength $registers]} { check_abort "no macros or no registers in $::env(DEF)" }
set register_data [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# Name the ports of each interface
proc ports {direction names} {
  get_ports -quiet -filter "direction == $direction" $names
}
set ahb_names {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp err_irq}

# Crossings between the clocks are bounded for setup and have no hold check
set crossing_modes [expr {$::env(SIDE) eq "max" ? {func} : {}}]

# Classes as start and end of the path, in the order of the report
# Every class must have a path in the modes named after it. In shift the SRAM outputs reach only D pins, which
# have no hold check there.
set classes [list \
  "DFI in"          [list -from [ports input {dfi_a_* dfi_b_*}]] {func} \
  "DFI out"         [list -to [ports output {dfi_a_* dfi_b_*}]] {func} \
  "scheduler in"    [list -from [ports input {sch_a_* sch_b_*}]] {func} \
  "scheduler out"   [list -to [ports output {sch_a_* sch_b_*}]] {func} \
  "AHB in"          [list -from [ports input $ahb_names]] {func} \
  "AHB out"         [list -to [ports output $ahb_names]] {func} \
  "register to register" [list -from $registers -to $register_data] {func shift} \
  "into the SRAMs"  [list -to $macro_inputs] {func shift} \
  "out of the SRAMs" [list -from $macros] {func} \
  "scan in"         [list -from [ports input scan_in*]] {shift} \
  "scan out"        [list -to [ports output scan_out*]] {shift} \
  "crossings to dfi_clk" [list -from [get_clocks -quiet hclk] -to [get_clocks -quiet dfi_clk]] $crossing_modes \
  "crossings to hclk" [list -from [get_clocks -quiet dfi_clk] -to [get_clocks -quiet hclk]] $crossing_modes \
]

# Find the worst path of each class
set check [expr {$side eq "max" ? "setup" : "hold"}]
set rows {}
set missing 0
set detail [open $::env(REPORT).paths w]
foreach {name query needed} $classes {
  if {[lsearch -exact $query {}] >= 0} {
    set paths {}
  } else {
    set paths [find_timing_paths {*}$query -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    lappend rows [list $name "no path" "" ""]
    puts "$name: no $check path in mode $mode"
    if {$mode in $needed} { incr missing }
    continue
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  lappend rows [list $name [format %+.1f $slack] $start $end]
  puts $detail "== $name"
  with_output_to_variable text {report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  puts $detail $text
}
close $detail

# Write the table
set file [open $::env(REPORT) w]
puts $file "Worst $check path of each class, mode $mode, $corner, [file tail $::env(DEF)]"
puts $file ""
puts $file [format "%-22s %10s  %s" class "slack (ps)" "start -> end"]
foreach row $rows {
  lassign $row name slack start end
  puts $file [format "%-22s %10s  %s" $name $slack [expr {$start eq "" ? "" : "$start -> $end"}]]
}
close $file
puts [exec cat $::env(REPORT)]
check_result [expr {$missing == 0}] "every class that mode $mode times has a $check path at $corner ($missing without)"
check_exit "report_path_classes $mode $corner $check"
