# rre floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from utilization, counting the taps of a first estimate
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$width * $aspect / $row_height}]
  set taps [expr {$rows * (2 + $width / (2.0 * $::env(TAPCELL_DISTANCE)))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
if {[llength $::env(CORE_AREA)]} {
  lassign $::env(CORE_AREA) core_width core_height
  puts "Floorplan: core fixed at $core_width x $core_height um"
} else {
  set core_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {2 * round($core_width * $aspect / $row_height / 2) * $row_height}]
  puts "Floorplan: core computed as $core_width x $core_height um"
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, about %.0f taps" $cell_area $macro_area $taps]

# Initialize the die and the rows
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Find the macros of each subchannel
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place the window macros in two columns of three beside the DFI band, pins facing west
# The north half holds subchannel A in R0; subchannel B is its mirror image in MX about the centre line.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set column_x [list [expr {$core_x0 + $::env(DFI_BAND_DEPTH) + $::env(MACRO_CHANNEL) + $halo_x}]]
set window_master [[ord::get_db] findMaster fakeram7_128x64]
set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_height [expr {double([$window_master getHeight]) / $dbu}]
lappend column_x [expr {[lindex $column_x 0] + $window_width + 2 * $halo_x + $::env(MACRO_CHANNEL)}]
# Stand the macros of a column a little apart, since pins lie on their top and bottom corners.
set stack_pitch [expr {$window_height + $::env(MACRO_STACK_GAP)}]
set stack_offset [expr {($centre_y - $core_y0 - 3 * $window_height - 2 * $::env(MACRO_STACK_GAP)) / 2.0}]
foreach subchannel {a b} {
  set windows [concat [find_macros fakeram7_128x64 "*u_subch_${subchannel}*u_cmd_window*u_macro"] \
                      [find_macros fakeram7_128x64 "*u_subch_${subchannel}*u_wdata_window*u_macro"]]
  if {[llength $windows] != 6} { flow_fail "subchannel $subchannel has [llength $windows] window macros, not 6" }
  foreach macro $windows slot {0 1 2 3 4 5} {
    set x [lindex $column_x [expr {$slot / 3}]]
    set offset [expr {$stack_offset + ($slot % 3) * $stack_pitch}]
    if {$subchannel eq "a"} {
      place_macro -macro_name [$macro getName] -orientation R0 \
        -location [list $x [expr {$core_y1 - $offset - $window_height}]]
    } else {
      place_macro -macro_name [$macro getName] -orientation MX -location [list $x [expr {$core_y0 + $offset}]]
    }
  }

  # Place the checkpoint macro in the centre of its half, beside the open-row table
  set checkpoints [find_macros fakeram7_64x28 "*u_subch_${subchannel}*u_open_rows*u_macro"]
  if {[llength $checkpoints] != 1} { flow_fail "subchannel $subchannel has [llength $checkpoints] checkpoint macros, not 1" }
  set checkpoint [lindex $checkpoints 0]
  set checkpoint_height [expr {double([[$checkpoint getMaster] getHeight]) / $dbu}]
  set x [expr {[lindex $column_x 1] + $window_width + 2 * $halo_x + $::env(MACRO_CHANNEL)}]
  set y [expr {($centre_y + $core_y1) / 2.0 - $checkpoint_height / 2.0}]
  if {$subchannel eq "a"} {
    place_macro -macro_name [$checkpoint getName] -orientation R0 -location [list $x $y]
  } else {
    place_macro -macro_name [$checkpoint getName] -orientation MX \
      -location [list $x [expr {2 * $centre_y - $y - $checkpoint_height}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set dx [expr {round($halo_x * $dbu)}]
    set dy [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $dx $dy $dx $dy
  }
}
check_macros

# Swap flops for scan flops
swap_scan_flops

# Insert taps, cutting rows around the macro halos
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place pins at release 1.0's positions
# The block takes release 1.0's place in the chip floorplan, so every port gets the layer and rectangle that the pin
# table gives, fixed. The table is written from release 1.0's floorplan in database units, which the pins take
# exactly, where place_pin would move them onto its own grid.
set tech [ord::get_db_tech]
set pins_placed 0
set pin_table [open $::env(PIN_TABLE)]
while {[gets $pin_table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign [split $line "\t"] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "the pin table names $name, which is no port of the netlist" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { flow_fail "the pin table gives $name the unknown layer $layer_name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr pins_placed
}
close $pin_table
set port_count [llength [$block getBTerms]]
if {$pins_placed != $port_count} { flow_fail "the pin table places $pins_placed pins of $port_count ports" }
puts "Placed $pins_placed pins from $::env(PIN_TABLE)"

# Build the power grid
source $flow_dir/pdn.tcl

# Check and save
check_macros
check_supplies -floorplanning
write_db $stage_dir/rre.odb
write_def $stage_dir/rre.def

# Report the utilization with the taps as placed
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr tap_count }
}
set used [expr {$cell_area + $macro_area + $tap_count * $tap_area}]
puts [format "Floorplan: utilization %.2f%% with %d taps, core %.3f x %.3f um" \
  [expr {100.0 * $used / $core_width / $core_height}] $tap_count $core_width $core_height]
