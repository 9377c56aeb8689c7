# rre functional mode

# Times are in ps and loads in fF, the units of the cell libraries.

# Speed grade: dfi_period and the DFI budgets
source [file join [file dirname [info script]] rre_grades.tcl]

# dfi_clk
create_clock -name dfi_clk -period $dfi_period [get_ports dfi_clk]
set_clock_uncertainty -setup 35 [get_clocks dfi_clk]
set_clock_uncertainty -hold 8 [get_clocks dfi_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode controls
# Hold test_mode at 0 so that both clock muxes pass dfi_clk and hclk and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 so that every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_clk low: the glitch-free clock muxes keep it as a term beside dfi_clk and hclk, which the timer would
# otherwise check as a clock gate.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their cells take 10% where the others take 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# DFI, west edge
set dfi_launch [at_mean_arrival dfi_clk]
set dfi_inputs [get_ports -filter "direction == input" {dfi_a_* dfi_b_*}]
set dfi_outputs [get_ports -filter "direction == output" {dfi_a_* dfi_b_*}]
set_input_delay {*}$dfi_launch -max $dfi_input_max $dfi_inputs
set_input_delay {*}$dfi_launch -min $dfi_input_min $dfi_inputs
set_output_delay {*}$dfi_launch -max $dfi_output_max $dfi_outputs
set_output_delay {*}$dfi_launch -min $dfi_output_min $dfi_outputs

# Scheduler, east edge
set sch_inputs [get_ports -filter "direction == input" {sch_a_* sch_b_*}]
set sch_outputs [get_ports -filter "direction == output" {sch_a_* sch_b_*}]
set_input_delay {*}$dfi_launch -max 530 $sch_inputs
set_input_delay {*}$dfi_launch -min 0 $sch_inputs
set_output_delay {*}$dfi_launch -max 530 $sch_outputs
set_output_delay {*}$dfi_launch -min 0 $sch_outputs

# AHB-Lite and interrupt, north edge
set ahb_launch [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp err_irq}]
set_input_delay {*}$ahb_launch -max 1250 $ahb_inputs
set_input_delay {*}$ahb_launch -min 0 $ahb_inputs
set_output_delay {*}$ahb_launch -max 1250 $ahb_outputs
set_output_delay {*}$ahb_launch -min 0 $ahb_outputs

# Scan ports
# Hold the scan inputs low: they feed only the scan pins of the flops, which scan_en leaves unused in this mode.
set_case_analysis 0 [get_ports scan_in*]
# Bound the scan outputs to one dfi_clk period: they show the last flop of each chain, which only shift mode
# observes.
set_max_delay $dfi_period -ignore_clock_latency -to [get_ports scan_out*]
# Drop hold on the scan outputs, which nothing samples in this mode.
set_false_path -hold -to [get_ports scan_out*]

# Crossings between hclk and dfi_clk
# The clocks are asynchronous and every crossing passes a synchronizer or a handshake with held data, so its delay
# is bounded to one dfi_clk period instead of timed.
set_max_delay $dfi_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dfi_clk]
# Bound the crossings from dfi_clk to hclk alike.
set_max_delay $dfi_period -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks hclk]
# Drop hold between the asynchronous clocks, which has no meaning there.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dfi_clk]
# Drop hold from dfi_clk to hclk alike.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks hclk]

# Asynchronous resets
# dfi_rst_n and hresetn are asserted at any time and reach only the reset synchronizers, so their delay is bounded
# to one dfi_clk period.
set_max_delay $dfi_period -ignore_clock_latency -from [get_ports {dfi_rst_n hresetn}]
# Drop removal on the reset inputs, whose release the synchronizers retime.
set_false_path -hold -from [get_ports {dfi_rst_n hresetn}]
