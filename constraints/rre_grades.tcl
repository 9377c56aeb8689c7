# rre speed grades: the dfi_clk period and the DFI port budgets of each grade
#
# This is the one place where the grades differ. The func constraints source it and take the grade from the Tcl
# variable RRE_GRADE, or else from the environment variable of that name: each sign-off configuration passes it
# through its modes, and the layout flow passes the faster grade, whose budgets are the stricter ones (the plan,
# section Speed grades).
#
# Times are in ps. The DFI budgets of DDR5-8000 are those of DDR5-6800 scaled with the period (764 of 1,176 ps, 65%,
# to 650 of 1,000 ps), on the assumption that the PHY's retiming stage keeps its share of the period; the least input
# delay takes the stricter of the stated 40 ps and the scaled 34 ps, and the least output delay stays -30 ps.
# Scheduler, AHB-Lite and scan budgets are the same at both grades and stand in the constraint files.

if {![info exists ::RRE_GRADE]} {
  if {![info exists ::env(RRE_GRADE)]} {
    error "rre_grades.tcl: no speed grade given; set RRE_GRADE to 6800 or 8000"
  }
  set ::RRE_GRADE $::env(RRE_GRADE)
}

#                      dfi_clk  DFI input    DFI output
#                      period   min   max    min   max
set rre_grade_table {
  6800 {               1176     40    764    -30   764 }
  8000 {               1000     34    650    -30   650 }
}

if {![dict exists $rre_grade_table $::RRE_GRADE]} {
  error "rre_grades.tcl: unknown speed grade '$::RRE_GRADE'; the grades are [dict keys $rre_grade_table]"
}
lassign [dict get $rre_grade_table $::RRE_GRADE] \
  dfi_period dfi_input_min dfi_input_max dfi_output_min dfi_output_max
