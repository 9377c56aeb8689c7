# rre clock driver placement check
# Every large clock buffer and every clock gate that drives a leaf stands within reach of a via stack to M5 on each
# rail of its row and away from row ends beside macro halos, by the rule of flow/clock_drivers.tcl.

source [file join [file dirname [info script]] check_setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow clock_drivers.tcl]
set block [read_layout $::env(DEF)]
set drivers [clock_driver_cells $block]
if {![llength $drivers]} { check_abort "no large clock buffer or leaf clock gate in $::env(DEF)" }
set counts {}
foreach inst $drivers { dict incr counts [[$inst getMaster] getName] }
puts "Clock drivers: [join [lmap {master count} $counts { format {%s %d} $master $count }] {, }]"
set faults [clock_driver_faults $block]
foreach fault $faults { check_result 0 "clock driver [[lindex $fault 0] getName]: [lindex $fault 1]" }
check_result [expr {![llength $faults]}] \
  [format "%d clock drivers stand within %.1f um of a via stack on each rail and %.1f um from row ends beside halos (%d do not)" \
    [llength $drivers] $::env(CLOCK_DRIVER_REACH) $::env(CLOCK_DRIVER_END_GAP) [llength $faults]]
check_exit "check_clock_drivers"
