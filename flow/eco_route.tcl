# Scratch route of the touched nets

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/eco_common.tcl

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Read the patched DEF in a session of its own, because the router can't hold wiring taken from the database
eco_read_lefs
read_def $stage_dir/patched.def
set block [ord::get_db_block]
set touched [eco_read_names $stage_dir/touched.txt]

# Hold every other signal net as special wiring of the same shapes
# The router would otherwise move neighbours and clock trunks of a routed layout.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[lsearch -exact $touched [$net getName]] >= 0} {
    if {[$net getWire] ne "NULL"} { flow_fail "touched net [$net getName] still has wiring" }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set via_box [$via getBBox]
        } else {
          set via_box [$via getBBox]
        }
        set x [expr {[$box xMin] - [$via_box xMin]}]
        set y [expr {[$box yMin] - [$via_box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring with $shapes shapes, [llength $touched] nets to route"

# Route the touched nets on the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check that every touched net with two pins or more has wiring
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} { flow_fail "touched nets left without wiring: [join $unrouted {, }]" }

# Write the scratch DEF, whose touched nets the splice takes
write_def $stage_dir/scratch.def
puts "ECO: scratch routing written"
