# rre placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Set the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep repairs to combinational cells, without the platform's congested sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHLx* DLLx* ICG*}

# Place once for the locations that order the scan chains
global_placement -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
stitch_scan_chains

# Place again, timing-driven, from those locations
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Add the spare islands and fix the revision ties where their logic now stands
create_spare_islands
place_revision_ties
global_connect

# Check the placed design
check_constrained
check_macros
check_supplies -floorplanning
write_db $stage_dir/global.odb
write_def $stage_dir/global.def

# Buffer ports and repair slew, capacitance and fanout
# Release the test controls meanwhile, because ports under case analysis keep all their loads and scan_en needs a
# buffer tree to every flop.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
repair_design
read_constraints $::env(SDC_FILE)

# Keep the one buffer behind each input port: setup repair of the later stages takes out buffers on its paths, and
# the port would then meet logic directly
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $buffer setDoNotTouch 1
  incr kept
}
puts "Ports: $kept input buffers kept from removal"

# Legalize, then put the clock gates that drive leaves on their rails' via stacks and legalize around them
detailed_placement
place_clock_drivers
detailed_placement
check_placement -verbose
check_clock_drivers

# Tie each spare flop to its island's clock among the registers as they now stand
retie_spare_clocks
estimate_parasitics -placement

# Check and save
check_constrained
check_macros
check_supplies
write_db $stage_dir/rre.odb
write_def $stage_dir/rre.def
write_verilog $stage_dir/rre.v
source $flow_dir/report.tcl
