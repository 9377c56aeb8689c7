# rre power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bump columns
# Each rail has a bump every 50 um, VSS half a pitch from VDD in both directions. The columns are centred on the die
# with every 16 um pad wholly over it, and scripts/bump_sources.py finds them again from the M9 straps.
set bump_pitch 50.0
set bump_pad 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set column_step [expr {$bump_pitch / 2.0}]
set columns [expr {int(($die_width - $bump_pad) / $column_step) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $column_step) / 2.0}]

# Rails, stripes and straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 1.0
# M8 and M9 carry no signals, so their straps are as wide as the kit allows (2 um) at the spacing that width needs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Give the channels between the macro columns M5 straps of their own near each row end
# A row in a channel ends at a macro halo on both sides, and the core straps leave it one via stack to M5 a rail, up to
# 5.2 um from the row end, where the rails are fed from one side alone. A pair of straps about CHANNEL_STRAP_INSET um
# inside each channel edge feeds those ends, and the core grid's connections take them down to the rails and up to M6.
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [expr {double([$box xMin]) / $dbu - $::env(MACRO_ROWS_HALO_X)}] \
    [expr {double([$box xMax]) / $dbu + $::env(MACRO_ROWS_HALO_X)}]]
}
set columns {}
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span x0 x1
  if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
  } else {
    lappend columns [list $x0 $x1]
  }
}
set strap_pair [expr {0.12 + 0.072}]
set channel_straps {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  foreach x [list [expr {[lindex $west 1] + $::env(CHANNEL_STRAP_INSET)}] \
              [expr {[lindex $east 0] - $::env(CHANNEL_STRAP_INSET)}]] {
    lappend channel_straps $x
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $die_width -number_of_straps 1 \
      -offset [expr {$x - $core_x0 - $strap_pair / 2.0}]
  }
}
puts "Grid: channel straps on M5 at x [join [lmap x $channel_straps { format %.2f $x }] {, }] um"

# Put seven M9 straps of one rail under each bump column
# Each rail's group is one stripe command that names its net once a strap, because pdngen drops a strap that stands
# this close to a strap of the same net from another command. The offset places the centre of the first strap.
foreach net {VDD VSS} column {0 1} {
  set centre [expr {$first_column + $column * $column_step - $core_x0}]
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch -offset [expr {$centre - 9.0}] \
    -nets [lrepeat 7 $net]
}

# Join the core layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts and the M8 to M9 cuts wider than pdngen does, which the kit's via spacing rules need.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Own straps over the macros, from their M4 supply pins up to M8
# The macros draw several times the power density of the logic around them, so they get M7 straps of their own. Their
# grid stops 0.1 um short of the rows' halo above and below them, so that the core stripes reach the outer rail of the
# first row there. With equal halos that rail has no via up along the whole macro.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeram7_64x28} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) - 0.1}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
