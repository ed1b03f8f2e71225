name,figure,value
mannheim_fec,bench_block_latency_periods,6.9
mannheim_fec,bench_decodes_per_period,57.4
mannheim_fec,bench_input_rate_pct,100
mannheim_fec,bench_ready_latency_periods,6.9
mannheim_fec,cell_area_um2,21679.9
mannheim_fec,core_area_um2,56423.3
mannheim_fec,die_area_um2,90479
mannheim_fec,excepted_endpoints,0
mannheim_fec,exceptions,2
mannheim_fec,hold_slack_ns,0.010245
mannheim_fec,period_ns,0.943
mannheim_fec,power_mw,212.168
mannheim_fec,setup_slack_ns,0.007305
mannheim_fec,synth_cells,126025
mannheim_fec,timed_endpoints,100806
mannheim_fec,wire_length_um,1.58474e+06
mannheim_fec_b0,b0_touched_pct,0.174454
mannheim_fec_b0,bench_block_latency_periods,6.9
mannheim_fec_b0,bench_decodes_per_period,57.4
mannheim_fec_b0,bench_input_rate_pct,100
mannheim_fec_b0,bench_ready_latency_periods,6.9
mannheim_fec_b0,cell_area_um2,21711.7
mannheim_fec_b0,core_area_um2,56423.3
mannheim_fec_b0,die_area_um2,90479
mannheim_fec_b0,excepted_endpoints,0
mannheim_fec_b0,exceptions,2
mannheim_fec_b0,hold_slack_ns,0.005853
mannheim_fec_b0,period_ns,0.943
mannheim_fec_b0,power_mw,212.233
mannheim_fec_b0,setup_slack_ns,0.005801
mannheim_fec_b0,synth_cells,126025
mannheim_fec_b0,timed_endpoints,100806
mannheim_fec_b0,wire_length_um,1.58522e+06
