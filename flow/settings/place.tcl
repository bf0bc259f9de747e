# Placement; the padding holds for every later legalization too
set place_density 0.62
set place_pad_sites 1
set place_timing_driven 0
set repair_setup_margin_ps 25
set repair_slew_margin_pct 10
set repair_cap_margin_pct 10
