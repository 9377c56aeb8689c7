# Metal-only change procedures

# Read the technology, cells and macros as the flow does
proc eco_read_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the bit table's rows as dicts of its columns, and its '# key: value' header lines into ::eco_header
proc eco_read_table {path} {
  set ::eco_header {}
  set rows {}
  set columns {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^#\s*([a-z ]+):\s*(\S+)\s*$} $line -> key value]} {
      dict set ::eco_header [string map {{ } _} $key] $value
      continue
    }
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {![llength $columns]} {
      set columns $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} { flow_fail "bit table: row '$line' has [llength $fields] fields" }
    set row {}
    foreach column $columns field $fields { dict set row $column $field }
    lappend rows $row
  }
  close $file
  foreach column {kind bit instance old new leaves takes} {
    if {$column ni $columns} { flow_fail "bit table: no column $column" }
  }
  if {![llength $rows]} { flow_fail "bit table $path has no rows" }
  return $rows
}

# Read names, one a line
proc eco_read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
  close $file
  return $names
}
