include = ["signoff/rre_8000.limits.toml", "signoff/rre.power.toml"]
design = "design.json"

[vars]
build = "build/rre"

[files]
synth = "$build/synth/rre.v"
def = "$build/final/rre.def"
gds = "$build/final/rre.gds"

# The block takes release 1.0's place in the chip floorplan
[frozen]
start = "$build/footprint/rre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the outline, the pins and their order are release 1.0's, whose floorplan make footprint builds from its commit"

# The workload runs dfi_clk at the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# Release 3.0's goals at DDR5-8000: the workload power at least 4.0 mW below the baseline layout of its sources
# (90.25 mW), and a static drop of at most 1.2% per rail, which leaves the chip 0.8% of its 2%
[[goal]]
figure = "power_mw"
max = 86.24

[[goal]]
figure = "ir_drop_pct"
max = 1.2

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
