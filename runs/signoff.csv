name,figure,value
cotinga_dqb,bench_ingress_latency_cycles,11
cotinga_dqb,bench_line_rate_pct,100
cotinga_dqb,cell_area_um2,8022.05
cotinga_dqb,core_area_um2,38881.2
cotinga_dqb,die_area_um2,40604.7
cotinga_dqb,excepted_endpoints,21230
cotinga_dqb,exceptions,29
cotinga_dqb,hold_slack_ns,0.008717
cotinga_dqb,max_delays_ns,6.0717
cotinga_dqb,period_ns,1.0717
cotinga_dqb,power_mw,63.7854
cotinga_dqb,setup_slack_ns,0.039269
cotinga_dqb,synth_cells,45727
cotinga_dqb,timed_endpoints,73969
cotinga_dqb,wire_length_um,624684
cotinga_dqb_1_3,bench_ingress_latency_cycles,11
cotinga_dqb_1_3,bench_line_rate_pct,100
cotinga_dqb_1_3,cell_area_um2,7256.82
cotinga_dqb_1_3,core_area_um2,38881.2
cotinga_dqb_1_3,die_area_um2,40604.7
cotinga_dqb_1_3,excepted_endpoints,22414
cotinga_dqb_1_3,exceptions,29
cotinga_dqb_1_3,hold_slack_ns,0.009865
cotinga_dqb_1_3,max_delays_ns,6.0717
cotinga_dqb_1_3,period_ns,1.0717
cotinga_dqb_1_3,power_mw,55.8857
cotinga_dqb_1_3,setup_slack_ns,0.038516
cotinga_dqb_1_3,standard_cell_power_mw,7.15401
cotinga_dqb_1_3,synth_cells,35433
cotinga_dqb_1_3,timed_endpoints,76334
cotinga_dqb_1_3,wire_length_um,596073
cotinga_dqb_1_4,bench_ingress_latency_cycles,11
cotinga_dqb_1_4,bench_line_rate_pct,100
cotinga_dqb_1_4,cell_area_um2,6983.78
cotinga_dqb_1_4,core_area_um2,38881.2
cotinga_dqb_1_4,die_area_um2,40604.7
cotinga_dqb_1_4,excepted_endpoints,22388
cotinga_dqb_1_4,exceptions,29
cotinga_dqb_1_4,hold_slack_ns,0.001144
cotinga_dqb_1_4,max_delays_ns,5.9186
cotinga_dqb_1_4,period_ns,0.9186
cotinga_dqb_1_4,power_mw,64.5695
cotinga_dqb_1_4,setup_slack_ns,0.002899
cotinga_dqb_1_4,synth_cells,35163
cotinga_dqb_1_4,timed_endpoints,76309
cotinga_dqb_1_4,wire_length_um,583754
cotinga_dqb_1_5,bench_ingress_latency_cycles,11
cotinga_dqb_1_5,bench_line_rate_pct,100
cotinga_dqb_1_5,cell_area_um2,7083.11
cotinga_dqb_1_5,core_area_um2,38799.4
cotinga_dqb_1_5,die_area_um2,40554.9
cotinga_dqb_1_5,excepted_endpoints,22594
cotinga_dqb_1_5,exceptions,29
cotinga_dqb_1_5,hold_slack_ns,0.006596
cotinga_dqb_1_5,max_delays_ns,6.0717
cotinga_dqb_1_5,period_ns,1.0717
cotinga_dqb_1_5,power_mw,55.8986
cotinga_dqb_1_5,setup_slack_ns,0.033187
cotinga_dqb_1_5,synth_cells,35433
cotinga_dqb_1_5,timed_endpoints,76694
cotinga_dqb_1_5,wire_length_um,636193
cotinga_dqb_1_6,bench_ingress_latency_cycles,11
cotinga_dqb_1_6,bench_line_rate_pct,100
cotinga_dqb_1_6,cell_area_um2,7107.49
cotinga_dqb_1_6,core_area_um2,38881.2
cotinga_dqb_1_6,die_area_um2,40604.7
cotinga_dqb_1_6,excepted_endpoints,22618
cotinga_dqb_1_6,exceptions,29
cotinga_dqb_1_6,hold_slack_ns,0.002473
cotinga_dqb_1_6,max_delays_ns,6.0717
cotinga_dqb_1_6,period_ns,1.0717
cotinga_dqb_1_6,power_mw,71.0437
cotinga_dqb_1_6,setup_slack_ns,0.032125
cotinga_dqb_1_6,synth_cells,35337
cotinga_dqb_1_6,timed_endpoints,76862
cotinga_dqb_1_6,wire_length_um,660593
cotinga_dqb_spares,bench_ingress_latency_cycles,11
cotinga_dqb_spares,bench_line_rate_pct,100
cotinga_dqb_spares,cell_area_um2,8022.05
cotinga_dqb_spares,core_area_um2,38881.2
cotinga_dqb_spares,die_area_um2,40604.7
cotinga_dqb_spares,excepted_endpoints,21222
cotinga_dqb_spares,exceptions,29
cotinga_dqb_spares,hold_slack_ns,0.0088
cotinga_dqb_spares,max_delays_ns,6.0717
cotinga_dqb_spares,period_ns,1.0717
cotinga_dqb_spares,power_mw,63.7786
cotinga_dqb_spares,setup_slack_ns,0.100881
cotinga_dqb_spares,synth_cells,45629
cotinga_dqb_spares,timed_endpoints,73941
cotinga_dqb_spares,wire_length_um,623003
