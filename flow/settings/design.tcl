# Kit, cell choice and routing layers, read by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top rla

# The first flavour gives the flops, tie cells and clock buffers
set vt_flavours {L R SL}
set cell_lib_names {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
  SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Single-corner stages time at the slow corner
set slow_corner SS

# Units, reported separately by synthesis and the placement stages
set units {lane_fifo distributor slice page_store resequencer np_tx reg_port regs}

# Scan flop pairs: every plain flop has a scan twin of the same drive
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
