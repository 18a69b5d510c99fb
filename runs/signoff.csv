name,figure,value
tnr,bench_msample_per_s,276.8
tnr,cell_area_um2,802186
tnr,core_area_um2,2.78366e+06
tnr,die_area_um2,2.8668e+06
tnr,excepted_endpoints,2631
tnr,exceptions,9
tnr,hold_slack_ns,0.067602
tnr,max_delays_ns,27.042
tnr,period_ns,7.042
tnr,power_mw,104.461
tnr,setup_slack_ns,0.425825
tnr,synth_cells,30897
tnr,timed_endpoints,33768
tnr,wire_length_um,3.2457e+06
