# rre speed grades

# Take the grade from the caller or the environment
# Each sign-off configuration passes RRE_GRADE through its modes, and the layout flow passes 8000, whose budgets are
# the stricter ones.
if {![info exists ::RRE_GRADE]} {
  if {![info exists ::env(RRE_GRADE)]} {
    error "rre_grades.tcl: no speed grade given; set RRE_GRADE to 6800 or 8000"
  }
  set ::RRE_GRADE $::env(RRE_GRADE)
}

# Period and DFI budgets in ps
# The DDR5-8000 DFI budgets are those of DDR5-6800 scaled with the period, on the assumption that the PHY's retiming
# stage keeps its share; the least input delay takes the stricter of the stated 40 ps and the scaled 34 ps.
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
