# rre port slack of the layout or of a timing model

source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner $corner

# Read the flat layout with its parasitics, or the model in a wrapper of its own
if {[info exists ::env(MODEL)]} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(LEF)
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(TOP)_model
  set source "model [file tail $::env(MODEL)] at DDR5-$::env(RRE_GRADE)"
  # The constraints' derates stay on the model's cell. Its clock-to-output arcs are nominal, and with the derates
  # taken off, the outputs came out up to 47 ps kinder than the layout at SS.
  read_mode $::env(SDC) 1
} else {
  set block [read_layout $::env(DEF)]
  set source "layout [file tail $::env(DEF)] at DDR5-$::env(RRE_GRADE)"
  read_mode $::env(SDC) 1
  load_parasitics $block
}

# Name the interface of a port
proc interface {name direction} {
  set side [expr {$direction eq "input" ? "in" : "out"}]
  foreach {group patterns} {
    dfi {dfi_a_* dfi_b_*}
    sch {sch_a_* sch_b_*}
    ahb {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp err_irq}
    scan {scan_in* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return ${group}_$side }
    }
  }
  return ""
}

# Write the setup and hold slack of every interface port
# A port with no check in one side gets a dash there.
set output [open $::env(OUTPUT) w]
puts $output "# $source, mode $mode, corner $corner"
puts $output "port\tinterface\tsetup_ps\thold_ps"
set counted 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set group [interface $name [get_property $port direction]]
  if {$group eq ""} continue
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}]
  }
  puts $output [join [list $name $group {*}$slacks] \t]
  incr counted
}
close $output
puts "Port slack of $counted interface ports from the $source in mode $mode at $corner written to $::env(OUTPUT)"
if {$counted == 0} { check_abort "no interface port in the $source" }
check_exit "time_ports $mode $corner"
