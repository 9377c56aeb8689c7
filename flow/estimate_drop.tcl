# rre drop estimate before routing
#
# Estimates each cell's power on a placed database at the typical corner, with wires estimated from placement and the
# switching activity of an earlier sign-off's workload where its pin names still match, and the static drop of each
# rail from the bump sites of the sign-off configuration. It writes power/instances.tsv and ir/NET.voltage.csv in the
# sign-off's formats, so that scripts/drop_peaks.py and scripts/power_breakdown.py read them as they read a sign-off's.
# Inputs: LOAD_DB, STAGE_DIR, ACTIVITY (an activity.tcl of a sign-off run, or empty), ESTIMATE_INPUTS (a Tcl file of
# scripts/estimate_inputs.py: the dict sources of each rail's source points, layer and x y in um, and macro_mw, the
# mW that the sign-off configuration adds to each macro), SUPPLY_VOLTS and IR_LAYER_OHMS.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir/power $stage_dir/ir

# Power at the typical corner with wires from placement
estimate_parasitics -placement
set annotated 0
if {$::env(ACTIVITY) ne ""} {
  if {![file exists $::env(ACTIVITY)]} { flow_fail "no activity file $::env(ACTIVITY)" }
  namespace eval ::so {}
  # The file sets each pin's toggle density and duty by the timer's own commands; those of this flow's timer take
  # the same figures as options.
  if {[info commands ::sta::set_power_pin_activity] eq ""} {
    # Densities are in transitions a second, and the option takes them per time unit of the commands.
    set ::time_scale [sta::unit_scale time]
    proc ::sta::set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * $::time_scale}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * $::time_scale}] -duty $duty
    }
  }
  source $::env(ACTIVITY)
  set annotated [array size ::so::activity]
}
source $::env(ESTIMATE_INPUTS)
set table [open $stage_dir/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set watts {}
set total 0.0
set negative 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  # The timer can give a cell a negative internal power of a few fW; it counts as none here.
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[lindex $power 0] < 0} {
    lset power 3 [expr {[lindex $power 3] - [lindex $power 0]}]
    lset power 0 0.0
    incr negative
  }
  puts $table [join [list $name $cell {*}$power] \t]
  set w [lindex $power 3]
  if {[dict exists $macro_mw $cell]} { set w [expr {$w + [dict get $macro_mw $cell] * 1e-3}] }
  dict set watts $name $w
  set total [expr {$total + $w}]
}
close $table
puts [format "Drop estimate: %.2f mW in all, pin activities of %d names from %s, %d negative internal powers taken as 0" \
  [expr {$total * 1e3}] $annotated [expr {$::env(ACTIVITY) eq "" ? "no earlier run" : $::env(ACTIVITY)}] $negative]

# Layer resistances of the kit's extraction rules, as the sign-off's drop analysis takes them
foreach {layer ohms} $::env(IR_LAYER_OHMS) { [$tech findLayer $layer] setResistance $ohms }
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY_VOLTS) }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} { set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name] }
}

# Feed each rail at its bump sites alone, then analyse it
foreach rail $::env(ESTIMATE_RAILS) {
  set net [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $sources $rail] {
    lassign $source layer x y
    set x0 [expr {round(($x - 1.0) * $dbu)}]
    set y0 [expr {round(($y - 1.0) * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + 2 * $dbu}] [expr {$y0 + 2 * $dbu}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $rail -voltage_file $stage_dir/ir/$rail.voltage.csv
}
write_def $stage_dir/estimate.def
