name,figure,value
dedispersion_slice,bench_frame_cycles,640
dedispersion_slice,bench_latency_cycles,7879
dedispersion_slice,cell_area_um2,8018.24
dedispersion_slice,core_area_um2,30051.7
dedispersion_slice,die_area_um2,31659
dedispersion_slice,excepted_endpoints,258
dedispersion_slice,exceptions,29
dedispersion_slice,hold_slack_ns,0.009684
dedispersion_slice,max_delays_ns,14.8828
dedispersion_slice,period_ns,0.976562
dedispersion_slice,power_mw,80.921
dedispersion_slice,setup_slack_ns,0.127757
dedispersion_slice,synth_cells,48027
dedispersion_slice,timed_endpoints,38478
dedispersion_slice,wire_length_um,317880
dedispersion_slice-lowpower,bench_frame_cycles,640
dedispersion_slice-lowpower,bench_latency_cycles,7879
dedispersion_slice-lowpower,cell_area_um2,7761.6
dedispersion_slice-lowpower,core_area_um2,30051.7
dedispersion_slice-lowpower,die_area_um2,31659
dedispersion_slice-lowpower,excepted_endpoints,258
dedispersion_slice-lowpower,exceptions,29
dedispersion_slice-lowpower,hold_slack_ns,0.008806
dedispersion_slice-lowpower,logic_power_mw,14.415
dedispersion_slice-lowpower,max_delays_ns,14.8828
dedispersion_slice-lowpower,period_ns,0.976562
dedispersion_slice-lowpower,power_mw,77.4287
dedispersion_slice-lowpower,setup_slack_ns,0.047023
dedispersion_slice-lowpower,synth_cells,46060
dedispersion_slice-lowpower,timed_endpoints,39058
dedispersion_slice-lowpower,wire_length_um,311333
dedispersion_slice-mask,bench_frame_cycles,640
dedispersion_slice-mask,bench_latency_cycles,7879
dedispersion_slice-mask,cell_area_um2,8038.19
dedispersion_slice-mask,core_area_um2,30051.7
dedispersion_slice-mask,die_area_um2,31659
dedispersion_slice-mask,excepted_endpoints,258
dedispersion_slice-mask,exceptions,29
dedispersion_slice-mask,hold_slack_ns,0.00913
dedispersion_slice-mask,max_delays_ns,14.8828
dedispersion_slice-mask,period_ns,0.976562
dedispersion_slice-mask,power_mw,80.9463
dedispersion_slice-mask,setup_slack_ns,0.048747
dedispersion_slice-mask,synth_cells,48055
dedispersion_slice-mask,timed_endpoints,38550
dedispersion_slice-mask,wire_length_um,332883
dedispersion_slice-metal,bench_frame_cycles,640
dedispersion_slice-metal,bench_latency_cycles,7879
dedispersion_slice-metal,cell_area_um2,7866.16
dedispersion_slice-metal,core_area_um2,30051.7
dedispersion_slice-metal,die_area_um2,31659
dedispersion_slice-metal,excepted_endpoints,258
dedispersion_slice-metal,exceptions,29
dedispersion_slice-metal,hold_slack_ns,0.008839
dedispersion_slice-metal,logic_power_mw,14.4162
dedispersion_slice-metal,max_delays_ns,14.8828
dedispersion_slice-metal,period_ns,0.976562
dedispersion_slice-metal,power_mw,77.4299
dedispersion_slice-metal,setup_slack_ns,0.047023
dedispersion_slice-metal,synth_cells,46066
dedispersion_slice-metal,timed_endpoints,39058
dedispersion_slice-metal,wire_length_um,312527
dedispersion_slice-r23,bench_frame_cycles,640
dedispersion_slice-r23,bench_latency_cycles,7879
dedispersion_slice-r23,cell_area_um2,7874.57
dedispersion_slice-r23,core_area_um2,30051.7
dedispersion_slice-r23,die_area_um2,31659
dedispersion_slice-r23,excepted_endpoints,264
dedispersion_slice-r23,exceptions,29
dedispersion_slice-r23,hold_slack_ns,0.008184
dedispersion_slice-r23,logic_power_mw,15.1893
dedispersion_slice-r23,max_delays_ns,14.8828
dedispersion_slice-r23,period_ns,0.976562
dedispersion_slice-r23,power_mw,78.2007
dedispersion_slice-r23,setup_slack_ns,0.046259
dedispersion_slice-r23,synth_cells,45752
dedispersion_slice-r23,timed_endpoints,39100
dedispersion_slice-r23,wire_length_um,303026
dedispersion_slice-spare,bench_frame_cycles,640
dedispersion_slice-spare,bench_latency_cycles,7879
dedispersion_slice-spare,cell_area_um2,7866.16
dedispersion_slice-spare,core_area_um2,30051.7
dedispersion_slice-spare,die_area_um2,31659
dedispersion_slice-spare,excepted_endpoints,258
dedispersion_slice-spare,exceptions,29
dedispersion_slice-spare,hold_slack_ns,0.008776
dedispersion_slice-spare,logic_power_mw,14.4159
dedispersion_slice-spare,max_delays_ns,14.8828
dedispersion_slice-spare,period_ns,0.976562
dedispersion_slice-spare,power_mw,77.4296
dedispersion_slice-spare,setup_slack_ns,0.047023
dedispersion_slice-spare,synth_cells,46060
dedispersion_slice-spare,timed_endpoints,39058
dedispersion_slice-spare,wire_length_um,312210
