# Spliced layout load

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl
source $flow_dir/eco_common.tcl

set stage_dir $::env(STAGE_DIR)
eco_read_lefs
read_def $stage_dir/spliced.def
set block [ord::get_db_block]

# Set the base's marks again, which a DEF does not carry
set file [open $stage_dir/marks.tsv]
set lines [split [string trim [read $file]] \n]
close $file
set set_marks 0
foreach line $lines {
  lassign [split $line \t] type name
  set object [expr {$type eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { flow_fail "marked $type $name of the base is not in the changed layout" }
  $object setDoNotTouch 1
  incr set_marks
}

# Mark the new nets of the spare gates
set file [open $stage_dir/spares_used.tsv]
set new_nets 0
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] bit island name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "used spare $name is not in the layout" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${island}_* [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr new_nets
    }
  }
}
close $file
puts "ECO: $set_marks marks of the base set again, $new_nets new nets of spare gates marked"

# Count the spares, fixed and dont_touch, and write the database
report_spares
write_db $stage_dir/routed.odb
puts "ECO: changed layout read into $stage_dir/routed.odb"
