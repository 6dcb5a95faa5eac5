name,figure,value
tru_channel,bench_power_from_ns,8995
tru_channel,bench_power_to_ns,10996
tru_channel,bench_shadow_writes_per_kcycle,4000
tru_channel,bench_trigger_latency_ps,12765
tru_channel,cell_area_um2,4458.61
tru_channel,core_area_um2,7019.25
tru_channel,die_area_um2,7387.39
tru_channel,excepted_endpoints,2294
tru_channel,exceptions,16
tru_channel,hold_slack_ns,0.000373
tru_channel,max_delays_ns,11
tru_channel,period_ns,1.25
tru_channel,power_mw,4.39472
tru_channel,setup_slack_ns,0.055726
tru_channel,synth_cells,24028
tru_channel,timed_endpoints,27892
tru_channel,wire_length_um,195099
tru_top,bench_power_from_ns,8995
tru_top,bench_power_to_ns,10996
tru_top,bench_shadow_writes_per_kcycle,4000
tru_top,bench_trigger_latency_ps,12765
tru_top,cell_area_um2,6773.5
tru_top,core_area_um2,65108.4
tru_top,die_area_um2,65877.3
tru_top,excepted_endpoints,510
tru_top,exceptions,20
tru_top,hold_slack_ns,0.004466
tru_top,max_delays_ns,11
tru_top,period_ns,1
tru_top,power_mw,151.656
tru_top,setup_slack_ns,-0.003372
tru_top,synth_cells,34950
tru_top,timed_endpoints,37790
tru_top,wire_length_um,786481
