# Power grid
set pdn_rail_width_um 0.018
set pdn_m5_width_um 0.12
set pdn_m5_pitch_um 5.4
set pdn_m6_width_um 0.288
set pdn_m6_pitch_um 5.4
