name,figure,value
sme,bench_report_latency_cycles,598
sme,bench_segment_cycles,4081
sme,cell_area_um2,8349.03
sme,core_area_um2,134060
sme,die_area_um2,135750
sme,excepted_endpoints,330
sme,exceptions,8
sme,hold_slack_ns,0.006109
sme,max_delays_ns,0.88889
sme,period_ns,0.88889
sme,power_mw,128.112
sme,setup_slack_ns,0.014424
sme,synth_cells,42161
sme,timed_endpoints,46497
sme,wire_length_um,487691
sme_b0,bench_report_latency_cycles,598
sme_b0,bench_segment_cycles,4081
sme_b0,cell_area_um2,5709.85
sme_b0,core_area_um2,134060
sme_b0,die_area_um2,135750
sme_b0,eco_cells,1061
sme_b0,excepted_endpoints,328
sme_b0,exceptions,8
sme_b0,hold_slack_ns,0.005679
sme_b0,max_delays_ns,0.88889
sme_b0,period_ns,0.88889
sme_b0,power_mw,122.886
sme_b0,setup_slack_ns,0.008894
sme_b0,synth_cells,30562
sme_b0,timed_endpoints,27712
sme_b0,wire_length_um,314202
sme_partition,bench_report_latency_cycles,598
sme_partition,bench_segment_cycles,4081
sme_partition,cell_area_um2,6303.4
sme_partition,core_area_um2,13254.4
sme_partition,die_area_um2,13790
sme_partition,excepted_endpoints,0
sme_partition,exceptions,2
sme_partition,hold_slack_ns,0.010505
sme_partition,period_ns,0.88889
sme_partition,power_mw,25.8015
sme_partition,setup_slack_ns,0.087881
sme_partition,synth_cells,37047
sme_partition,timed_endpoints,26838
sme_partition,wire_length_um,154629
sme_partition_b0,bench_report_latency_cycles,598
sme_partition_b0,bench_segment_cycles,4081
sme_partition_b0,cell_area_um2,6382.91
sme_partition_b0,core_area_um2,13254.4
sme_partition_b0,die_area_um2,13790
sme_partition_b0,eco_cells,728
sme_partition_b0,excepted_endpoints,0
sme_partition_b0,exceptions,2
sme_partition_b0,hold_slack_ns,0.002875
sme_partition_b0,period_ns,0.88889
sme_partition_b0,power_mw,25.9316
sme_partition_b0,setup_slack_ns,0.065943
sme_partition_b0,synth_cells,37047
sme_partition_b0,timed_endpoints,26838
sme_partition_b0,wire_length_um,155631
