name,figure,value
whewellite_rtc,bench_core_mpixels_per_s,1000
whewellite_rtc,bench_mpixels_per_s,594
whewellite_rtc,bench_workload_end_ns,84943
whewellite_rtc,bench_workload_start_ns,34375
whewellite_rtc,cell_area_um2,8362.04
whewellite_rtc,core_area_um2,34292.2
whewellite_rtc,die_area_um2,35943.8
whewellite_rtc,excepted_endpoints,6792
whewellite_rtc,exceptions,12
whewellite_rtc,hold_slack_ns,0.001403
whewellite_rtc,max_delays_ns,1
whewellite_rtc,period_ns,1
whewellite_rtc,power_mw,58.1007
whewellite_rtc,setup_slack_ns,0.026347
whewellite_rtc,synth_cells,45592
whewellite_rtc,timed_endpoints,79205
whewellite_rtc,wire_length_um,334133
whewellite_rtc_1050,bench_core_mpixels_per_s,1000
whewellite_rtc_1050,bench_mpixels_per_s,594
whewellite_rtc_1050,bench_workload_end_ns,84943
whewellite_rtc_1050,bench_workload_start_ns,34375
whewellite_rtc_1050,cell_area_um2,8410.56
whewellite_rtc_1050,core_area_um2,34292.2
whewellite_rtc_1050,die_area_um2,35943.8
whewellite_rtc_1050,excepted_endpoints,6812
whewellite_rtc_1050,exceptions,12
whewellite_rtc_1050,hold_slack_ns,0.001414
whewellite_rtc_1050,max_delays_ns,0.952
whewellite_rtc_1050,period_ns,0.952
whewellite_rtc_1050,power_mw,39.1542
whewellite_rtc_1050,setup_slack_ns,0.020222
whewellite_rtc_1050,synth_cells,45887
whewellite_rtc_1050,timed_endpoints,79277
whewellite_rtc_1050,wire_length_um,327743
whewellite_rtc_1050_eco4,bench_core_mpixels_per_s,1000
whewellite_rtc_1050_eco4,bench_mpixels_per_s,594
whewellite_rtc_1050_eco4,bench_workload_end_ns,84943
whewellite_rtc_1050_eco4,bench_workload_start_ns,34375
whewellite_rtc_1050_eco4,cell_area_um2,8412.38
whewellite_rtc_1050_eco4,core_area_um2,34292.2
whewellite_rtc_1050_eco4,die_area_um2,35943.8
whewellite_rtc_1050_eco4,excepted_endpoints,6852
whewellite_rtc_1050_eco4,exceptions,13
whewellite_rtc_1050_eco4,hold_slack_ns,0.001414
whewellite_rtc_1050_eco4,max_delays_ns,1.452
whewellite_rtc_1050_eco4,period_ns,0.952
whewellite_rtc_1050_eco4,power_mw,39.156
whewellite_rtc_1050_eco4,setup_slack_ns,0.02026
whewellite_rtc_1050_eco4,synth_cells,45906
whewellite_rtc_1050_eco4,timed_endpoints,79289
whewellite_rtc_1050_eco4,wire_length_um,327893
whewellite_rtc_1050_eco5,bench_core_mpixels_per_s,1000
whewellite_rtc_1050_eco5,bench_mpixels_per_s,594
whewellite_rtc_1050_eco5,bench_workload_end_ns,84943
whewellite_rtc_1050_eco5,bench_workload_start_ns,34375
whewellite_rtc_1050_eco5,cell_area_um2,8487.92
whewellite_rtc_1050_eco5,core_area_um2,34292.2
whewellite_rtc_1050_eco5,die_area_um2,35943.8
whewellite_rtc_1050_eco5,excepted_endpoints,6852
whewellite_rtc_1050_eco5,exceptions,13
whewellite_rtc_1050_eco5,hold_slack_ns,0.001407
whewellite_rtc_1050_eco5,max_delays_ns,1.452
whewellite_rtc_1050_eco5,period_ns,0.952
whewellite_rtc_1050_eco5,power_mw,39.1569
whewellite_rtc_1050_eco5,setup_slack_ns,0.021055
whewellite_rtc_1050_eco5,synth_cells,45906
whewellite_rtc_1050_eco5,timed_endpoints,79289
whewellite_rtc_1050_eco5,wire_length_um,328263
whewellite_rtc_1050_eco6,bench_core_mpixels_per_s,1000
whewellite_rtc_1050_eco6,bench_mpixels_per_s,594
whewellite_rtc_1050_eco6,bench_workload_end_ns,84943
whewellite_rtc_1050_eco6,bench_workload_start_ns,34375
whewellite_rtc_1050_eco6,cell_area_um2,8487.92
whewellite_rtc_1050_eco6,core_area_um2,34292.2
whewellite_rtc_1050_eco6,die_area_um2,35943.8
whewellite_rtc_1050_eco6,excepted_endpoints,6864
whewellite_rtc_1050_eco6,exceptions,13
whewellite_rtc_1050_eco6,hold_slack_ns,0.001407
whewellite_rtc_1050_eco6,max_delays_ns,1.452
whewellite_rtc_1050_eco6,period_ns,0.952
whewellite_rtc_1050_eco6,power_mw,39.1573
whewellite_rtc_1050_eco6,setup_slack_ns,0.014685
whewellite_rtc_1050_eco6,synth_cells,45045
whewellite_rtc_1050_eco6,timed_endpoints,79289
whewellite_rtc_1050_eco6,wire_length_um,328679
whewellite_rtc_compact,bench_core_mpixels_per_s,1000
whewellite_rtc_compact,bench_mpixels_per_s,594
whewellite_rtc_compact,bench_workload_end_ns,84943
whewellite_rtc_compact,bench_workload_start_ns,34375
whewellite_rtc_compact,cell_area_um2,8574.03
whewellite_rtc_compact,core_area_um2,26901.8
whewellite_rtc_compact,die_area_um2,28366.8
whewellite_rtc_compact,excepted_endpoints,6872
whewellite_rtc_compact,exceptions,13
whewellite_rtc_compact,hold_slack_ns,0.004127
whewellite_rtc_compact,max_delays_ns,1.5
whewellite_rtc_compact,period_ns,1
whewellite_rtc_compact,power_mw,38.9816
whewellite_rtc_compact,setup_slack_ns,0.058888
whewellite_rtc_compact,synth_cells,45733
whewellite_rtc_compact,timed_endpoints,79774
whewellite_rtc_compact,wire_length_um,337626
whewellite_rtc_eco1,bench_core_mpixels_per_s,1000
whewellite_rtc_eco1,bench_mpixels_per_s,594
whewellite_rtc_eco1,bench_workload_end_ns,84943
whewellite_rtc_eco1,bench_workload_start_ns,34375
whewellite_rtc_eco1,cell_area_um2,8361.97
whewellite_rtc_eco1,core_area_um2,34292.2
whewellite_rtc_eco1,die_area_um2,35943.8
whewellite_rtc_eco1,excepted_endpoints,6792
whewellite_rtc_eco1,exceptions,12
whewellite_rtc_eco1,hold_slack_ns,0.001403
whewellite_rtc_eco1,max_delays_ns,1
whewellite_rtc_eco1,period_ns,1
whewellite_rtc_eco1,power_mw,58.101
whewellite_rtc_eco1,setup_slack_ns,0.026337
whewellite_rtc_eco1,synth_cells,45977
whewellite_rtc_eco1,timed_endpoints,79204
whewellite_rtc_eco1,wire_length_um,334132
whewellite_rtc_eco2,bench_core_mpixels_per_s,1000
whewellite_rtc_eco2,bench_mpixels_per_s,594
whewellite_rtc_eco2,bench_workload_end_ns,84943
whewellite_rtc_eco2,bench_workload_start_ns,34375
whewellite_rtc_eco2,cell_area_um2,8367.78
whewellite_rtc_eco2,core_area_um2,34292.2
whewellite_rtc_eco2,die_area_um2,35943.8
whewellite_rtc_eco2,excepted_endpoints,6808
whewellite_rtc_eco2,exceptions,12
whewellite_rtc_eco2,hold_slack_ns,0.001403
whewellite_rtc_eco2,max_delays_ns,1
whewellite_rtc_eco2,period_ns,1
whewellite_rtc_eco2,power_mw,58.1079
whewellite_rtc_eco2,setup_slack_ns,0.026308
whewellite_rtc_eco2,synth_cells,45477
whewellite_rtc_eco2,timed_endpoints,79242
whewellite_rtc_eco2,wire_length_um,334331
whewellite_rtc_eco3,bench_core_mpixels_per_s,1000
whewellite_rtc_eco3,bench_mpixels_per_s,594
whewellite_rtc_eco3,bench_workload_end_ns,84943
whewellite_rtc_eco3,bench_workload_start_ns,34375
whewellite_rtc_eco3,cell_area_um2,8366.08
whewellite_rtc_eco3,core_area_um2,34292.2
whewellite_rtc_eco3,die_area_um2,35943.8
whewellite_rtc_eco3,excepted_endpoints,6808
whewellite_rtc_eco3,exceptions,12
whewellite_rtc_eco3,hold_slack_ns,0.00243
whewellite_rtc_eco3,max_delays_ns,1
whewellite_rtc_eco3,period_ns,1
whewellite_rtc_eco3,power_mw,38.8607
whewellite_rtc_eco3,setup_slack_ns,0.025939
whewellite_rtc_eco3,synth_cells,45378
whewellite_rtc_eco3,timed_endpoints,79275
whewellite_rtc_eco3,wire_length_um,334509
whewellite_rtc_eco4,bench_core_mpixels_per_s,1000
whewellite_rtc_eco4,bench_mpixels_per_s,594
whewellite_rtc_eco4,bench_workload_end_ns,84943
whewellite_rtc_eco4,bench_workload_start_ns,34375
whewellite_rtc_eco4,cell_area_um2,8367.8
whewellite_rtc_eco4,core_area_um2,34292.2
whewellite_rtc_eco4,die_area_um2,35943.8
whewellite_rtc_eco4,excepted_endpoints,6848
whewellite_rtc_eco4,exceptions,13
whewellite_rtc_eco4,hold_slack_ns,0.00243
whewellite_rtc_eco4,max_delays_ns,1.5
whewellite_rtc_eco4,period_ns,1
whewellite_rtc_eco4,power_mw,38.8627
whewellite_rtc_eco4,setup_slack_ns,0.026817
whewellite_rtc_eco4,synth_cells,45579
whewellite_rtc_eco4,timed_endpoints,79287
whewellite_rtc_eco4,wire_length_um,334600
whewellite_rtc_eco5,bench_core_mpixels_per_s,1000
whewellite_rtc_eco5,bench_mpixels_per_s,594
whewellite_rtc_eco5,bench_workload_end_ns,84943
whewellite_rtc_eco5,bench_workload_start_ns,34375
whewellite_rtc_eco5,cell_area_um2,8443.34
whewellite_rtc_eco5,core_area_um2,34292.2
whewellite_rtc_eco5,die_area_um2,35943.8
whewellite_rtc_eco5,excepted_endpoints,6848
whewellite_rtc_eco5,exceptions,13
whewellite_rtc_eco5,hold_slack_ns,0.002431
whewellite_rtc_eco5,max_delays_ns,1.5
whewellite_rtc_eco5,period_ns,1
whewellite_rtc_eco5,power_mw,38.8635
whewellite_rtc_eco5,setup_slack_ns,0.026817
whewellite_rtc_eco5,synth_cells,45579
whewellite_rtc_eco5,timed_endpoints,79287
whewellite_rtc_eco5,wire_length_um,334971
whewellite_rtc_eco6,bench_core_mpixels_per_s,1000
whewellite_rtc_eco6,bench_mpixels_per_s,594
whewellite_rtc_eco6,bench_workload_end_ns,84943
whewellite_rtc_eco6,bench_workload_start_ns,34375
whewellite_rtc_eco6,cell_area_um2,8443.34
whewellite_rtc_eco6,core_area_um2,34292.2
whewellite_rtc_eco6,die_area_um2,35943.8
whewellite_rtc_eco6,excepted_endpoints,6860
whewellite_rtc_eco6,exceptions,13
whewellite_rtc_eco6,hold_slack_ns,0.002431
whewellite_rtc_eco6,max_delays_ns,1.5
whewellite_rtc_eco6,period_ns,1
whewellite_rtc_eco6,power_mw,38.8639
whewellite_rtc_eco6,setup_slack_ns,0.02631
whewellite_rtc_eco6,synth_cells,45547
whewellite_rtc_eco6,timed_endpoints,79287
whewellite_rtc_eco6,wire_length_um,335351
whewellite_rtc_full,bench_core_mpixels_per_s,1000
whewellite_rtc_full,bench_mpixels_per_s,594
whewellite_rtc_full,bench_workload_end_ns,84943
whewellite_rtc_full,bench_workload_start_ns,34375
whewellite_rtc_full,cell_area_um2,8544.54
whewellite_rtc_full,core_area_um2,34292.2
whewellite_rtc_full,die_area_um2,35943.8
whewellite_rtc_full,excepted_endpoints,6872
whewellite_rtc_full,exceptions,13
whewellite_rtc_full,hold_slack_ns,0.00408
whewellite_rtc_full,max_delays_ns,1.5
whewellite_rtc_full,period_ns,1
whewellite_rtc_full,power_mw,39.3046
whewellite_rtc_full,setup_slack_ns,0.053456
whewellite_rtc_full,synth_cells,45733
whewellite_rtc_full,timed_endpoints,79774
whewellite_rtc_full,wire_length_um,348839
whewellite_rtc_full1050,bench_core_mpixels_per_s,1000
whewellite_rtc_full1050,bench_mpixels_per_s,594
whewellite_rtc_full1050,bench_workload_end_ns,84943
whewellite_rtc_full1050,bench_workload_start_ns,34375
whewellite_rtc_full1050,cell_area_um2,8499.37
whewellite_rtc_full1050,core_area_um2,34292.2
whewellite_rtc_full1050,die_area_um2,35943.8
whewellite_rtc_full1050,excepted_endpoints,6884
whewellite_rtc_full1050,exceptions,13
whewellite_rtc_full1050,hold_slack_ns,0.003956
whewellite_rtc_full1050,max_delays_ns,1.452
whewellite_rtc_full1050,period_ns,0.952
whewellite_rtc_full1050,power_mw,39.322
whewellite_rtc_full1050,setup_slack_ns,0.022138
whewellite_rtc_full1050,synth_cells,45790
whewellite_rtc_full1050,timed_endpoints,79780
whewellite_rtc_full1050,wire_length_um,341326
