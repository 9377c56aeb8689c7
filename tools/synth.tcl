# rre synthesis

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read libraries at SS, macros last so that the cells set the units
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Read the technology and cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin
# DFFHQx4 and DFFLQx4 give Q where the scan flops give QN, and latches have no scan form. The reset synchronizer's
# flop and the clock gate come only from their instances in the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG*}

# Bar the platform's congested sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
set includes {}
foreach folder $::env(RTL_INCLUDES) {
  lappend includes -include $folder
}
read_rtl -top $::env(TOP) {*}$includes {*}$::env(RTL_FILES)

# Keep the top-level units apart so that cells carry their unit in their names
set_keep_hierarchy -in_place {rre_subch rre_csr rre_cdc}

# Keep each revision bit's tie pair in a module of its own
# Nothing passes a border kept with -ports, so the ID read takes the strap's net and not a folded constant.
set_keep_hierarchy -ports rre_metal_const

# Keep registers by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep instantiated clock gates and reset synchronizer flops
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx1_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ DFFASRHQNx1_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ INVx1_*"]

# Keep both ties of every revision bit and their nets, the unused tie too, for a metal-only change
# The strapped net of each pair takes the name of the port value, so OUT-014 names eight of these nets.
set_dont_touch [get_cells -hierarchical {u_tie_high u_tie_low}]
set_dont_touch [get_nets -hierarchical {tie_high tie_low}]

# Synthesize
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$::env(TOP).v
