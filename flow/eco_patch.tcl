# Rewire by bit table

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl
source $flow_dir/eco_common.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
eco_read_lefs
read_db $::env(LOAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the base's marks, which the load step sets again on the same objects
set marks [open $stage_dir/marks.tsv w]
set marked_insts 0
set marked_nets 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $marks "inst\t[$inst getName]"; incr marked_insts }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $marks "net\t[$net getName]"; incr marked_nets }
}
close $marks
puts "ECO: the base has $marked_insts instances and $marked_nets nets dont_touch"

set table [eco_read_table $::env(ECO_TABLE)]
set touched {}
set rewired {}
set used {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { flow_fail "no net $name" }
  return $net
}

proc eco_touch {args} {
  foreach net $args {
    if {[lsearch -exact $::touched [$net getName]] < 0} { lappend ::touched [$net getName] }
  }
}

# Move a pin to another net
# Lift the marks on both nets and the cell only while the pin moves, because the database refuses to rewire a marked
# pin.
proc eco_move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set keep [list [$inst isDoNotTouch] [expr {$old eq "NULL" ? 0 : [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} { $old setDoNotTouch 0 }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $keep 0]
  if {$old ne "NULL"} { $old setDoNotTouch [lindex $keep 1] }
  $net setDoNotTouch [lindex $keep 2]
  puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
  if {$old ne "NULL"} { eco_touch $old }
  eco_touch $net
}

# Tell whether a spare cell is free: every input on its island's ties, every output open
proc eco_spare_free {inst island} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${island}_high ${island}_low]} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Find the nearest island to a point with a free cell of each kind asked, as {island {kind inst ...} distance}
proc eco_nearest_island {x y kinds} {
  set block [ord::get_db_block]
  set best {}
  set best_distance {}
  for {set index 0} {1} {incr index} {
    set island [format spare_%03d $index]
    if {[$block findNet ${island}_high] eq "NULL"} break
    set cells {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach kind $kinds {
      foreach suffix [dict get $::eco_spare_kinds $kind] {
        set inst [$block findInst ${island}_$suffix]
        if {$inst eq "NULL"} { flow_fail "island $island lacks $suffix" }
        if {[eco_spare_free $inst $island] && ![dict exists $cells $kind]} { dict set cells $kind $inst }
      }
    }
    if {[dict size $cells] != [llength $kinds]} continue
    foreach inst [dict values $cells] {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    set distance [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $island $cells]
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no island has a free [join $kinds { and }]" }
  return [list {*}$best $best_distance]
}
set eco_spare_kinds {INV {inv0 inv1} NOR2 {nor0 nor1}}

# Move the pins of each row
foreach row $table {
  dict with row {
    if {$kind eq "register"} {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} { flow_fail "no flip-flop $instance" }
      set pin [$inst findITerm D]
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $leaves} {
        flow_fail "$instance/D is not on $leaves"
      }
      set old [$pin getNet]
      if {$takes ne "spare"} {
        eco_move $pin [eco_net $takes]
      } else {
        # D' = D | r: a NOR2 of the old D net and r, and an inverter behind it
        lassign [$inst getLocation] x y
        lassign [eco_nearest_island $x $y {NOR2 INV}] island cells distance
        set nor [dict get $cells NOR2]
        set inv [dict get $cells INV]
        puts [format "ECO: %s takes %s and %s of %s, %.1f um from the flip-flop" $bit [$nor getName] [$inv getName] \
          $island [expr {$distance / $dbu}]]
        set name [string map {[ _ ] {}} $bit]
        set nor_net [odb::dbNet_create $block ${island}_${name}_nor]
        set d_net [odb::dbNet_create $block ${island}_${name}_d]
        eco_move [$nor findITerm A] $old
        eco_move [$nor findITerm B] [eco_net [dict get $::eco_header reset_r]]
        eco_move [$nor findITerm Y] $nor_net
        eco_move [$inv findITerm A] $nor_net
        eco_move [$inv findITerm Y] $d_net
        eco_move $pin $d_net
        foreach net [list $nor_net $d_net] { $net setDoNotTouch 1 }
        foreach spare [list $nor $inv] {
          lappend used [list $bit $island [$spare getName] [[$spare getMaster] getName] {*}[$spare getLocation]]
        }
        lappend rewired "[$nor getName]/A" "[$nor getName]/B" "[$inv getName]/A"
      }
      lappend rewired "$instance/D"
    } elseif {$kind eq "strap"} {
      set from [eco_net $leaves]
      set to [eco_net $takes]
      set loads {}
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {![llength $loads]} { flow_fail "$bit: $leaves has no loads" }
      foreach iterm $loads {
        eco_move $iterm $to
        lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    } else {
      flow_fail "unknown row kind $kind"
    }
  }
}

# Check that the base's marks are back where they were
set lost 0
foreach line [split [string trim [read [set file [open $stage_dir/marks.tsv]]]] \n] {
  lassign [split $line \t] type name
  set object [expr {$type eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL" || ![$object isDoNotTouch]} { incr lost; puts "ECO: mark lost on $type $name" }
}
close $file
if {$lost} { flow_fail "$lost marks of the base were not set again" }

# Drop the wiring of every touched net, which the router lays again whole
set wires 0
foreach name $touched {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO: [llength $touched] nets touched, $wires of them had wiring"
puts "ECO: [llength $used] spare cells used: [join [lmap spare $used { lindex $spare 2 }] {, }]"
report_spares

# Write the touched nets, the rewired pins, the used spares and the patched DEF
set file [open $stage_dir/touched.txt w]
puts $file [join $touched \n]
close $file
set file [open $stage_dir/rewired.txt w]
puts $file [join $rewired \n]
close $file
set file [open $stage_dir/spares_used.tsv w]
puts $file "bit\tisland\tinstance\tmaster\tx\ty"
foreach spare $used {
  lassign $spare bit island inst master x y
  puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $bit $island $inst $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $file
write_def $stage_dir/patched.def
puts "ECO: patched layout written"
