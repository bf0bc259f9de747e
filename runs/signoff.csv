name,figure,value
rla,bench_line_gbps,39.81
rla,cell_area_um2,14475
rla,core_area_um2,64875.8
rla,die_area_um2,70517.6
rla,excepted_endpoints,268
rla,exceptions,12
rla,hold_slack_ns,-0.210501
rla,max_delays_ns,1.1764
rla,period_ns,1.1764
rla,power_mw,118.642
rla,setup_slack_ns,0.058025
rla,synth_cells,93650
rla,timed_endpoints,69180
rla,wire_length_um,912890
