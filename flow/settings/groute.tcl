# Repair at global route
set route_slew_margin_pct 25
set route_cap_margin_pct 10
# Global-route estimates read hold up to 3.7, 7.4 and 8.7 ps better than extraction at SS, TT and FF on the
# 95th percentile (run M1). The tree stage has already given every endpoint the placement margin, so this
# stage only mends what routing made worse, and the few outliers go to the ECO stage.
set route_hold_margin_ps 9
