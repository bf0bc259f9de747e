# Floorplan

# Outline fixed by the chip floorplan; the core is the die less the margin, on the row and site grid
set die_size_um {290.412 243.000}
set core_margin_um 5.4

set ctx_west_limit_um 70.0
set macro_channel_um 8.0
set macro_halo_um 2.0
# Gap between the two stacked context-state SRAMs of a column, a multiple of the 48 nm M4 pitch so that both
# keep their pins on the tracks. Abutted, the corner pin of one lay within M4 spacing of the other (run C2).
set state_gap_um 0.960
# Room west of the lane FIFO pair for the port buffers and the two lanes that face west
set fifo_offset_um 19.0
set keepout_size_um 25.0
set keepout_layers {M1 M2 M3 M4}
# Strip under the register-port pins for the register block, about a quarter filled
set register_strip_um 60.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance_um 25
