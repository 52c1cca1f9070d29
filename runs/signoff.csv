name,figure,value
els,bench_all_handles_rate_permille,1000
els,bench_dropped_multicast_lowest_permille,547
els,bench_dropped_unicast_lowest_permille,622
els,bench_head_feed_class0_skipped_picks,0
els,bench_head_feed_class3_skipped_picks,0
els,bench_line_rate_permille,1000
els,bench_multicast8_rate_permille,441
els,bench_multicast_n1_f1_rate_permille,241
els,bench_multicast_n1_f2_rate_permille,478
els,bench_multicast_n1_f3_rate_permille,710
els,bench_multicast_n1_f4_rate_permille,979
els,bench_multicast_n2_f1_rate_permille,337
els,bench_multicast_n2_f2_rate_permille,656
els,bench_multicast_n2_f3_rate_permille,1000
els,bench_multicast_n2_f4_rate_permille,1000
els,bench_multicast_n4_f1_rate_permille,397
els,bench_multicast_n4_f2_rate_permille,795
els,bench_multicast_n4_f3_rate_permille,1000
els,bench_multicast_n4_f4_rate_permille,1000
els,bench_multicast_n8_f1_rate_permille,444
els,bench_multicast_n8_f2_rate_permille,883
els,bench_multicast_n8_f3_rate_permille,1000
els,bench_multicast_n8_f4_rate_permille,1000
els,bench_multicast_rate_permille,957
els,bench_one_link_rate_permille,1000
els,bench_paused_multicast_lowest_permille,418
els,bench_paused_queue_other_links_permille,701
els,bench_unicast1_rate_permille,510
els,cell_area_um2,8448.22
els,core_area_um2,46935.9
els,die_area_um2,48112.6
els,excepted_endpoints,10
els,exceptions,7
els,hold_slack_ns,0.007311
els,max_delays_ns,1.176
els,period_ns,1.176
els,power_mw,90.3166
els,setup_slack_ns,0.111981
els,synth_cells,41164
els,timed_endpoints,51289
els,wire_length_um,436014
els_eco,bench_all_handles_rate_permille,1000
els_eco,bench_line_rate_permille,1000
els_eco,bench_multicast8_rate_permille,452
els_eco,bench_multicast_rate_permille,756
els_eco,bench_one_link_rate_permille,1000
els_eco,bench_paused_queue_other_links_permille,655
els_eco,bench_unicast1_rate_permille,511
els_eco,cell_area_um2,8232.49
els_eco,core_area_um2,46935.9
els_eco,die_area_um2,48112.6
els_eco,excepted_endpoints,10
els_eco,exceptions,7
els_eco,hold_slack_ns,0.006994
els_eco,max_delays_ns,1.176
els_eco,period_ns,1.176
els_eco,power_mw,89.5592
els_eco,setup_slack_ns,0.100697
els_eco,synth_cells,39878
els_eco,timed_endpoints,50357
els_eco,wire_length_um,417352
link_pair,bench_all_handles_rate_permille,1000
link_pair,bench_dropped_multicast_lowest_permille,547
link_pair,bench_dropped_unicast_lowest_permille,622
link_pair,bench_head_feed_class0_skipped_picks,0
link_pair,bench_head_feed_class3_skipped_picks,0
link_pair,bench_line_rate_permille,1000
link_pair,bench_multicast8_rate_permille,441
link_pair,bench_multicast_n1_f1_rate_permille,241
link_pair,bench_multicast_n1_f2_rate_permille,478
link_pair,bench_multicast_n1_f3_rate_permille,710
link_pair,bench_multicast_n1_f4_rate_permille,979
link_pair,bench_multicast_n2_f1_rate_permille,337
link_pair,bench_multicast_n2_f2_rate_permille,656
link_pair,bench_multicast_n2_f3_rate_permille,1000
link_pair,bench_multicast_n2_f4_rate_permille,1000
link_pair,bench_multicast_n4_f1_rate_permille,397
link_pair,bench_multicast_n4_f2_rate_permille,795
link_pair,bench_multicast_n4_f3_rate_permille,1000
link_pair,bench_multicast_n4_f4_rate_permille,1000
link_pair,bench_multicast_n8_f1_rate_permille,444
link_pair,bench_multicast_n8_f2_rate_permille,883
link_pair,bench_multicast_n8_f3_rate_permille,1000
link_pair,bench_multicast_n8_f4_rate_permille,1000
link_pair,bench_multicast_rate_permille,957
link_pair,bench_one_link_rate_permille,1000
link_pair,bench_paused_multicast_lowest_permille,418
link_pair,bench_paused_queue_other_links_permille,701
link_pair,bench_unicast1_rate_permille,510
link_pair,cell_area_um2,4342.86
link_pair,core_area_um2,6982.89
link_pair,die_area_um2,7167.06
link_pair,excepted_endpoints,568
link_pair,exceptions,9
link_pair,hold_slack_ns,0.008065
link_pair,max_delays_ns,1.176
link_pair,period_ns,1.176
link_pair,power_mw,7.3377
link_pair,setup_slack_ns,0.050559
link_pair,synth_cells,18195
link_pair,timed_endpoints,33004
link_pair,wire_length_um,140802
link_pair_eco,bench_all_handles_rate_permille,1000
link_pair_eco,bench_line_rate_permille,1000
link_pair_eco,bench_multicast8_rate_permille,452
link_pair_eco,bench_multicast_rate_permille,756
link_pair_eco,bench_one_link_rate_permille,1000
link_pair_eco,bench_paused_queue_other_links_permille,655
link_pair_eco,bench_unicast1_rate_permille,511
link_pair_eco,cell_area_um2,4265.17
link_pair_eco,core_area_um2,6982.89
link_pair_eco,die_area_um2,7167.06
link_pair_eco,excepted_endpoints,568
link_pair_eco,exceptions,9
link_pair_eco,hold_slack_ns,0.007974
link_pair_eco,max_delays_ns,1.176
link_pair_eco,period_ns,1.176
link_pair_eco,power_mw,7.19627
link_pair_eco,setup_slack_ns,0.058437
link_pair_eco,synth_cells,17978
link_pair_eco,timed_endpoints,32800
link_pair_eco,wire_length_um,134928
