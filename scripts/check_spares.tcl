# rre spare cells and revision ties

source [file join [file dirname [info script]] check_setup.tcl]
if {![info exists ::env(DEF)]} { check_abort "no layout given (DEF)" }
set block [read_layout $::env(DEF)]
set dbu [$block getDbUnitsPerMicron]

# Cells of one island: name suffix, master and the tie net of its inputs
set island_cells {
  inv0 {INVx1_ASAP7_75t_R low}
  inv1 {INVx1_ASAP7_75t_R low}
  nand0 {NAND2x1_ASAP7_75t_R high}
  nand1 {NAND2x1_ASAP7_75t_R high}
  nor0 {NOR2x1_ASAP7_75t_R high}
  nor1 {NOR2x1_ASAP7_75t_R high}
  aoi22 {AOI22x1_ASAP7_75t_R high}
  oai22 {OAI22x1_ASAP7_75t_R high}
  xor {XOR2x1_ASAP7_75t_R low}
  buf {BUFx4_ASAP7_75t_R low}
  flop0 {SDFHx1_ASAP7_75t_R low}
  flop1 {SDFHx1_ASAP7_75t_R low}
  tiehi {TIEHIx1_ASAP7_75t_R {}}
  tielo {TIELOx1_ASAP7_75t_R {}}
}
set tie_cells {high {tiehi H} low {tielo L}}
set suffixes [dict keys $island_cells]

# Show at most a few names after a count
proc some {names} {
  if {![llength $names]} { return "" }
  set shown [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} { append shown ", ..." }
  return ": $shown"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Tell whether an output pin reaches nothing else
proc is_open {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  return [expr {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]}]
}

# Read a numeric setting of the flow
proc setting {name} {
  if {![info exists ::env($name)]} {
    check_result 0 "flow settings hold no $name"
    return ""
  }
  set value [string trim $::env($name)]
  if {![string is integer -strict $value] && ![string is double -strict $value]} {
    check_result 0 "setting $name is no number ($value)"
    return ""
  }
  return $value
}
set planned [setting SPARE_ISLANDS]
set reach [setting SPARE_REACH]
if {$planned ne "" && (![string is integer -strict $planned] || $planned < 1)} {
  check_result 0 "setting SPARE_ISLANDS is no count of islands ($planned)"
  set planned ""
}

# Sort the spare cells into islands
puts "Finding the spare cells"
set islands {}
set spares {}
set strays {}
set wrong_masters {}
set spare_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  set master [[$inst getMaster] getName]
  dict incr spare_masters $master
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $name -> index suffix] || $suffix ni $suffixes ||
      ($planned ne "" && [scan $index %d] >= $planned)} {
    lappend strays "$name ($master)"
    continue
  }
  if {$master ne [lindex [dict get $island_cells $suffix] 0]} {
    lappend wrong_masters "$name ($master)"
    continue
  }
  dict set islands $index $suffix $inst
}
if {![llength $spares]} {
  check_result 0 "the layout holds no spare cells (no instance named spare_*)"
}

# Report the spare cells by master against the plan
set planned_masters {}
foreach {suffix cell} $island_cells {
  dict incr planned_masters [lindex $cell 0] [expr {$planned eq "" ? 0 : $planned}]
}
puts "Spare cells by master:"
puts [format "  %-24s %6s %8s" master cells planned]
foreach master [lsort -unique [concat [dict keys $spare_masters] [dict keys $planned_masters]]] {
  set count [expr {[dict exists $spare_masters $master] ? [dict get $spare_masters $master] : 0}]
  set want [expr {[dict exists $planned_masters $master] ? [dict get $planned_masters $master] : 0}]
  puts [format "  %-24s %6d %8d" $master $count $want]
}
puts [format "  %-24s %6d %8d" total [llength $spares] [tcl::mathop::+ {*}[dict values $planned_masters]]]

# Count the islands and their cells
if {[llength $spares]} {
  set found [lsort [dict keys $islands]]
  # Number from 000 without gaps, so a gap below the highest index is a missing island whatever the plan
  set missing {}
  set last [expr {$planned eq "" ? 0 : $planned}]
  if {[llength $found]} { set last [expr {max($last, [scan [lindex $found end] %d] + 1)}] }
  for {set index 0} {$index < $last} {incr index} {
    if {[format %03d $index] ni $found} { lappend missing [format %03d $index] }
  }
  set planned_text [expr {$planned eq "" ? "none planned" : "$planned planned (SPARE_ISLANDS)"}]
  check_result [expr {$planned ne "" && [llength $found] == $planned && ![llength $missing]}] \
    "[llength $found] spare islands, $planned_text[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
  check_result [expr {![llength $strays]}] "every spare cell fits an island ([llength $strays] fit none[some $strays])"

  set short {}
  set indices [lsort -unique [concat $found $missing]]
  foreach index $indices {
    set absent {}
    foreach suffix $suffixes {
      if {![dict exists $islands $index $suffix]} { lappend absent $suffix }
    }
    if {[llength $absent] == [llength $suffixes]} {
      lappend short "$index has none of its [llength $suffixes] cells"
    } elseif {[llength $absent]} {
      lappend short "$index lacks [join $absent { }]"
    }
  }
  check_result [expr {![llength $short] && ![llength $wrong_masters]}] \
    "every island holds its [llength $suffixes] cells of the planned masters\
     ([llength $short] of [llength $indices] islands short[some $short],\
     [llength $wrong_masters] of another master[some $wrong_masters])"
}

# Follow the spare gates of a bit table (ECO_TABLE)
# A row that takes spares drives its D pin from an inverter behind a NOR2 of the old D net and the reset r, both of
# one island. Those two cells leave the tie and open-output checks below.
set used_spares {}
if {[info exists ::env(ECO_TABLE)]} {
  if {![file readable $::env(ECO_TABLE)]} { check_abort "cannot read the bit table $::env(ECO_TABLE)" }
  set reset_net ""
  set rows {}
  set columns {}
  set file [open $::env(ECO_TABLE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^#\s*reset r:\s*(\S+)} $line -> reset_net]} continue
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![llength $columns]} { set columns [split $line \t]; continue }
    set row {}
    foreach column $columns field [split $line \t] { dict set row $column $field }
    lappend rows $row
  }
  close $file
  if {![llength $rows]} { check_abort "the bit table $::env(ECO_TABLE) has no rows" }
  if {$reset_net eq ""} { check_abort "the bit table names no reset r" }
  set planned_rows 0
  set wired {}
  set miswired {}
  foreach row $rows {
    if {[dict get $row takes] ne "spare"} continue
    incr planned_rows
    set bit [dict get $row bit]
    set flop [$block findInst [dict get $row instance]]
    if {$flop eq "NULL"} { lappend miswired "$bit: no flip-flop [dict get $row instance]"; continue }
    set d_net [[$flop findITerm D] getNet]
    set inv ""
    set nor ""
    if {$d_net ne "NULL"} {
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} { set inv [$iterm getInst] }
      }
    }
    if {$inv eq "" || ![regexp {^spare_([0-9]{3})_inv[01]$} [$inv getName] -> island]} {
      lappend miswired "$bit: D is not driven by a spare inverter"
      continue
    }
    set a_net [[$inv findITerm A] getNet]
    if {$a_net ne "NULL"} {
      foreach iterm [$a_net getITerms] {
        if {[$iterm isOutputSignal]} { set nor [$iterm getInst] }
      }
    }
    if {$nor eq "" || ![regexp "^spare_${island}_nor\[01\]\$" [$nor getName]]} {
      lappend miswired "$bit: [$inv getName] is not driven by a NOR2 of island $island"
      continue
    }
    set inputs [lsort [lmap pin {A B} { set net [[$nor findITerm $pin] getNet]; expr {$net eq "NULL" ? "none" : [$net getName]} }]]
    set want [lsort [list [dict get $row leaves] $reset_net]]
    set loads_d [llength [$d_net getITerms]]
    set loads_a [llength [$a_net getITerms]]
    if {$inputs ne $want || $loads_d != 2 || $loads_a != 2} {
      lappend miswired "$bit: [$nor getName] on [join $inputs { and }] (planned [join $want { and }]),\
        [expr {$loads_d - 1}] loads behind the inverter, [expr {$loads_a - 1}] behind the NOR2"
      continue
    }
    lappend used_spares [$nor getName] [$inv getName]
    lappend wired "$bit by [$nor getName] and [$inv getName]"
  }
  puts "Spares used by the bit table: [expr {[llength $wired] ? [join $wired {; }] : {none}}]"
  check_result [expr {$planned_rows > 0 && ![llength $miswired]}] \
    "the spare gates of the bit table's $planned_rows row(s) are wired as planned ([llength $miswired] not[some $miswired])"
}

# Check the tie nets of every island
puts "Checking the tie nets of [dict size $islands] islands"
set bad_ties {}
set bad_inputs {}
set inputs 0
dict for {index cells} $islands {
  set drivers {}
  foreach {level tie} $tie_cells {
    lassign $tie suffix pin
    set net_name spare_${index}_$level
    if {![dict exists $cells $suffix]} continue
    set output [[dict get $cells $suffix] findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      lappend bad_ties "spare_${index}_$suffix/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
      continue
    }
    dict set drivers $level $output
  }

  foreach {suffix inst} $cells {
    set level [lindex [dict get $island_cells $suffix] 1]
    if {$level eq "" || [$inst getName] in $used_spares} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "CLK"} continue
      incr inputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend bad_inputs "[$inst getName]/$pin on no net"
        continue
      }
      set sources [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
      set ports [$net getBTerms]
      if {![dict exists $drivers $level] || $sources ne [list [dict get $drivers $level]] || [llength $ports]} {
        set from [lmap source $sources { string cat [[$source getInst] getName] / [[$source getMTerm] getName] }]
        lappend from {*}[lmap port $ports { string cat "port " [$port getName] }]
        lappend bad_inputs "[$inst getName]/$pin on [$net getName] (from [expr {[llength $from] ? [join $from { }] : {nothing}}]), not spare_${index}_$level"
      }
    }
  }
}
if {[llength $spares]} {
  check_result [expr {![llength $bad_ties]}] \
    "the TIEHI and TIELO spares of every island drive spare_NNN_high and spare_NNN_low ([llength $bad_ties] off[some $bad_ties])"
  check_result [expr {$inputs > 0 && ![llength $bad_inputs]}] \
    "every spare input[expr {[llength $used_spares] ? " but those of the [llength $used_spares] used" : ""}] is on its island's tie net, high or low as planned ([llength $bad_inputs] of $inputs off[some $bad_inputs])"
}

# Check that the spare outputs are open
set outputs 0
set used_outputs {}
dict for {index cells} $islands {
  foreach {suffix inst} $cells {
    if {$suffix in {tiehi tielo} || [$inst getName] in $used_spares} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {![is_open $iterm]} { lappend used_outputs "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]" }
    }
  }
}
if {[llength $spares]} {
  check_result [expr {$outputs > 0 && ![llength $used_outputs]}] \
    "every spare output[expr {[llength $used_spares] ? " but those of the [llength $used_spares] used" : ""}] is open ([llength $used_outputs] of $outputs reach a pin or port[some $used_outputs])"
}

# Find the test clock mux behind each functional clock port, past its port buffers
set clock_muxes {}
foreach port $::env(CLOCK_MUX_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check_abort "no clock port $port in the layout" }
  set net [$bterm getNet]
  while {1} {
    set loads [lsort -unique [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]]
    if {[llength $loads] != 1} break
    set cell [lindex $loads 0]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      lappend clock_muxes $cell
      break
    }
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} break
  }
}
puts "Test clock muxes: [join [lmap cell $clock_muxes { $cell getName }] {, }]"

# Name the clock port that reaches a net through buffers, inverters, clock gates and the test clock muxes
proc clock_port {net} {
  if {$net eq "NULL"} { return "" }
  if {[info exists ::clock_of($net)]} { return $::clock_of($net) }
  set ::clock_of($net) ""
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {dfi_clk hclk}} { set found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set gate [string match ICG* $master]
    if {!$gate && $driver ni $::clock_muxes && ![string match BUF* $master] && ![string match INV* $master]} continue
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || ($gate && [[$input getMTerm] getName] ne "CLK")} continue
      set port [clock_port [$input getNet]]
      if {$port ne ""} { set found $port }
    }
  }
  set ::clock_of($net) $found
  return $found
}

# Collect the registers outside the islands with their clocks
set registers {}
set unclocked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![$inst isPlaced]} continue
  set clock [clock_port [$clock_pin getNet]]
  if {$clock eq ""} {
    incr unclocked
    continue
  }
  lappend registers {*}[centre $inst] $clock
}
puts "Registers outside the islands: [expr {[llength $registers] / 3}] on dfi_clk or hclk, $unclocked on neither left out"

# Find each island's centre and the clock of its nearest registers
puts "Tracing the spare flop clocks"
puts [format "  %-6s %10s %10s  %-8s %s" island x y flops "nearest 5 registers"]
set centres {}
set bad_clocks {}
set split_votes {}
set island_clocks {}
dict for {index cells} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict values $cells] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [dict size $cells]}]
  set y [expr {$sum_y / [dict size $cells]}]
  lappend centres $x $y

  set distances {}
  foreach {register_x register_y clock} $registers {
    lappend distances [list [expr {($register_x - $x) ** 2 + ($register_y - $y) ** 2}] $clock]
  }
  set nearest [lmap entry [lrange [lsort -real -index 0 $distances] 0 4] { lindex $entry 1 }]
  set votes {}
  foreach clock $nearest { dict incr votes $clock }

  set flop_clocks {}
  foreach suffix {flop0 flop1} {
    if {![dict exists $cells $suffix]} continue
    set inst [dict get $cells $suffix]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lappend flop_clocks $clock
    if {$clock eq ""} {
      lappend bad_clocks "[$inst getName] reaches neither dfi_clk nor hclk"
      continue
    }
    set against [llength [lmap near $nearest { expr {$near eq $clock ? [continue] : $near} }]]
    if {$against >= 4} { lappend bad_clocks "[$inst getName] on $clock, $against of 5 nearest registers not" }
    if {$against == 3} { lappend split_votes [$inst getName] }
  }
  set flop_clocks [lsort -unique $flop_clocks]
  dict incr island_clocks [expr {[llength $flop_clocks] == 1 && $flop_clocks ne "" ? $flop_clocks : "mixed or none"}]
  puts [format "  %-6s %10s %10s  %-8s %s" $index [microns $x] [microns $y] [join $flop_clocks /] \
    [join [lmap {clock count} $votes { string cat $clock " " $count }] {, }]]
}
if {[llength $spares]} {
  puts "Islands by clock: [join [lmap {clock count} [lsort -stride 2 $island_clocks] { string cat $clock " " $count }] {, }]"
  puts "Spare flops against 3 of their 5 nearest registers, within tolerance: [llength $split_votes][some $split_votes]"
  check_result [expr {![llength $bad_clocks]}] \
    "every spare flop is clocked by its region's clock, dfi_clk or hclk ([llength $bad_clocks] off[some $bad_clocks])"
}

# Look up the revision ties
set revision_ties {}
set tie_names {}
foreach inst [$block getInsts] {
  if {[string match *u_revision_* [$inst getName]]} { dict set tie_names [string map {. /} [$inst getName]] [$inst getName] }
}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach {level master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
    set name u_csr/u_revision_$bit/u_tie_$level
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set near [expr {[dict exists $tie_names $name] ? " ([dict get $tie_names $name] is there)" : ""}]
      check_result 0 "revision tie $name is in the layout$near"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      check_result 0 "revision tie $name is a $master ([[$inst getMaster] getName])"
      continue
    }
    dict set revision_ties $bit $level $inst
  }
}

# Require FIXED placement of the spares and revision ties
set loose {}
foreach inst [concat $spares [concat {*}[lmap ties [dict values $revision_ties] { dict values $ties }]]] {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} { lappend loose "[$inst getName] ($status)" }
}
set placed_count [expr {[llength $spares] + 2 * [dict size $revision_ties]}]
check_result [expr {$placed_count > 0 && ![llength $loose]}] \
  "every spare cell and revision tie is placed FIXED ([llength $loose] of $placed_count not[some $loose])"

# Read the revision byte from the straps
puts "Reading the revision straps"
set revision 0
set known 1
set bits {? ? ? ? ? ? ? ?}
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $revision_ties $bit high] || ![dict exists $revision_ties $bit low]} {
    set known 0
    continue
  }
  set strapped {}
  set open {}
  foreach level {high low} pin {H L} {
    set inst [dict get $revision_ties $bit $level]
    set output [$inst findITerm $pin]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match u_csr/* [[$iterm getInst] getName]]} { incr loads }
      }
    }
    if {$loads} { lappend strapped $level }
    if {[is_open $output]} { lappend open $level }
    puts "  bit $bit $level tie [$inst getName]: [expr {$net eq "NULL" ? "no net" : "net [$net getName], $loads loads under u_csr/"}]"
  }
  set value [expr {$strapped eq "high" ? 1 : 0}]
  set other [expr {$value ? "low" : "high"}]
  set one_strap [expr {[llength $strapped] == 1 && $open eq [list $other]}]
  set strapped_text [expr {[llength $strapped] ? [join $strapped { and }] : "none"}]
  set open_text [expr {[llength $open] ? [join $open { and }] : "none"}]
  check_result $one_strap \
    "revision bit $bit is strapped to exactly one tie and the other is open (strapped $strapped_text, open $open_text)"
  if {!$one_strap} { set known 0 }

  set high [dict get $revision_ties $bit high]
  set low [dict get $revision_ties $bit low]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax], 0)}]
  set same_row [expr {[$high_box yMin] == [$low_box yMin]}]
  check_result [expr {$same_row && $gap <= 0.5 * $dbu}] \
    "revision bit $bit ties stand in one row within 0.5 um (gap [microns $gap] um, rows at [microns [$high_box yMin]] and [microns [$low_box yMin]] um)"
  if {$one_strap} {
    set revision [expr {$revision | ($value << $bit)}]
    lset bits [expr {7 - $bit}] $value
  }
}
puts "Revision straps, bit 7 to 0: [join $bits {}]"
if {!$known} {
  check_result 0 "the revision byte can be read from the straps (bit 7 to 0: [join $bits {}])"
} elseif {![info exists ::env(REVISION)] || ![string is integer -strict $::env(REVISION)]} {
  check_result 0 [format "revision byte 0x%02X, but no revision to compare it with (REVISION=%s)" $revision \
    [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]]
} else {
  check_result [expr {$revision == $::env(REVISION)}] \
    [format "revision byte 0x%02X is 0x%02X (REVISION)" $revision $::env(REVISION)]
}

# Measure the reach from every standard cell to the nearest island
puts "Measuring the distance from the standard cells to the islands"
set revision_names [concat {*}[lmap ties [dict values $revision_ties] { lmap inst [dict values $ties] { $inst getName } }]]
set cell_count 0
set unplaced {}
set worst -1.0
set worst_cell ""
set worst_place {}
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isCore] || [string match spare_* $name] || [string match TAPCELL_* [$master getName]] ||
      [string match FILLER* [$master getName]] || $name in $revision_names} continue
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  incr cell_count
  if {![llength $centres]} continue
  lassign [centre $inst] x y
  set nearest Inf
  foreach {island_x island_y} $centres {
    set distance [expr {($island_x - $x) ** 2 + ($island_y - $y) ** 2}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$reach ne "" && $nearest > ($reach * $dbu) ** 2} { incr beyond }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
    set worst_place [list $x $y]
  }
}
if {[llength $unplaced]} {
  check_result 0 "every standard cell is placed ([llength $unplaced] not[some $unplaced])"
}
if {[llength $centres] && $cell_count} {
  set worst [expr {sqrt($worst) / $dbu}]
  set place "([microns [lindex $worst_place 0]], [microns [lindex $worst_place 1]]) um"
  set limit [expr {$reach eq "" ? "no limit set" : "at most $reach um (SPARE_REACH)"}]
  check_result [expr {$reach ne "" && $worst <= $reach}] \
    [format "farthest of %d standard cells is %.2f um from an island centre, %s, %s at %s (%d cells beyond)" \
      $cell_count $worst $limit $worst_cell $place $beyond]
} elseif {[llength $spares]} {
  check_result 0 "the reach of the islands can be measured ($cell_count standard cells, [dict size $islands] islands)"
}

# Report the spare area
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_logic_master $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
if {$cell_area > 0} {
  puts [format "Spare area %.2f um2, %.2f%% of %.1f um2 of standard cells (taps and fill left out)" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}

check_exit check_spares
