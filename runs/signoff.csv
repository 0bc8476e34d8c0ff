name,figure,value
kurtatsch,bench_decisions_per_cycle,8
kurtatsch,bench_window_end_ns,12100
kurtatsch,bench_window_start_ns,10434
kurtatsch,cell_area_um2,14076.2
kurtatsch,core_area_um2,111939
kurtatsch,die_area_um2,114066
kurtatsch,excepted_endpoints,1378
kurtatsch,exceptions,23
kurtatsch,hold_slack_ns,0.00747
kurtatsch,max_delays_ns,19.666
kurtatsch,period_ns,0.833
kurtatsch,power_mw,233.146
kurtatsch,setup_slack_ns,0
kurtatsch,synth_cells,68512
kurtatsch,timed_endpoints,218663
kurtatsch,wire_length_um,1.05197e+06
kurtatsch_pipe,bench_decisions_per_cycle,1
kurtatsch_pipe,cell_area_um2,4994.34
kurtatsch_pipe,core_area_um2,8093.36
kurtatsch_pipe,die_area_um2,8486.78
kurtatsch_pipe,excepted_endpoints,308
kurtatsch_pipe,exceptions,16
kurtatsch_pipe,hold_slack_ns,0.008347
kurtatsch_pipe,max_delays_ns,0.833
kurtatsch_pipe,period_ns,0.833
kurtatsch_pipe,power_mw,21.0644
kurtatsch_pipe,setup_slack_ns,0.032101
kurtatsch_pipe,synth_cells,36891
kurtatsch_pipe,timed_endpoints,53651
kurtatsch_pipe,wire_length_um,196746
