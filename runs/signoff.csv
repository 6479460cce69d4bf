name,figure,value
vendace_mrl,bench_cycles_per_completion,3.59
vendace_mrl,bench_ingress_latency_cycles,12
vendace_mrl,bench_read_to_response_cycles,5
vendace_mrl,cell_area_um2,10266.8
vendace_mrl,core_area_um2,31522
vendace_mrl,die_area_um2,33592.3
vendace_mrl,excepted_endpoints,2796
vendace_mrl,exceptions,36
vendace_mrl,hold_slack_ns,0.005347
vendace_mrl,max_delays_ns,1.5
vendace_mrl,period_ns,1.111
vendace_mrl,power_mw,115.124
vendace_mrl,setup_slack_ns,0.024133
vendace_mrl,synth_cells,63555
vendace_mrl,timed_endpoints,55174
vendace_mrl,wire_length_um,514972
vendace_mrl_1ghz,bench_cycles_per_completion,3.59
vendace_mrl_1ghz,bench_ingress_latency_cycles,12
vendace_mrl_1ghz,bench_read_to_response_cycles,5
vendace_mrl_1ghz,cell_area_um2,10268
vendace_mrl_1ghz,core_area_um2,31522
vendace_mrl_1ghz,die_area_um2,33592.3
vendace_mrl_1ghz,excepted_endpoints,2796
vendace_mrl_1ghz,exceptions,36
vendace_mrl_1ghz,hold_slack_ns,0.005505
vendace_mrl_1ghz,max_delays_ns,1.5
vendace_mrl_1ghz,period_ns,1
vendace_mrl_1ghz,power_mw,127.288
vendace_mrl_1ghz,setup_slack_ns,0.016222
vendace_mrl_1ghz,synth_cells,62415
vendace_mrl_1ghz,timed_endpoints,55174
vendace_mrl_1ghz,wire_length_um,534506
vendace_mrl_1ghz_low_power,bench_cycles_per_completion,3.59
vendace_mrl_1ghz_low_power,bench_ingress_latency_cycles,12
vendace_mrl_1ghz_low_power,bench_read_to_response_cycles,5
vendace_mrl_1ghz_low_power,cell_area_um2,10327.4
vendace_mrl_1ghz_low_power,core_area_um2,31522
vendace_mrl_1ghz_low_power,die_area_um2,33592.3
vendace_mrl_1ghz_low_power,excepted_endpoints,2840
vendace_mrl_1ghz_low_power,exceptions,36
vendace_mrl_1ghz_low_power,hold_slack_ns,0.00514
vendace_mrl_1ghz_low_power,max_delays_ns,1.5
vendace_mrl_1ghz_low_power,period_ns,1
vendace_mrl_1ghz_low_power,power_mw,88.5
vendace_mrl_1ghz_low_power,setup_slack_ns,0.040573
vendace_mrl_1ghz_low_power,synth_cells,63665
vendace_mrl_1ghz_low_power,timed_endpoints,55280
vendace_mrl_1ghz_low_power,wire_length_um,537353
vendace_mrl_counter_clear,bench_cycles_per_completion,3.59
vendace_mrl_counter_clear,bench_ingress_latency_cycles,12
vendace_mrl_counter_clear,bench_read_to_response_cycles,5
vendace_mrl_counter_clear,cell_area_um2,10308.4
vendace_mrl_counter_clear,core_area_um2,31522
vendace_mrl_counter_clear,die_area_um2,33592.3
vendace_mrl_counter_clear,excepted_endpoints,2796
vendace_mrl_counter_clear,exceptions,36
vendace_mrl_counter_clear,hold_slack_ns,0.005347
vendace_mrl_counter_clear,max_delays_ns,1.5
vendace_mrl_counter_clear,period_ns,1.111
vendace_mrl_counter_clear,power_mw,115.127
vendace_mrl_counter_clear,setup_slack_ns,0.024133
vendace_mrl_counter_clear,synth_cells,62415
vendace_mrl_counter_clear,timed_endpoints,55174
vendace_mrl_counter_clear,wire_length_um,516476
