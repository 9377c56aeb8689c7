# rre flow settings

# Libraries
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(ASAP7_USE_VT) {RVT LVT}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R

# Floorplan
set ::env(CORE_UTILIZATION) 52
set ::env(CORE_ASPECT_RATIO) 1.6
set ::env(CORE_MARGIN) 2.16
set ::env(MACRO_PLACE_HALO) {2.0 2.0}
set ::env(MACRO_ROWS_HALO_X) 2.0
set ::env(MACRO_ROWS_HALO_Y) 2.0
set ::env(DFI_BAND_DEPTH) 15.0
set ::env(MACRO_CHANNEL) 8.0
set ::env(MACRO_STACK_GAP) 1.08
# Inset of the channels' own supply straps from each channel edge (flow/pdn.tcl)
set ::env(CHANNEL_STRAP_INSET) 1.0
set ::env(TAPCELL_DISTANCE) 25
set ::env(PIN_TABLE) [file join [file dirname [file normalize [info script]]] rre_pins.tsv]

# Core width and height in um, fixed at RTL freeze from 52% utilization of
# the synthesized cells with scan, the macros and the taps
set ::env(CORE_AREA) {121.284 193.86}

# Placement
set ::env(PLACE_DENSITY) 0.62
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(SCAN_CHAINS_DFI) 7
set ::env(SCAN_CHAINS_HCLK) 1

# Clock tree
set ::env(CLOCK_PORTS) {dfi_clk hclk scan_clk}
set ::env(CLOCK_MUX_PORTS) {dfi_clk hclk}
set ::env(CLOCK_MUX_INSET) 3.0
set ::env(CLOCK_PORT_BUFFER) BUFx12_ASAP7_75t_L
set ::env(PORT_BUFFER) BUFx3_ASAP7_75t_L
set ::env(TEST_CONTROL_PORTS) {scan_en test_mode}
set ::env(MIN_CLOCK_LAYER) M4
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(MACRO_CLOCK_PIN) clk
set ::env(CLOCK_GATE_CELL) ICGx8DC_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::env(CTS_ROOT_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(CTS_MAX_SKEW) 40
set ::env(BALANCED_CLOCKS) {dfi_clk hclk}
# Placement rule of the large clock buffers and of the clock gates that drive leaves (flow/clock_drivers.tcl), in um
set ::env(CLOCK_DRIVER_CELLS) {BUFx12_ASAP7_75t_* BUFx12f_ASAP7_75t_* BUFx16f_ASAP7_75t_* BUFx24_ASAP7_75t_*}
set ::env(CLOCK_DRIVER_REACH) 1.0
set ::env(CLOCK_DRIVER_END_GAP) 1.0
set ::env(CLOCK_DRIVER_SEARCH) 10.0
set ::env(BALANCE_BUFFER) BUFx4_ASAP7_75t_L
set ::env(BALANCE_BUFFERS) 12
set ::env(BALANCE_TOLERANCE) 10

# Repair after the tree, times in ps
set ::env(SETUP_MARGIN) 10
set ::env(HOLD_MARGIN) 15
set ::env(HOLD_BUFFER_PERCENT) 20
set ::env(HOLD_CELLS) {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Routing
set ::env(ROUTING_ADJUSTMENT) 0.25
set ::env(ROUTE_SETUP_LIMIT) -25
set ::env(ROUTE_HOLD_LIMIT) -5

# Final layout
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set ::env(PHYSICAL_CELLS) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_R}

# Spare cells, distances in um
set ::env(SPARE_PITCH) 15.0
set ::env(SPARE_SEARCH) 7.5
set ::env(SPARE_CONTROL_UNITS) {u_subch_*/u_recovery.* u_subch_*/u_alert_locator.* u_csr/* u_cdc_*/* u_subch_*/u_scoreboard.* u_subch_*/u_open_rows.*}
set ::env(SPARE_DATA_REGISTERS) {*.gen_entry* *.gen_bank* *.r1_data* *.r2_data* *.sch_rddata*}
set ::env(SPARE_CONTROL_REGISTERS) 120
# Islands that the rules above give for the placement of the present netlist, which the flow holds the layout to
# (run r49: 73 grid, 50 control, 22 channel and 2 fill; release 3.0's layout has 141)
set ::env(SPARE_ISLANDS) 147
set ::env(SPARE_FILL_REACH) 10.7
set ::env(SPARE_REACH) 11.0
