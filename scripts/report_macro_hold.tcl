# rre hold at the macros' input pins

source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CORNER)
read_corner $corner
set block [read_layout $::env(DEF)]
read_mode $::env(SDC) 1
load_parasitics $block
set margin_limit $::env(MACRO_HOLD_WATCH)

# Collect every data, address and enable pin of every macro, by kind
set kinds {}
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq $::env(MACRO_CLOCK_PIN)} continue
    # A pin tied to a constant has no hold check, and is counted apart
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
      continue
    }
    set kind [expr {[string match addr_in* $name] ? "address" : [string match wd_in* $name] ? "data" : "enable"}]
    dict lappend kinds $kind [sta::db_to_sta_pin $iterm]
  }
}
if {![dict size $kinds]} { check_abort "no macro input pin in $::env(DEF)" }

# Worst hold slack of each pin
set report [open $::env(REPORT) w]
puts $report "Hold at $corner on the macros' input pins, $::env(DEF), [file tail $::env(SDC)]"
puts $report [format "%-8s %6s %10s %10s %8s  %s" kind pins "worst ps" "median ps" "< $margin_limit ps" "worst pin"]
set all_worst {}
dict for {kind pins} $kinds {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { check_abort "no hold check at [get_full_name $pin]" }
    lappend slacks [list $slack [get_full_name $pin]]
  }
  set slacks [lsort -real -index 0 $slacks]
  set low [llength [lmap entry $slacks { expr {[lindex $entry 0] < $margin_limit ? 1 : [continue]} }]]
  set median [lindex $slacks [expr {[llength $slacks] / 2}] 0]
  lassign [lindex $slacks 0] worst pin
  puts $report [format "%-8s %6d %10.1f %10.1f %8d  %s" $kind [llength $pins] $worst $median $low $pin]
  lappend all_worst $worst
  check_result [expr {$worst >= 0.0}] [format "hold at %s on %d macro %s pins, worst %.1f ps at %s, %d below %s ps" \
    $corner [llength $pins] $kind $worst $pin $low $margin_limit]
}
puts $report "$tied pins tied to a constant, without a hold check"
close $report
puts "Report written to $::env(REPORT)"
check_exit "report_macro_hold"
