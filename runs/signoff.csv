name,figure,value
loach_ptm,bench_ch0_amp_latency,19
loach_ptm,bench_ch0_msps,2125.4
loach_ptm,bench_ch0_phase_latency,19
loach_ptm,bench_ch1_amp_latency,19
loach_ptm,bench_ch1_msps,2125.4
loach_ptm,bench_ch1_phase_latency,19
loach_ptm,bench_cycles,18048
loach_ptm,bench_workload_end_ns,16982.9
loach_ptm,bench_workload_start_ns,14122.3
loach_ptm,cell_area_um2,7222.14
loach_ptm,ch0_latency_difference,0
loach_ptm,ch1_latency_difference,0
loach_ptm,core_area_um2,25563.2
loach_ptm,die_area_um2,26274.4
loach_ptm,excepted_endpoints,344
loach_ptm,exceptions,10
loach_ptm,hold_slack_ns,0.005591
loach_ptm,max_delays_ns,0.941
loach_ptm,period_ns,0.941
loach_ptm,power_mw,75.7564
loach_ptm,setup_slack_ns,0.047722
loach_ptm,synth_cells,56137
loach_ptm,timed_endpoints,19894
loach_ptm,wire_length_um,236426
loach_ptm_b0,bench_ch0_amp_latency,19
loach_ptm_b0,bench_ch0_msps,2125.4
loach_ptm_b0,bench_ch0_phase_latency,19
loach_ptm_b0,bench_ch1_amp_latency,19
loach_ptm_b0,bench_ch1_msps,2125.4
loach_ptm_b0,bench_ch1_phase_latency,19
loach_ptm_b0,bench_cycles,18048
loach_ptm_b0,bench_workload_end_ns,16982.9
loach_ptm_b0,bench_workload_start_ns,14122.3
loach_ptm_b0,cell_area_um2,7201.57
loach_ptm_b0,ch0_latency_difference,0
loach_ptm_b0,ch1_latency_difference,0
loach_ptm_b0,core_area_um2,24493.6
loach_ptm_b0,die_area_um2,25193.2
loach_ptm_b0,excepted_endpoints,344
loach_ptm_b0,exceptions,10
loach_ptm_b0,hold_slack_ns,0.004427
loach_ptm_b0,max_delays_ns,0.941
loach_ptm_b0,period_ns,0.941
loach_ptm_b0,power_mw,75.8851
loach_ptm_b0,setup_slack_ns,0.036953
loach_ptm_b0,synth_cells,56137
loach_ptm_b0,timed_endpoints,19894
loach_ptm_b0,wire_length_um,251075
loach_ptm_b0_eco1,bench_ch0_amp_latency,19
loach_ptm_b0_eco1,bench_ch0_msps,2125.4
loach_ptm_b0_eco1,bench_ch0_phase_latency,19
loach_ptm_b0_eco1,bench_ch1_amp_latency,19
loach_ptm_b0_eco1,bench_ch1_msps,2125.4
loach_ptm_b0_eco1,bench_ch1_phase_latency,19
loach_ptm_b0_eco1,bench_cycles,18048
loach_ptm_b0_eco1,bench_workload_end_ns,16982.9
loach_ptm_b0_eco1,bench_workload_start_ns,14122.3
loach_ptm_b0_eco1,cell_area_um2,7201.69
loach_ptm_b0_eco1,ch0_latency_difference,0
loach_ptm_b0_eco1,ch1_latency_difference,0
loach_ptm_b0_eco1,core_area_um2,24493.6
loach_ptm_b0_eco1,die_area_um2,25193.2
loach_ptm_b0_eco1,excepted_endpoints,344
loach_ptm_b0_eco1,exceptions,10
loach_ptm_b0_eco1,hold_slack_ns,0.00444
loach_ptm_b0_eco1,max_delays_ns,0.941
loach_ptm_b0_eco1,period_ns,0.941
loach_ptm_b0_eco1,power_mw,75.8853
loach_ptm_b0_eco1,setup_slack_ns,0.036953
loach_ptm_b0_eco1,synth_cells,59233
loach_ptm_b0_eco1,timed_endpoints,19894
loach_ptm_b0_eco1,wire_length_um,251124
loach_ptm_b0_eco2,bench_ch0_amp_latency,19
loach_ptm_b0_eco2,bench_ch0_msps,2125.4
loach_ptm_b0_eco2,bench_ch0_phase_latency,19
loach_ptm_b0_eco2,bench_ch1_amp_latency,19
loach_ptm_b0_eco2,bench_ch1_msps,2125.4
loach_ptm_b0_eco2,bench_ch1_phase_latency,19
loach_ptm_b0_eco2,bench_cycles,18048
loach_ptm_b0_eco2,bench_workload_end_ns,16982.9
loach_ptm_b0_eco2,bench_workload_start_ns,14122.3
loach_ptm_b0_eco2,cell_area_um2,7202.27
loach_ptm_b0_eco2,ch0_latency_difference,0
loach_ptm_b0_eco2,ch1_latency_difference,0
loach_ptm_b0_eco2,core_area_um2,24493.6
loach_ptm_b0_eco2,die_area_um2,25193.2
loach_ptm_b0_eco2,excepted_endpoints,344
loach_ptm_b0_eco2,exceptions,10
loach_ptm_b0_eco2,hold_slack_ns,0.004436
loach_ptm_b0_eco2,max_delays_ns,0.941
loach_ptm_b0_eco2,period_ns,0.941
loach_ptm_b0_eco2,power_mw,75.8856
loach_ptm_b0_eco2,setup_slack_ns,0.036953
loach_ptm_b0_eco2,synth_cells,56457
loach_ptm_b0_eco2,timed_endpoints,19898
loach_ptm_b0_eco2,wire_length_um,251192
loach_ptm_b0_g1200,bench_ch0_amp_latency,19
loach_ptm_b0_g1200,bench_ch0_msps,2401
loach_ptm_b0_g1200,bench_ch0_phase_latency,19
loach_ptm_b0_g1200,bench_ch1_amp_latency,19
loach_ptm_b0_g1200,bench_ch1_msps,2401
loach_ptm_b0_g1200,bench_ch1_phase_latency,19
loach_ptm_b0_g1200,bench_cycles,19940
loach_ptm_b0_g1200,bench_workload_end_ns,16609.8
loach_ptm_b0_g1200,bench_workload_start_ns,14077.5
loach_ptm_b0_g1200,cell_area_um2,7649.88
loach_ptm_b0_g1200,ch0_latency_difference,0
loach_ptm_b0_g1200,ch1_latency_difference,0
loach_ptm_b0_g1200,core_area_um2,24493.6
loach_ptm_b0_g1200,die_area_um2,25193.2
loach_ptm_b0_g1200,excepted_endpoints,344
loach_ptm_b0_g1200,exceptions,10
loach_ptm_b0_g1200,hold_slack_ns,0.005625
loach_ptm_b0_g1200,max_delays_ns,0.833
loach_ptm_b0_g1200,period_ns,0.833
loach_ptm_b0_g1200,power_mw,80.7108
loach_ptm_b0_g1200,setup_slack_ns,0.010106
loach_ptm_b0_g1200,synth_cells,59233
loach_ptm_b0_g1200,timed_endpoints,19894
loach_ptm_b0_g1200,wire_length_um,275609
loach_ptm_b0_g1200_eco2,bench_ch0_amp_latency,19
loach_ptm_b0_g1200_eco2,bench_ch0_msps,2401
loach_ptm_b0_g1200_eco2,bench_ch0_phase_latency,19
loach_ptm_b0_g1200_eco2,bench_ch1_amp_latency,19
loach_ptm_b0_g1200_eco2,bench_ch1_msps,2401
loach_ptm_b0_g1200_eco2,bench_ch1_phase_latency,19
loach_ptm_b0_g1200_eco2,bench_cycles,19940
loach_ptm_b0_g1200_eco2,bench_workload_end_ns,16609.8
loach_ptm_b0_g1200_eco2,bench_workload_start_ns,14077.5
loach_ptm_b0_g1200_eco2,cell_area_um2,7650.46
loach_ptm_b0_g1200_eco2,ch0_latency_difference,0
loach_ptm_b0_g1200_eco2,ch1_latency_difference,0
loach_ptm_b0_g1200_eco2,core_area_um2,24493.6
loach_ptm_b0_g1200_eco2,die_area_um2,25193.2
loach_ptm_b0_g1200_eco2,excepted_endpoints,344
loach_ptm_b0_g1200_eco2,exceptions,10
loach_ptm_b0_g1200_eco2,hold_slack_ns,0.005625
loach_ptm_b0_g1200_eco2,max_delays_ns,0.833
loach_ptm_b0_g1200_eco2,period_ns,0.833
loach_ptm_b0_g1200_eco2,power_mw,80.7111
loach_ptm_b0_g1200_eco2,setup_slack_ns,0.010029
loach_ptm_b0_g1200_eco2,synth_cells,56457
loach_ptm_b0_g1200_eco2,timed_endpoints,19898
loach_ptm_b0_g1200_eco2,wire_length_um,275647
loach_ptm_eco1,bench_ch0_amp_latency,19
loach_ptm_eco1,bench_ch0_msps,2125.4
loach_ptm_eco1,bench_ch0_phase_latency,19
loach_ptm_eco1,bench_ch1_amp_latency,19
loach_ptm_eco1,bench_ch1_msps,2125.4
loach_ptm_eco1,bench_ch1_phase_latency,19
loach_ptm_eco1,bench_cycles,18048
loach_ptm_eco1,bench_workload_end_ns,16982.9
loach_ptm_eco1,bench_workload_start_ns,14122.3
loach_ptm_eco1,cell_area_um2,7222.26
loach_ptm_eco1,ch0_latency_difference,0
loach_ptm_eco1,ch1_latency_difference,0
loach_ptm_eco1,core_area_um2,25563.2
loach_ptm_eco1,die_area_um2,26274.4
loach_ptm_eco1,excepted_endpoints,344
loach_ptm_eco1,exceptions,10
loach_ptm_eco1,hold_slack_ns,0.005593
loach_ptm_eco1,max_delays_ns,0.941
loach_ptm_eco1,period_ns,0.941
loach_ptm_eco1,power_mw,75.7569
loach_ptm_eco1,setup_slack_ns,0.047745
loach_ptm_eco1,synth_cells,59233
loach_ptm_eco1,timed_endpoints,19894
loach_ptm_eco1,wire_length_um,236532
loach_ptm_eco2,bench_ch0_amp_latency,19
loach_ptm_eco2,bench_ch0_msps,2125.4
loach_ptm_eco2,bench_ch0_phase_latency,19
loach_ptm_eco2,bench_ch1_amp_latency,19
loach_ptm_eco2,bench_ch1_msps,2125.4
loach_ptm_eco2,bench_ch1_phase_latency,19
loach_ptm_eco2,bench_cycles,18048
loach_ptm_eco2,bench_workload_end_ns,16982.9
loach_ptm_eco2,bench_workload_start_ns,14122.3
loach_ptm_eco2,cell_area_um2,7222.84
loach_ptm_eco2,ch0_latency_difference,0
loach_ptm_eco2,ch1_latency_difference,0
loach_ptm_eco2,core_area_um2,25563.2
loach_ptm_eco2,die_area_um2,26274.4
loach_ptm_eco2,excepted_endpoints,344
loach_ptm_eco2,exceptions,10
loach_ptm_eco2,hold_slack_ns,0.00559
loach_ptm_eco2,max_delays_ns,0.941
loach_ptm_eco2,period_ns,0.941
loach_ptm_eco2,power_mw,75.757
loach_ptm_eco2,setup_slack_ns,0.047745
loach_ptm_eco2,synth_cells,56457
loach_ptm_eco2,timed_endpoints,19898
loach_ptm_eco2,wire_length_um,236569
loach_ptm_g1200,bench_ch0_amp_latency,19
loach_ptm_g1200,bench_ch0_msps,2401
loach_ptm_g1200,bench_ch0_phase_latency,19
loach_ptm_g1200,bench_ch1_amp_latency,19
loach_ptm_g1200,bench_ch1_msps,2401
loach_ptm_g1200,bench_ch1_phase_latency,19
loach_ptm_g1200,bench_cycles,19940
loach_ptm_g1200,bench_workload_end_ns,16609.8
loach_ptm_g1200,bench_workload_start_ns,14077.5
loach_ptm_g1200,cell_area_um2,7744.59
loach_ptm_g1200,ch0_latency_difference,0
loach_ptm_g1200,ch1_latency_difference,0
loach_ptm_g1200,core_area_um2,25563.2
loach_ptm_g1200,die_area_um2,26274.4
loach_ptm_g1200,excepted_endpoints,344
loach_ptm_g1200,exceptions,10
loach_ptm_g1200,hold_slack_ns,0.005328
loach_ptm_g1200,max_delays_ns,0.833
loach_ptm_g1200,period_ns,0.833
loach_ptm_g1200,power_mw,80.6459
loach_ptm_g1200,setup_slack_ns,0.018685
loach_ptm_g1200,synth_cells,59233
loach_ptm_g1200,timed_endpoints,19894
loach_ptm_g1200,wire_length_um,251179
loach_ptm_g1200_eco2,bench_ch0_amp_latency,19
loach_ptm_g1200_eco2,bench_ch0_msps,2401
loach_ptm_g1200_eco2,bench_ch0_phase_latency,19
loach_ptm_g1200_eco2,bench_ch1_amp_latency,19
loach_ptm_g1200_eco2,bench_ch1_msps,2401
loach_ptm_g1200_eco2,bench_ch1_phase_latency,19
loach_ptm_g1200_eco2,bench_cycles,19940
loach_ptm_g1200_eco2,bench_workload_end_ns,16609.8
loach_ptm_g1200_eco2,bench_workload_start_ns,14077.5
loach_ptm_g1200_eco2,cell_area_um2,7745.17
loach_ptm_g1200_eco2,ch0_latency_difference,0
loach_ptm_g1200_eco2,ch1_latency_difference,0
loach_ptm_g1200_eco2,core_area_um2,25563.2
loach_ptm_g1200_eco2,die_area_um2,26274.4
loach_ptm_g1200_eco2,excepted_endpoints,344
loach_ptm_g1200_eco2,exceptions,10
loach_ptm_g1200_eco2,hold_slack_ns,0.005328
loach_ptm_g1200_eco2,max_delays_ns,0.833
loach_ptm_g1200_eco2,period_ns,0.833
loach_ptm_g1200_eco2,power_mw,80.6462
loach_ptm_g1200_eco2,setup_slack_ns,0.018685
loach_ptm_g1200_eco2,synth_cells,56457
loach_ptm_g1200_eco2,timed_endpoints,19898
loach_ptm_g1200_eco2,wire_length_um,251257
