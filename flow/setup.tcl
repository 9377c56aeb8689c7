# rre design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl
source $flow_dir/clock_drivers.tcl

set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Read Liberty of each corner, SS alone by default, macros last
# The SRAMs have a typical view only, which stands in every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} { define_corners {*}$corners }
set liberty_files {}
foreach corner $corners {
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    }
  }
  foreach macro $::env(MACROS) {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file $files {
    read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $file
  }
  dict set liberty_files $corner $files
}

# Load the netlist or the previous stage
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Read constraints of each mode, the mode of SDC_FILE alone by default
# Each mode after the first gets scenes of its own at every corner. Its SDC is read again once they exist, so that
# its port budgets count from the mean arrival of its own clock.
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
  set mode_files $::env(SDC_FILES)
  dict set mode_scenes [lindex $modes 0] $corners
  foreach mode $modes file $mode_files {
    read_constraints $file $mode
  }
  foreach mode [lrange $modes 1 end] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty_files $corner]
      dict lappend mode_scenes $mode ${mode}_$corner
    }
  }
} else {
  set modes {}
  set mode_files {}
  set mode_scenes [dict create {} [lmap scene [sta::scenes] { $scene name }]]
}
read_modes
source $platform/setRC.tcl
