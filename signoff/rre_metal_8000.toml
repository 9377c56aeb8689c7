include = ["signoff/rre_8000.limits.toml", "signoff/rre.power.toml"]
design = "$build/design.json"

# Release 2.2: the metal-only change on release 2.1, held to the DDR5-8000 limits, with the patched RTL and
# testbench of eco/ and the layout that scripts/eco.mk builds from release 2.1's final layout
[vars]
build = "build/rre_metal"
release = "build/rre"

[files]
synth = "$build/synth/rre.v"
def = "$build/final/rre.def"
gds = "$build/final/rre.gds"

# Release 2.2 changes release 2.1 by its metal layers alone, so it keeps every cell, fill included, in its place, and
# the clock tree, the ports, the pins, their order and the outline. The layers above the signal routing (V7, M8, V8
# and M9) keep release 2.1's wires and vias; the signal layers change on the nets that the bit table touches.
[frozen]
start = "$release/final/rre.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on release 2.1's final layout, which make builds from release 2.1's RTL and scripts"

# Goals of the change, from its bit table (eco/bits.tsv): no cell added, removed, moved or resized, and no more nets
# rerouted than the table touches (17 D nets of the register block, the reset r, the two tie nets and two new nets
# of the island whose NOR2 and inverter give TRFC bit 8, and the two nets of each of the two revision straps)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# The workload runs dfi_clk at the grade's period
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]
vars = { RRE_GRADE = "8000" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]
vars = { RRE_GRADE = "8000" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Crossings between dfi_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_a.config_req", "u_cdc_a.config_ack", "u_cdc_a.status_req", "u_cdc_a.status_ack", "u_cdc_a.cfg_valid", "u_subch_a.fatal",
        "u_cdc_b.config_req", "u_cdc_b.config_ack", "u_cdc_b.status_req", "u_cdc_b.status_ack", "u_cdc_b.cfg_valid", "u_subch_b.fatal"]
reason = "request and acknowledge of the configuration and status handshakes, and the configured and fatal levels, each a register in its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held"]
to = ["u_cdc_a.config_q", "u_cdc_b.config_q"]
reason = "configuration held without reset from the request to the acknowledge, loaded on dfi_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_a.status_held", "u_cdc_b.status_held"]
to = ["u_cdc_a.status_copy", "u_cdc_b.status_copy"]
reason = "status words held from the request to the acknowledge, loaded on hclk only after the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["dfi_rst_n"]
to = ["u_dfi_reset_sync.u_first", "u_dfi_reset_sync.u_second"]
modes = ["func"]
reason = "dfi_clk reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.u_first", "u_hreset_sync.u_second"]
modes = ["func"]
reason = "hclk reset, asserted asynchronously and released through the reset synchronizer"

# The synchronized dfi_clk reset also sets an hclk reset synchronizer asynchronously, so that hclk sees every reset
# of the dfi_clk domain.
[[crossing]]
scheme = "reset"
from = ["u_dfi_reset_sync.u_second"]
modes = ["func"]
reason = "the synchronized dfi_clk reset, asserted asynchronously into the hclk reset synchronizer u_dfi_reset_hclk, whose output reaches the register block through one more synchronizer"

# Inputs that a simple AHB-Lite slave with 15-bit fields does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "word accesses only, so haddr[1:0] and the SEQ/NONSEQ difference are unused; bursts, protection and locking need no action in a zero-wait slave; no register field reaches above bit 14"
