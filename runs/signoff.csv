name,figure,value
tru_channel,bench_power_from_ns,8995
tru_channel,bench_power_to_ns,10996
tru_channel,bench_shadow_writes_per_kcycle,4000
tru_channel,bench_trigger_latency_ps,12765
tru_channel,cell_area_um2,4476.85
tru_channel,core_area_um2,7019.25
tru_channel,die_area_um2,7387.39
tru_channel,excepted_endpoints,2290
tru_channel,exceptions,16
tru_channel,hold_slack_ns,0.002322
tru_channel,max_delays_ns,11
tru_channel,period_ns,1.25
tru_channel,power_mw,4.3509
tru_channel,setup_slack_ns,0.057773
tru_channel,synth_cells,23766
tru_channel,timed_endpoints,27892
tru_channel,wire_length_um,203610
tru_top,bench_power_from_ns,8995
tru_top,bench_power_to_ns,10996
tru_top,bench_shadow_writes_per_kcycle,4000
tru_top,bench_trigger_latency_ps,12765
tru_top,cell_area_um2,6913.03
tru_top,core_area_um2,65108.4
tru_top,die_area_um2,65877.3
tru_top,excepted_endpoints,490
tru_top,exceptions,20
tru_top,hold_slack_ns,-0.020626
tru_top,max_delays_ns,11
tru_top,period_ns,1
tru_top,power_mw,151.52
tru_top,setup_slack_ns,0.001989
tru_top,synth_cells,34694
tru_top,timed_endpoints,37982
tru_top,wire_length_um,770904
