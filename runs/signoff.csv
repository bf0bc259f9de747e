name,figure,value
rla,bench_line_gbps,39.81
rla,cell_area_um2,15117.9
rla,core_area_um2,64925.9
rla,die_area_um2,70570.1
rla,excepted_endpoints,268
rla,exceptions,12
rla,hold_slack_ns,-0.004513
rla,max_delays_ns,1.1764
rla,period_ns,1.1764
rla,power_mw,117.077
rla,setup_slack_ns,0.021784
rla,synth_cells,90356
rla,timed_endpoints,76688
rla,wire_length_um,953895
