# rre spare cells

# Island contents: instance suffix, master, tie net of the inputs
set spare_island_cells {
  flop0 SDFHx1 low  flop1 SDFHx1 low  inv0 INVx1 low  inv1 INVx1 low  tiehi TIEHIx1 {}
  nand0 NAND2x1 high  nand1 NAND2x1 high  nor0 NOR2x1 high  nor1 NOR2x1 high  aoi22 AOI22x1 high
  oai22 OAI22x1 high  xor XOR2x1 low  buf BUFx4 low  tielo TIELOx1 {}
}
# The first five cells stand in the island's lower row, the rest in its upper row.
set spare_lower_row 5

# Follow a clock port through its buffers to the cell where it first meets another signal or fans out
proc clock_port_cells {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set cells {}
  while {1} {
    set loads [lsort -unique [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]]
    if {[llength $loads] != 1} break
    set cell [lindex $loads 0]
    lappend cells $cell
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm Y] getNet]
  }
  return $cells
}

# Name the functional clock port that reaches a net, through buffers, clock gates and the test clock muxes
proc spare_clock_port {net} {
  if {[info exists ::spare_clock_of($net)]} { return $::spare_clock_of($net) }
  set ::spare_clock_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::env(CLOCK_MUX_PORTS)} { set found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[string match ICG* [[$driver getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
      set port [spare_clock_port [$input getNet]]
      if {$port ne ""} { set found $port }
    }
  }
  set ::spare_clock_of($net) $found
  return $found
}

# Free row space: for each row height, the row pieces and the intervals that fixed cells take
proc spare_free_space {} {
  set block [ord::get_db_block]
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ::spare_taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set ::spare_row_height [$site getHeight]
  set ::spare_site_width [$site getWidth]
}

# Return the orientation of the row piece at y that holds x0 to x1 with nothing fixed on it, or nothing
proc spare_row_fits {y x0 x1} {
  if {![dict exists $::spare_rows $y]} { return {} }
  set orient {}
  foreach piece [dict get $::spare_rows $y] {
    lassign $piece low high row_orient
    if {$x0 >= $low && $x1 <= $high} { set orient $row_orient }
  }
  if {$orient eq "" || ![dict exists $::spare_taken $y]} { return $orient }
  foreach taken [dict get $::spare_taken $y] {
    lassign $taken low high
    if {$x0 < $high && $x1 > $low} { return {} }
  }
  return $orient
}

# Find the free place nearest to a point for a group of rows of given widths, searching out to a distance
# Returns the lower left corner and the orientation of each row, or nothing.
proc spare_find_place {x y widths reach} {
  set height $::spare_row_height
  set site $::spare_site_width
  set width [tcl::mathfunc::max {*}$widths]
  set core [[ord::get_db_block] getCoreArea]
  set base_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $height - [llength $widths] / 2.0) * $height}]
  set base_x [expr {[$core xMin] + round(double($x - [$core xMin] - $width / 2) / $site) * $site}]
  set steps_y [expr {int($reach / $height)}]
  set steps_x [expr {int($reach / $site)}]
  set best {}
  set best_distance {}
  for {set step_y 0} {$step_y <= $steps_y} {incr step_y} {
    foreach dy [expr {$step_y ? [list $step_y -$step_y] : 0}] {
      set y0 [expr {$base_y + $dy * $height}]
      if {$best ne "" && abs($dy) * $height > $best_distance} continue
      for {set step_x 0} {$step_x <= $steps_x} {incr step_x} {
        if {$best ne "" && hypot($dy * $height, $step_x * $site) >= $best_distance} break
        foreach dx [expr {$step_x ? [list $step_x -$step_x] : 0}] {
          set x0 [expr {$base_x + $dx * $site}]
          set orients {}
          foreach row_width $widths index [lsearch -all $widths *] {
            set orient [spare_row_fits [expr {$y0 + $index * $height}] $x0 [expr {$x0 + $row_width}]]
            if {$orient eq ""} break
            lappend orients $orient
          }
          if {[llength $orients] != [llength $widths]} continue
          set distance [expr {hypot($dy * $height, $dx * $site)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $x0 $y0 $orients]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# Tell whether a point lies on a row, outside the macros and their halos
proc spare_on_row {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $::spare_row_height) * $::spare_row_height}]
  if {![dict exists $::spare_rows $row_y]} { return 0 }
  foreach piece [dict get $::spare_rows $row_y] {
    if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} { return 1 }
  }
  return 0
}

# Mark a row interval taken
proc spare_take {y x0 x1} {
  dict lappend ::spare_taken $y [list $x0 $x1]
}

# Clock of the majority of the registers nearest to a point
proc spare_region_clock {x y registers} {
  set distances [lmap register $registers {
    lassign $register name register_x register_y clock
    list [expr {hypot($register_x - $x, $register_y - $y)}] $clock
  }]
  set votes {}
  foreach nearest [lrange [lsort -real -index 0 $distances] 0 4] {
    dict incr votes [lindex $nearest 1]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Macro columns: x extent and the y intervals of the macros with their halos, west to east
proc spare_macro_columns {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set merged 0
    set next {}
    foreach column $columns {
      lassign $column column_x0 column_x1 spans
      if {$x0 < $column_x1 && $x1 > $column_x0} {
        set column [list [expr {min($x0, $column_x0)}] [expr {max($x1, $column_x1)}] [concat $spans [list [list $y0 $y1]]]]
        set merged 1
      }
      lappend next $column
    }
    if {!$merged} { lappend next [list $x0 $x1 [list [list $y0 $y1]]] }
    set columns $next
  }

  # Join the overlapping halos of a column's stacked macros
  set joined {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1 spans
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    lappend joined [list $x0 $x1 $merged]
  }
  return $joined
}

# Centres of the islands down a channel: one every pitch along each y interval that both sides share
proc spare_channel_centres {x spans_west spans_east pitch} {
  set centres {}
  foreach west $spans_west {
    foreach east $spans_east {
      set y0 [expr {max([lindex $west 0], [lindex $east 0])}]
      set y1 [expr {min([lindex $west 1], [lindex $east 1])}]
      if {$y1 <= $y0} continue
      set count [expr {max(1, int(round(double($y1 - $y0) / $pitch)))}]
      set step [expr {double($y1 - $y0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        lappend centres [list $x [expr {round($y0 + ($index + 0.5) * $step)}] channel]
      }
    }
  }
  return $centres
}

# Create one island at the free place nearest to a point, returning 0 where there is no room
proc spare_island {x y kind row_widths reach masters registers} {
  set block [ord::get_db_block]
  set place [spare_find_place $x $y $row_widths $reach]
  if {$place eq ""} { return 0 }
  lassign $place x0 y0 orients
  set name [format spare_%03d [llength $::spare_centres]]
  set clock [spare_region_clock $x $y $registers]
  set clock_net [[[lindex [clock_port_cells $clock] end] findITerm Y] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set cursor [list $x0 $x0]
  set position 0
  set sum_x 0
  set sum_y 0
  foreach {suffix cell tie} $::spare_island_cells {
    set row [expr {$position < $::spare_lower_row ? 0 : 1}]
    set master [dict get $masters $suffix]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [lindex $cursor $row] [expr {$y0 + $row * $::spare_row_height}]
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        if {$suffix eq "tiehi"} { $iterm connect $high }
        if {$suffix eq "tielo"} { $iterm connect $low }
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [expr {$tie eq "high" ? $high : $low}]
        }
      }
    }
    $inst setDoNotTouch 1
    incr position
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  spare_take $y0 $x0 [lindex $cursor 0]
  spare_take [expr {$y0 + $::spare_row_height}] $x0 [lindex $cursor 1]
  lappend ::spare_centres [list [expr {$sum_x / $position}] [expr {$sum_y / $position}]]
  dict incr ::spare_kinds $kind
  dict incr ::spare_clocks $clock
  return 1
}

# Create the islands of spare cells on the grid, over the control units and down the macro channels
# Runs after global placement, when the registers stand where they will stay within a few microns.
proc create_spare_islands {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  spare_free_space

  # Registers with their clock, and those of the control units
  set registers {}
  set control_counts {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock [spare_clock_port [$clock_pin getNet]]
    if {$clock eq ""} continue
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] $x $y $clock]
    set control 0
    foreach pattern $::env(SPARE_CONTROL_UNITS) {
      if {[string match $pattern [$inst getName]]} { set control 1 }
    }
    foreach pattern $::env(SPARE_DATA_REGISTERS) {
      if {[string match $pattern [$inst getName]]} { set control 0 }
    }
    if {$control} {
      set column [expr {int(($x - [$core xMin]) * round(double([$core dx]) / $pitch) / [$core dx])}]
      set row [expr {int(($y - [$core yMin]) * round(double([$core dy]) / $pitch) / [$core dy])}]
      dict incr control_counts $column,$row
    }
  }

  # Channels between the macro columns and the strip in front of the first column
  set columns [spare_macro_columns]
  set channel_width [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
  set bands {}
  set centres {}
  lassign [lindex $columns 0] first_x0 first_x1 first_spans
  set strip_x [expr {$first_x0 - $channel_width / 2}]
  lappend bands [list [expr {$first_x0 - $channel_width}] $first_x0 $first_spans]
  lappend centres {*}[spare_channel_centres $strip_x $first_spans $first_spans $pitch]
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lassign $west west_x0 west_x1 west_spans
    lassign $east east_x0 east_x1 east_spans
    lappend bands [list $west_x1 $east_x0 [concat $west_spans $east_spans]]
    lappend centres {*}[spare_channel_centres [expr {($west_x1 + $east_x0) / 2}] $west_spans $east_spans $pitch]
  }

  # One island at the centre of each grid tile, four at the centres of its quarters over the control units
  # The pitch is stretched to divide the core evenly, so that the outer tiles are whole.
  set tiles_x [expr {max(1, round(double([$core dx]) / $pitch))}]
  set tiles_y [expr {max(1, round(double([$core dy]) / $pitch))}]
  set tile_width [expr {double([$core dx]) / $tiles_x}]
  set tile_height [expr {double([$core dy]) / $tiles_y}]
  set points {}
  for {set column 0} {$column < $tiles_x} {incr column} {
    for {set row 0} {$row < $tiles_y} {incr row} {
      set count [expr {[dict exists $control_counts $column,$row] ? [dict get $control_counts $column,$row] : 0}]
      if {$count >= $::env(SPARE_CONTROL_REGISTERS)} {
        foreach {quarter_x quarter_y} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
          lappend points [list [expr {$column + $quarter_x}] [expr {$row + $quarter_y}] control]
        }
      } else {
        lappend points [list [expr {$column + 0.5}] [expr {$row + 0.5}] grid]
      }
    }
  }

  # Leave out the points in the channels, which have islands of their own
  foreach point $points {
    lassign $point column row kind
    set x [expr {[$core xMin] + round($column * $tile_width)}]
    set y [expr {[$core yMin] + round($row * $tile_height)}]
    set in_band 0
    foreach band $bands {
      lassign $band band_x0 band_x1 spans
      if {$x < $band_x0 || $x > $band_x1} continue
      foreach span $spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set in_band 1 }
      }
    }
    if {!$in_band} { lappend centres [list $x $y $kind] }
  }

  # Masters and the width of each of the island's two rows
  set masters {}
  set row_widths [list 0 0]
  set position 0
  foreach {suffix cell tie} $::spare_island_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { flow_fail "no master ${cell}_ASAP7_75t_R for the spare cells" }
    dict set masters $suffix $master
    set row [expr {$position < $::spare_lower_row ? 0 : 1}]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
    incr position
  }

  # Place each island at the free place nearest to its centre, or leave it out
  set reach [expr {round($::env(SPARE_SEARCH) * $dbu)}]
  set ::spare_kinds {}
  set ::spare_clocks {}
  set ::spare_centres {}
  set left_out 0
  foreach centre $centres {
    lassign $centre x y kind
    if {![spare_island $x $y $kind $row_widths $reach $masters $registers]} { incr left_out }
  }

  # Add islands at the cells farthest from any island until every cell lies within reach
  # The grid leaves gaps where its points fall on macros and where halos meet the channels. Cell centres are
  # taken on a 1 um raster.
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set points "[expr {([$box xMin] + [$box xMax]) / 2 / $dbu}],[expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]" 1
  }
  set distances {}
  foreach point [dict keys $points] {
    lassign [split $point ,] x y
    set x [expr {$x * $dbu + $dbu / 2}]
    set y [expr {$y * $dbu + $dbu / 2}]
    if {![spare_on_row $x $y]} continue
    set nearest Inf
    foreach centre $::spare_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    lappend distances [list $x $y $nearest]
  }
  set fill_reach [expr {$::env(SPARE_FILL_REACH) * $dbu}]
  set no_room 0
  while {1} {
    set worst [lindex [lsort -real -decreasing -index 2 $distances] 0]
    lassign $worst x y distance
    if {$distance <= $fill_reach} break
    if {![spare_island $x $y fill $row_widths $reach $masters $registers]} {
      incr no_room
      set distances [lmap entry $distances { expr {[lrange $entry 0 1] eq [list $x $y] ? [list $x $y 0] : $entry} }]
      continue
    }
    lassign [lindex $::spare_centres end] centre_x centre_y
    set distances [lmap entry $distances {
      lassign $entry x y distance
      list $x $y [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
    }]
  }
  set index [llength $::spare_centres]
  set kinds $::spare_kinds
  set clocks $::spare_clocks
  puts "Spares: $index islands ([join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }]),\
    [join [lmap {clock count} $clocks { string cat "$count on $clock" }] {, }], $left_out centres and $no_room\
    far cells without room"
  if {$index != $::env(SPARE_ISLANDS)} {
    flow_fail "$index islands of spare cells placed where the plan has $::env(SPARE_ISLANDS)"
  }
}

# Place the revision ties in pairs beside the read logic that their bit nets reach, and keep them
proc place_revision_ties {} {
  set block [ord::get_db_block]
  spare_free_space
  set reach [expr {round($::env(SPARE_SEARCH) * [$block getDbUnitsPerMicron])}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_csr/u_revision_$bit/u_tie_high"]
    set low [$block findInst "u_csr/u_revision_$bit/u_tie_low"]
    if {$high eq "NULL" || $low eq "NULL"} { flow_fail "revision bit $bit lacks a tie of its pair" }
    set nets {}
    set loads {}
    foreach tie [list $high $low] {
      foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend nets [$iterm getNet]
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
      }
    }
    if {![llength $loads]} { flow_fail "revision bit $bit reaches no read logic" }
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set place [spare_find_place $x $y [list $width] $reach]
    if {$place eq ""} { flow_fail "no room for the ties of revision bit $bit" }
    lassign $place x0 y0 orients
    $high setOrient [lindex $orients 0]
    $high setLocation $x0 $y0
    $low setOrient [lindex $orients 0]
    $low setLocation [expr {$x0 + [[$high getMaster] getWidth]}] $y0
    foreach tie [list $high $low] {
      $tie setPlacementStatus FIRM
      $tie setDoNotTouch 1
    }
    foreach net $nets { $net setDoNotTouch 1 }
    spare_take $y0 $x0 [expr {$x0 + $width}]
  }
  puts "Spares: 16 revision ties placed in pairs beside the read logic"
}

# Count the spares by master and the marks that keep them, and fail on any loss
proc report_spares {} {
  set block [ord::get_db_block]
  set counts {}
  set unkept 0
  set moved 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match spare_* $name] && ![regexp {^u_csr/u_revision_[0-7]/u_tie_(high|low)$} $name]} continue
    if {[string match spare_* $name]} {
      dict incr counts [$master getName]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } else {
      dict incr counts revision_ties
    }
    if {![$inst isDoNotTouch]} { incr unkept }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr moved }
  }
  puts "Spares by master: [join [lmap {master count} [lsort -stride 2 $counts] { string cat "$master $count" }] {, }]"
  puts [format "Spares: %.1f um2, %d not dont_touch, %d not fixed" $area $unkept $moved]

  # Compare each master's count with the plan
  set expected {}
  foreach {suffix cell tie} $::spare_island_cells {
    dict incr expected ${cell}_ASAP7_75t_R $::env(SPARE_ISLANDS)
  }
  dict set expected revision_ties 16
  set missing {}
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    if {$have != $want} { lappend missing "$master $have of $want" }
  }
  if {[llength $missing]} { flow_fail "spare cells lost or changed: [join $missing {, }]" }
  if {$unkept || $moved} { flow_fail "$unkept spares not dont_touch and $moved not fixed" }
  return $area
}

# Tie each spare flop to the clock that the five registers nearest to its island's centre mostly take, as placed now
# The islands take their clock at placement, from the registers nearest to the place asked for. Registers move a
# little in later legalization, so an island at the edge of a clock's region can end up among the other clock's
# registers; its flops then move to the leaf net of the nearest register of that clock. Run after the last placement
# change.
proc retie_spare_clocks {} {
  set block [ord::get_db_block]
  set registers {}
  set islands {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
      dict lappend islands $island [list $inst $centre]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock [spare_clock_port [$clock_pin getNet]]
    if {$clock eq ""} continue
    lappend registers [list {*}$centre $clock [$clock_pin getNet]]
  }
  set moved {}
  dict for {island cells} $islands {
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 0 }]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 1 }]] / [llength $cells]}]
    set nearest [lsort -real -index 0 [lmap register $registers {
      list [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}] {*}[lrange $register 2 3]
    }]]
    set votes {}
    foreach entry [lrange $nearest 0 4] { dict incr votes [lindex $entry 1] }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf [lindex [lsearch -inline -index 1 $nearest $clock] 2]
    foreach cell $cells {
      set pin [[lindex $cell 0] findITerm CLK]
      if {$pin eq "NULL" || [spare_clock_port [$pin getNet]] eq $clock} continue
      set inst [lindex $cell 0]
      $inst setDoNotTouch 0
      $pin disconnect
      $pin connect $leaf
      $inst setDoNotTouch 1
      lappend moved "[$inst getName] to $clock"
    }
  }
  puts "Spares: [llength $moved] spare flops tied again to their island's clock[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
}
