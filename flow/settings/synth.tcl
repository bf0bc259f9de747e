# Synthesis
set synth_delay_ps 1176.4
set synth_load_ff 3.9
# Units mapped for area within the delay target, and that target for their logic between registers
set abc_area_units {lane_fifo distributor slice page_store resequencer np_tx reg_port regs}
set abc_area_target_ps 900
