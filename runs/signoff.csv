name,figure,value
idu,bench_latency_cycles,4
idu,bench_window_rate,1
idu,cell_area_um2,10855.2
idu,core_area_um2,59301.2
idu,die_area_um2,61442.7
idu,excepted_endpoints,0
idu,exceptions,4
idu,hold_slack_ns,0.004116
idu,period_ns,1.25
idu,power_mw,104.344
idu,setup_slack_ns,0.010297
idu,synth_cells,84656
idu,timed_endpoints,54913
idu,wire_length_um,951557
idu-held-group,bench_latency_cycles,4
idu-held-group,bench_window_rate,1
idu-held-group,cell_area_um2,10857
idu-held-group,core_area_um2,59301.2
idu-held-group,die_area_um2,61442.7
idu-held-group,excepted_endpoints,0
idu-held-group,exceptions,4
idu-held-group,hold_slack_ns,0.004116
idu-held-group,period_ns,1.25
idu-held-group,power_mw,104.344
idu-held-group,setup_slack_ns,0.010298
idu-held-group,synth_cells,84518
idu-held-group,timed_endpoints,54913
idu-held-group,wire_length_um,951689
idu-lock-rule,bench_latency_cycles,5
idu-lock-rule,bench_window_rate,1
idu-lock-rule,cell_area_um2,8962.6
idu-lock-rule,core_area_um2,59301.2
idu-lock-rule,die_area_um2,61442.7
idu-lock-rule,excepted_endpoints,0
idu-lock-rule,exceptions,4
idu-lock-rule,hold_slack_ns,0.00968
idu-lock-rule,period_ns,1.25
idu-lock-rule,power_mw,104.074
idu-lock-rule,setup_slack_ns,0.010944
idu-lock-rule,synth_cells,71915
idu-lock-rule,timed_endpoints,43573
idu-lock-rule,wire_length_um,735921
