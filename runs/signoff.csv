name,figure,value
kurtatsch,bench_decisions_per_cycle,8
kurtatsch,bench_window_end_ns,12100
kurtatsch,bench_window_start_ns,10434
kurtatsch,cell_area_um2,14123.2
kurtatsch,core_area_um2,112365
kurtatsch,die_area_um2,114499
kurtatsch,excepted_endpoints,1388
kurtatsch,exceptions,23
kurtatsch,hold_slack_ns,0.000747
kurtatsch,max_delays_ns,19.666
kurtatsch,period_ns,0.833
kurtatsch,power_mw,231.698
kurtatsch,setup_slack_ns,0
kurtatsch,synth_cells,68488
kurtatsch,timed_endpoints,218849
kurtatsch,wire_length_um,1.05398e+06
kurtatsch_pipe,bench_decisions_per_cycle,1
kurtatsch_pipe,cell_area_um2,4988.74
kurtatsch_pipe,core_area_um2,8112.31
kurtatsch_pipe,die_area_um2,8506.21
kurtatsch_pipe,excepted_endpoints,308
kurtatsch_pipe,exceptions,16
kurtatsch_pipe,hold_slack_ns,0.006918
kurtatsch_pipe,max_delays_ns,0.833
kurtatsch_pipe,period_ns,0.833
kurtatsch_pipe,power_mw,20.8475
kurtatsch_pipe,setup_slack_ns,0.037933
kurtatsch_pipe,synth_cells,37176
kurtatsch_pipe,timed_endpoints,53651
kurtatsch_pipe,wire_length_um,198233
