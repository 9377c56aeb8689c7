# rre constraints of one speed grade

# Read the arguments and the grade table
# Usage: tclsh scripts/grade_sdc.tcl GRADE INPUT OUTPUT
lassign $argv grade input output
if {$output eq ""} { error "usage: tclsh grade_sdc.tcl GRADE INPUT OUTPUT" }
set ::RRE_GRADE $grade
source [file join [file dirname [info script]] .. constraints rre_grades.tcl]

# Replace the source line of the grade table
# The copy then stands alone in another folder, as the hand-off folder needs.
set in [open $input]
set lines [split [read $in] "\n"]
close $in
set out [open $output w]
set replaced 0
foreach line $lines {
  if {[regexp {^source .*rre_grades\.tcl\]?$} $line]} {
    puts $out "# Speed grade DDR5-$grade, from constraints/rre_grades.tcl"
    foreach name {dfi_period dfi_input_min dfi_input_max dfi_output_min dfi_output_max} {
      puts $out "set $name [set $name]"
    }
    incr replaced
  } else {
    puts $out $line
  }
}
close $out
puts "grade_sdc: wrote $output for DDR5-$grade ([expr {$replaced ? {grade values set} : {no grade values used}}])"
