name,figure,value
tnr,bench_msample_per_s,276.8
tnr,cell_area_um2,816981
tnr,core_area_um2,2.78366e+06
tnr,die_area_um2,2.8668e+06
tnr,excepted_endpoints,2659
tnr,exceptions,9
tnr,hold_slack_ns,0.071483
tnr,max_delays_ns,27.042
tnr,period_ns,7.042
tnr,power_mw,101.993
tnr,setup_slack_ns,0.599178
tnr,synth_cells,30741
tnr,timed_endpoints,33920
tnr,wire_length_um,3.31631e+06
tnr-eco,bench_msample_per_s,276.8
tnr-eco,cell_area_um2,813067
tnr-eco,core_area_um2,2.78049e+06
tnr-eco,die_area_um2,2.8636e+06
tnr-eco,excepted_endpoints,2633
tnr-eco,exceptions,9
tnr-eco,hold_slack_ns,0.073863
tnr-eco,max_delays_ns,27.042
tnr-eco,period_ns,7.042
tnr-eco,power_mw,101.243
tnr-eco,setup_slack_ns,0.692266
tnr-eco,synth_cells,30620
tnr-eco,timed_endpoints,33848
tnr-eco,wire_length_um,3.21422e+06
