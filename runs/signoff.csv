name,figure,value
kurtatsch_pipe,bench_decisions_per_cycle,1
kurtatsch_pipe,cell_area_um2,5208.49
kurtatsch_pipe,core_area_um2,8093.36
kurtatsch_pipe,die_area_um2,8486.78
kurtatsch_pipe,excepted_endpoints,308
kurtatsch_pipe,exceptions,16
kurtatsch_pipe,hold_slack_ns,0.012629
kurtatsch_pipe,max_delays_ns,0.833
kurtatsch_pipe,period_ns,0.833
kurtatsch_pipe,power_mw,21.0907
kurtatsch_pipe,setup_slack_ns,0.04673
kurtatsch_pipe,synth_cells,36891
kurtatsch_pipe,timed_endpoints,53651
kurtatsch_pipe,wire_length_um,201087
