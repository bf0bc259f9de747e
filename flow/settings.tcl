# Flow settings by stage, read by the Yosys and OpenROAD scripts and by scripts/check_floorplan.py

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top rla

# The first flavour gives the flops, tie cells and clock buffers
set vt_flavours {L R SL}
set cell_lib_names {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
  SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}

# Synthesis
set synth_units {lane_fifo distributor slice page_store resequencer np_tx reg_port regs}
set synth_corner SS
set synth_delay_ps 1176.4
set synth_load_ff 3.9
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Scan flop pairs: every plain flop has a scan twin of the same drive
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# Floorplan
set core_utilization 0.53
set core_aspect 1.2
set core_margin_um 5.4
set ctx_west_limit_um 70.0
set macro_channel_um 8.0
set macro_halo_um 2.0
# Gap between the two stacked context-state SRAMs of a column, a multiple of the 48 nm M4 pitch so that both
# keep their pins on the tracks. Abutted, the corner pin of one lay within M4 spacing of the other (run C2).
set state_gap_um 0.960
set keepout_size_um 25.0
set keepout_layers {M1 M2 M3 M4}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance_um 25

# Power grid
set pdn_rail_width_um 0.018
set pdn_m5_width_um 0.12
set pdn_m5_pitch_um 5.4
set pdn_m6_width_um 0.288
set pdn_m6_pitch_um 5.4

# Placement
set place_density 0.62
set place_pad_sites 1
set place_timing_driven 0
set repair_setup_margin_ps 25
set repair_slew_margin_pct 10
set repair_cap_margin_pct 10

# Routing, and repair at global route
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_slew_margin_pct 25
set route_cap_margin_pct 10
set route_hold_margin_ps 20
