name,figure,value
kurtatsch,bench_decisions_per_cycle,8
kurtatsch,bench_window_end_ns,12100
kurtatsch,bench_window_start_ns,10434
kurtatsch,cell_area_um2,14146.1
kurtatsch,core_area_um2,111946
kurtatsch,die_area_um2,114073
kurtatsch,excepted_endpoints,1362
kurtatsch,exceptions,23
kurtatsch,hold_slack_ns,0.005169
kurtatsch,max_delays_ns,19.666
kurtatsch,period_ns,0.833
kurtatsch,power_mw,231.387
kurtatsch,setup_slack_ns,0
kurtatsch,synth_cells,68290
kurtatsch,timed_endpoints,218874
kurtatsch,wire_length_um,1.0428e+06
kurtatsch_pipe,bench_decisions_per_cycle,1
kurtatsch_pipe,cell_area_um2,5011.6
kurtatsch_pipe,core_area_um2,8098.1
kurtatsch_pipe,die_area_um2,8491.64
kurtatsch_pipe,excepted_endpoints,308
kurtatsch_pipe,exceptions,16
kurtatsch_pipe,hold_slack_ns,0.007934
kurtatsch_pipe,max_delays_ns,0.833
kurtatsch_pipe,period_ns,0.833
kurtatsch_pipe,power_mw,20.892
kurtatsch_pipe,setup_slack_ns,0.032444
kurtatsch_pipe,synth_cells,36862
kurtatsch_pipe,timed_endpoints,53660
kurtatsch_pipe,wire_length_um,203013
