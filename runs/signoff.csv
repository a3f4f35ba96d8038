name,figure,value
bowfin_wcu,bench_beats_per_kcycle,1000
bowfin_wcu,bench_cycles,9223
bowfin_wcu,bench_fetch_latency_cycles,7
bowfin_wcu,bench_fetch_wait_cycles,10
bowfin_wcu,cell_area_um2,11479.2
bowfin_wcu,core_area_um2,70263.9
bowfin_wcu,die_area_um2,70857.9
bowfin_wcu,excepted_endpoints,1996
bowfin_wcu,exceptions,12
bowfin_wcu,hold_slack_ns,-0.251486
bowfin_wcu,max_delays_ns,6.886
bowfin_wcu,period_ns,0.943
bowfin_wcu,power_mw,135.218
bowfin_wcu,setup_slack_ns,-1.30178
bowfin_wcu,synth_cells,40279
bowfin_wcu,timed_endpoints,63315
bowfin_wcu,wire_length_um,754274
wcu_slice,bench_beats_per_kcycle,1000
wcu_slice,bench_cycles,9223
wcu_slice,bench_fetch_latency_cycles,7
wcu_slice,bench_fetch_wait_cycles,10
wcu_slice,cell_area_um2,3505.95
wcu_slice,core_area_um2,10628.7
wcu_slice,die_area_um2,10866.3
wcu_slice,excepted_endpoints,0
wcu_slice,exceptions,4
wcu_slice,hold_slack_ns,0.004958
wcu_slice,period_ns,0.943
wcu_slice,power_mw,21.9091
wcu_slice,setup_slack_ns,0.005287
wcu_slice,synth_cells,14888
wcu_slice,timed_endpoints,19914
wcu_slice,wire_length_um,135008
