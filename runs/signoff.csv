name,figure,value
eoc_partition,bench_column_hits_per_1000_cycles,248
eoc_partition,bench_link_words_per_1000_cycles,500
eoc_partition,bench_partition_hits_per_1000_cycles,1998
eoc_partition,cell_area_um2,647666
eoc_partition,core_area_um2,1.54675e+06
eoc_partition,die_area_um2,1.56803e+06
eoc_partition,excepted_endpoints,2
eoc_partition,exceptions,9
eoc_partition,hold_slack_ns,0.124831
eoc_partition,max_delays_ns,8
eoc_partition,period_ns,8.474
eoc_partition,power_mw,36.8241
eoc_partition,setup_slack_ns,1.6916
eoc_partition,synth_cells,33554
eoc_partition,timed_endpoints,54278
eoc_partition,wire_length_um,1.71902e+06
eoc_partition_eco1,bench_column_hits_per_1000_cycles,248
eoc_partition_eco1,bench_link_words_per_1000_cycles,500
eoc_partition_eco1,bench_partition_hits_per_1000_cycles,1998
eoc_partition_eco1,cell_area_um2,659948
eoc_partition_eco1,core_area_um2,1.54675e+06
eoc_partition_eco1,die_area_um2,1.56803e+06
eoc_partition_eco1,excepted_endpoints,2
eoc_partition_eco1,exceptions,9
eoc_partition_eco1,hold_slack_ns,0.10388
eoc_partition_eco1,max_delays_ns,8
eoc_partition_eco1,period_ns,8.474
eoc_partition_eco1,power_mw,37.4605
eoc_partition_eco1,setup_slack_ns,0.354476
eoc_partition_eco1,synth_cells,34185
eoc_partition_eco1,timed_endpoints,55133
eoc_partition_eco1,wire_length_um,1.8382e+06
eoc_partition_eco3,bench_column_hits_per_1000_cycles,248
eoc_partition_eco3,bench_link_words_per_1000_cycles,500
eoc_partition_eco3,bench_partition_hits_per_1000_cycles,1998
eoc_partition_eco3,cell_area_um2,686184
eoc_partition_eco3,core_area_um2,1.63451e+06
eoc_partition_eco3,die_area_um2,1.65637e+06
eoc_partition_eco3,excepted_endpoints,2
eoc_partition_eco3,exceptions,9
eoc_partition_eco3,hold_slack_ns,0.098982
eoc_partition_eco3,max_delays_ns,8
eoc_partition_eco3,period_ns,8.474
eoc_partition_eco3,power_mw,38.0818
eoc_partition_eco3,setup_slack_ns,0.939624
eoc_partition_eco3,synth_cells,35684
eoc_partition_eco3,timed_endpoints,56942
eoc_partition_eco3,wire_length_um,1.93547e+06
eoc_partition_g140,bench_column_hits_per_1000_cycles,248
eoc_partition_g140,bench_link_words_per_1000_cycles,500
eoc_partition_g140,bench_partition_hits_per_1000_cycles,1998
eoc_partition_g140,cell_area_um2,658800
eoc_partition_g140,core_area_um2,1.56869e+06
eoc_partition_g140,die_area_um2,1.59011e+06
eoc_partition_g140,excepted_endpoints,2
eoc_partition_g140,exceptions,9
eoc_partition_g140,hold_slack_ns,0.115756
eoc_partition_g140,max_delays_ns,7
eoc_partition_g140,period_ns,7.142
eoc_partition_g140,power_mw,43.0368
eoc_partition_g140,setup_slack_ns,0.348093
eoc_partition_g140,synth_cells,34209
eoc_partition_g140,timed_endpoints,55133
eoc_partition_g140,wire_length_um,1.77794e+06
eoc_partition_g140_eco2,bench_column_hits_per_1000_cycles,248
eoc_partition_g140_eco2,bench_link_words_per_1000_cycles,500
eoc_partition_g140_eco2,bench_partition_hits_per_1000_cycles,1998
eoc_partition_g140_eco2,cell_area_um2,668590
eoc_partition_g140_eco2,core_area_um2,1.56869e+06
eoc_partition_g140_eco2,die_area_um2,1.59011e+06
eoc_partition_g140_eco2,excepted_endpoints,2
eoc_partition_g140_eco2,exceptions,9
eoc_partition_g140_eco2,hold_slack_ns,0.112587
eoc_partition_g140_eco2,max_delays_ns,7
eoc_partition_g140_eco2,period_ns,7.142
eoc_partition_g140_eco2,power_mw,43.6188
eoc_partition_g140_eco2,setup_slack_ns,0.35113
eoc_partition_g140_eco2,synth_cells,34823
eoc_partition_g140_eco2,timed_endpoints,55601
eoc_partition_g140_eco2,wire_length_um,1.85571e+06
eoc_partition_g140_eco3,bench_column_hits_per_1000_cycles,248
eoc_partition_g140_eco3,bench_link_words_per_1000_cycles,500
eoc_partition_g140_eco3,bench_partition_hits_per_1000_cycles,1998
eoc_partition_g140_eco3,cell_area_um2,689762
eoc_partition_g140_eco3,core_area_um2,1.63451e+06
eoc_partition_g140_eco3,die_area_um2,1.65637e+06
eoc_partition_g140_eco3,excepted_endpoints,2
eoc_partition_g140_eco3,exceptions,9
eoc_partition_g140_eco3,hold_slack_ns,0.096425
eoc_partition_g140_eco3,max_delays_ns,7
eoc_partition_g140_eco3,period_ns,7.142
eoc_partition_g140_eco3,power_mw,44.8846
eoc_partition_g140_eco3,setup_slack_ns,0.165136
eoc_partition_g140_eco3,synth_cells,37040
eoc_partition_g140_eco3,timed_endpoints,56942
eoc_partition_g140_eco3,wire_length_um,1.92505e+06
eoc_top,bench_column_hits_per_1000_cycles,248
eoc_top,bench_link_words_per_1000_cycles,500
eoc_top,bench_partition_hits_per_1000_cycles,1998
eoc_top,cell_area_um2,212385
eoc_top,core_area_um2,1.17902e+07
eoc_top,die_area_um2,1.18543e+07
eoc_top,excepted_endpoints,322
eoc_top,exceptions,21
eoc_top,hold_slack_ns,0.115113
eoc_top,max_delays_ns,8
eoc_top,period_ns,8.474
eoc_top,power_mw,160.429
eoc_top,setup_slack_ns,1.26584
eoc_top,synth_cells,7740
eoc_top,timed_endpoints,29779
eoc_top,wire_length_um,1.26818e+06
eoc_top_eco1,bench_column_hits_per_1000_cycles,248
eoc_top_eco1,bench_link_words_per_1000_cycles,500
eoc_top_eco1,bench_partition_hits_per_1000_cycles,1998
eoc_top_eco1,cell_area_um2,212811
eoc_top_eco1,core_area_um2,1.17902e+07
eoc_top_eco1,die_area_um2,1.18543e+07
eoc_top_eco1,excepted_endpoints,322
eoc_top_eco1,exceptions,21
eoc_top_eco1,hold_slack_ns,0.113235
eoc_top_eco1,max_delays_ns,8
eoc_top_eco1,period_ns,8.474
eoc_top_eco1,power_mw,162.99
eoc_top_eco1,setup_slack_ns,1.21497
eoc_top_eco1,synth_cells,7750
eoc_top_eco1,timed_endpoints,29779
eoc_top_eco1,wire_length_um,1.2701e+06
eoc_top_eco3,bench_column_hits_per_1000_cycles,248
eoc_top_eco3,bench_link_words_per_1000_cycles,500
eoc_top_eco3,bench_partition_hits_per_1000_cycles,1998
eoc_top_eco3,cell_area_um2,215591
eoc_top_eco3,core_area_um2,1.21502e+07
eoc_top_eco3,die_area_um2,1.22149e+07
eoc_top_eco3,excepted_endpoints,316
eoc_top_eco3,exceptions,21
eoc_top_eco3,hold_slack_ns,0.14103
eoc_top_eco3,max_delays_ns,8
eoc_top_eco3,period_ns,8.474
eoc_top_eco3,power_mw,165.959
eoc_top_eco3,setup_slack_ns,1.33007
eoc_top_eco3,synth_cells,7800
eoc_top_eco3,timed_endpoints,29638
eoc_top_eco3,wire_length_um,1.26517e+06
eoc_top_g140,bench_column_hits_per_1000_cycles,248
eoc_top_g140,bench_link_words_per_1000_cycles,500
eoc_top_g140,bench_partition_hits_per_1000_cycles,1998
eoc_top_g140,cell_area_um2,212025
eoc_top_g140,core_area_um2,1.18802e+07
eoc_top_g140,die_area_um2,1.19444e+07
eoc_top_g140,excepted_endpoints,322
eoc_top_g140,exceptions,21
eoc_top_g140,hold_slack_ns,0.141729
eoc_top_g140,max_delays_ns,7
eoc_top_g140,period_ns,7.142
eoc_top_g140,power_mw,187.6
eoc_top_g140,setup_slack_ns,0.203186
eoc_top_g140,synth_cells,7718
eoc_top_g140,timed_endpoints,29779
eoc_top_g140,wire_length_um,1.24913e+06
eoc_top_g140_eco2,bench_column_hits_per_1000_cycles,248
eoc_top_g140_eco2,bench_link_words_per_1000_cycles,500
eoc_top_g140_eco2,bench_partition_hits_per_1000_cycles,1998
eoc_top_g140_eco2,cell_area_um2,212278
eoc_top_g140_eco2,core_area_um2,1.18802e+07
eoc_top_g140_eco2,die_area_um2,1.19444e+07
eoc_top_g140_eco2,excepted_endpoints,322
eoc_top_g140_eco2,exceptions,21
eoc_top_g140_eco2,hold_slack_ns,0.141729
eoc_top_g140_eco2,max_delays_ns,7
eoc_top_g140_eco2,period_ns,7.142
eoc_top_g140_eco2,power_mw,189.91
eoc_top_g140_eco2,setup_slack_ns,0.203191
eoc_top_g140_eco2,synth_cells,7718
eoc_top_g140_eco2,timed_endpoints,29779
eoc_top_g140_eco2,wire_length_um,1.24922e+06
eoc_top_g140_eco3,bench_column_hits_per_1000_cycles,248
eoc_top_g140_eco3,bench_link_words_per_1000_cycles,500
eoc_top_g140_eco3,bench_partition_hits_per_1000_cycles,1998
eoc_top_g140_eco3,cell_area_um2,216168
eoc_top_g140_eco3,core_area_um2,1.21502e+07
eoc_top_g140_eco3,die_area_um2,1.22149e+07
eoc_top_g140_eco3,excepted_endpoints,316
eoc_top_g140_eco3,exceptions,21
eoc_top_g140_eco3,hold_slack_ns,0.125889
eoc_top_g140_eco3,max_delays_ns,7
eoc_top_g140_eco3,period_ns,7.142
eoc_top_g140_eco3,power_mw,194.897
eoc_top_g140_eco3,setup_slack_ns,1.04291
eoc_top_g140_eco3,synth_cells,7734
eoc_top_g140_eco3,timed_endpoints,29638
eoc_top_g140_eco3,wire_length_um,1.23863e+06
