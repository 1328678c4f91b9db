name,figure,value
baseline_engine,bench_cycles,12651
baseline_engine,bench_planned_source_cycles,372
baseline_engine,bench_source_cycles,372
baseline_engine,cell_area_um2,3655.79
baseline_engine,core_area_um2,8191.41
baseline_engine,die_area_um2,8599.14
baseline_engine,excepted_endpoints,0
baseline_engine,exceptions,2
baseline_engine,hold_slack_ns,0.009494
baseline_engine,period_ns,0.8889
baseline_engine,power_mw,54.1206
baseline_engine,setup_slack_ns,0.013727
baseline_engine,synth_cells,23962
baseline_engine,timed_endpoints,12160
baseline_engine,wire_length_um,140258
jones_unit,bench_cycles,12651
jones_unit,bench_planned_source_cycles,372
jones_unit,bench_source_cycles,372
jones_unit,cell_area_um2,4877.37
jones_unit,core_area_um2,16708.2
jones_unit,die_area_um2,17307.4
jones_unit,excepted_endpoints,0
jones_unit,exceptions,2
jones_unit,hold_slack_ns,0.005272
jones_unit,period_ns,0.8889
jones_unit,power_mw,38.0033
jones_unit,setup_slack_ns,0.011518
jones_unit,synth_cells,33045
jones_unit,timed_endpoints,15409
jones_unit,wire_length_um,192473
visibility_predictor,bench_cycles,12651
visibility_predictor,bench_planned_source_cycles,372
visibility_predictor,bench_source_cycles,372
visibility_predictor,cell_area_um2,2127.72
visibility_predictor,core_area_um2,66034.7
visibility_predictor,die_area_um2,68413
visibility_predictor,excepted_endpoints,102
visibility_predictor,exceptions,19
visibility_predictor,hold_slack_ns,0.003669
visibility_predictor,max_delays_ns,10.8889
visibility_predictor,period_ns,0.8889
visibility_predictor,power_mw,258.232
visibility_predictor,setup_slack_ns,0.037962
visibility_predictor,source_cycle_ratio,1
visibility_predictor,synth_cells,9574
visibility_predictor,timed_endpoints,15675
visibility_predictor,wire_length_um,109355
