# rre placement rule for large clock drivers
#
# A large clock buffer or a clock gate that drives a leaf draws more current than any other standard cell. Its row's
# M1 and M2 rails are thin, so its drop depends on how far along the rails it stands from the next via stack to M5,
# and at a row end beside a macro halo the rail is fed from one side alone. The rule: the centre of each such cell
# stands within CLOCK_DRIVER_REACH um of a via stack from M2 to M5 on each rail of its row, and the cell keeps
# CLOCK_DRIVER_END_GAP um from a row end that borders a macro halo. The cells are found by query: buffers of
# CLOCK_DRIVER_CELLS on the clock network, and clock gates whose output reaches a register or macro clock pin.

# Masters of the clock pins that end the clock network
proc clock_sink_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {$pin eq $::env(MACRO_CLOCK_PIN)}] }
  return [expr {$pin eq "CLK" && [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC_DFF)} [$master getName]]}]
}

# Find the cells of the clock network: every cell with an output net that reaches a clock pin through buffers,
# inverters and the test clock muxes
proc clock_network_cells {block} {
  set clock_nets {}
  set front {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_sink_pin $iterm]} {
        dict set clock_nets $net 1
        lappend front $net
        break
      }
    }
  }
  set cells {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $cells $inst]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)} $master] || [[$inst getMaster] isBlock]} {
          if {[string match ICG* $master]} { dict set cells $inst 1 }
          continue
        }
        dict set cells $inst 1
        foreach input [$inst getITerms] {
          set in_net [$input getNet]
          if {![$input isInputSignal] || $in_net eq "NULL" || [dict exists $clock_nets $in_net]} continue
          dict set clock_nets $in_net 1
          lappend next $in_net
        }
      }
    }
    set front $next
  }
  return [dict keys $cells]
}

# The cells that the rule holds: large buffers of the clock network, and clock gates that drive a leaf
proc clock_driver_cells {block} {
  set found {}
  foreach inst [clock_network_cells $block] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_sink_pin $iterm] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$leaf} { lappend found $inst }
      continue
    }
    foreach pattern $::env(CLOCK_DRIVER_CELLS) {
      if {[string match $pattern $master]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Collect the via stacks from M2 to M5 of the supply nets: a dict from the rail's y to the sorted x of its stacks, in
# database units. Each stack's foot is a via from M2 to M3 on a rail of the core grid.
proc supply_via_stacks {block} {
  set stacks {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no supply net $name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
          if {$via eq "NULL"} continue
        }
        if {[[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} continue
        lassign [$box getViaXY] x y
        dict lappend stacks $y $x
      }
    }
  }
  dict for {y xs} $stacks { dict set stacks $y [lsort -integer -unique $xs] }
  return $stacks
}

# Stacks of one rail within a row segment
proc row_rail_stacks {stacks y x0 x1} {
  if {![dict exists $stacks $y]} { return {} }
  return [lmap x [dict get $stacks $y] { expr {$x >= $x0 && $x <= $x1 ? $x : [continue]} }]
}

# Name what breaks the rule for a cell of width w at x in a row, or nothing. Distances in database units.
proc clock_driver_fault {stacks row x w} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$row getBBox]
  set reach [expr {round($::env(CLOCK_DRIVER_REACH) * $dbu)}]
  set gap [expr {round($::env(CLOCK_DRIVER_END_GAP) * $dbu)}]
  set centre [expr {$x + $w / 2}]
  foreach y [list [$box yMin] [$box yMax]] {
    set best -1
    foreach s [row_rail_stacks $stacks $y [$box xMin] [$box xMax]] {
      set d [expr {abs($s - $centre)}]
      if {$best < 0 || $d < $best} { set best $d }
    }
    if {$best < 0} { return [format "no via stack on the rail at y %.3f of its row" [expr {double($y) / $dbu}]] }
    if {$best > $reach} {
      return [format "%.2f um from the nearest via stack on the rail at y %.3f" [expr {double($best) / $dbu}] \
        [expr {double($y) / $dbu}]]
    }
  }
  # A row segment that ends inside the core ends at a macro halo
  if {[$box xMin] > [$core xMin] && $x - [$box xMin] < $gap} {
    return [format "%.2f um from the row end beside a macro halo at x %.3f" [expr {double($x - [$box xMin]) / $dbu}] \
      [expr {double([$box xMin]) / $dbu}]]
  }
  if {[$box xMax] < [$core xMax] && [$box xMax] - ($x + $w) < $gap} {
    return [format "%.2f um from the row end beside a macro halo at x %.3f" \
      [expr {double([$box xMax] - $x - $w) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  return {}
}

# Find the row that holds an instance
proc instance_row {rows inst} {
  lassign [$inst getLocation] x y
  set w [[$inst getMaster] getWidth]
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x + $w <= [$box xMax]} { return $row }
  }
  return {}
}

# Check every clock driver, returning a list of {instance fault}
proc clock_driver_faults {block} {
  set stacks [supply_via_stacks $block]
  set rows [$block getRows]
  set faults {}
  foreach inst [clock_driver_cells $block] {
    set row [instance_row $rows $inst]
    if {$row eq ""} {
      lappend faults [list $inst "not in a row"]
      continue
    }
    lassign [$inst getLocation] x y
    set fault [clock_driver_fault $stacks $row $x [[$inst getMaster] getWidth]]
    if {$fault ne ""} { lappend faults [list $inst $fault] }
  }
  return $faults
}

# Order rows by their distance from a y
proc nearer_row {y0 a b} { expr {abs($a - $y0) - abs($b - $y0)} }

# Tell whether a span of a row is free of the spans taken there
proc free_at {taken y x0 x1} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Place every clock driver by the rule
# Cells that keep the rule stay; each other moves to the nearest free place that keeps it, among the fixed cells and
# the drivers placed before it. All of them are then FIRM, so that legalization moves the cells around them and no
# later stage moves them off their stacks.
proc place_clock_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stacks [supply_via_stacks $block]
  set rows [$block getRows]
  set drivers [clock_driver_cells $block]
  foreach inst $drivers { $inst setPlacementStatus PLACED }

  # Rows by their y, and the intervals that fixed cells and hard blockages hold in each
  set row_at {}
  foreach row $rows { dict lappend row_at [[$row getBBox] yMin] $row }
  set row_ys [lsort -integer [dict keys $row_at]]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [lindex $row_ys 0]
  set taken {}
  set boxes [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} ? [$inst getBBox] : [continue]} }]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    set k [expr {max(0, int(ceil(double([$box yMin] - $base) / $height)))}]
    for {set y [expr {$base + $k * $height}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $row_at $y]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
  }

  # Keep the drivers that stand well, then move the others, nearest first
  set movers {}
  set kept 0
  foreach inst $drivers {
    set row [instance_row $rows $inst]
    lassign [$inst getLocation] x y
    set w [[$inst getMaster] getWidth]
    if {$row ne "" && [clock_driver_fault $stacks $row $x $w] eq "" && [free_at $taken $y $x [expr {$x + $w}]]} {
      dict lappend taken $y [list $x [expr {$x + $w}]]
      incr kept
    } else {
      lappend movers $inst
    }
  }
  set reach [expr {round($::env(CLOCK_DRIVER_REACH) * $dbu)}]
  set search [expr {round($::env(CLOCK_DRIVER_SEARCH) * $dbu)}]
  set moved 0
  set farthest 0
  foreach inst $movers {
    lassign [$inst getLocation] x0 y0
    set w [[$inst getMaster] getWidth]
    set best {}
    set best_cost -1
    foreach y [lsort -command [list nearer_row $y0] [lmap y $row_ys { expr {abs($y - $y0) <= $search ? $y : [continue]} }]] {
      set dy [expr {abs($y - $y0)}]
      if {$best_cost >= 0 && $dy >= $best_cost} break
      foreach row [dict get $row_at $y] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        foreach s [row_rail_stacks $stacks [$box yMin] [$box xMin] [$box xMax]] {
          if {abs($s - $x0) > $search + $reach} continue
          # Centres on the site grid within reach of this stack, nearest to the cell's place first
          for {set k [expr {-$reach / $site}]} {$k <= $reach / $site} {incr k} {
            set x [expr {[$box xMin] + round(double($s - $w / 2 - [$box xMin]) / $site) * $site + $k * $site}]
            if {$x < [$box xMin] || $x + $w > [$box xMax]} continue
            set cost [expr {abs($x - $x0) + $dy}]
            if {$best_cost >= 0 && $cost >= $best_cost} continue
            if {[clock_driver_fault $stacks $row $x $w] ne ""} continue
            if {![free_at $taken $y $x [expr {$x + $w}]]} continue
            set best [list $row $x $y]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} { flow_fail "no place within $::env(CLOCK_DRIVER_SEARCH) um keeps the clock driver rule for [$inst getName]" }
    lassign $best row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + $w}]]
    incr moved
    set farthest [expr {max($farthest, $best_cost)}]
  }
  foreach inst $drivers { $inst setPlacementStatus FIRM }
  puts [format "Clock drivers: %d held by the rule, %d kept, %d moved, the farthest by %.2f um" [llength $drivers] \
    $kept $moved [expr {double($farthest) / $dbu}]]
}

# Stop the flow if a clock driver breaks the rule
proc check_clock_drivers {} {
  set faults [clock_driver_faults [ord::get_db_block]]
  foreach fault [lrange $faults 0 9] { puts "Clock drivers: [[lindex $fault 0] getName] [lindex $fault 1]" }
  if {[llength $faults]} { flow_fail "[llength $faults] clock drivers break the placement rule" }
}
