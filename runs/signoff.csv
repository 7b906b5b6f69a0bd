name,figure,value
csd_decoder,bench_decode_cycles,10422
csd_decoder,bench_overlap_end_ns,540180
csd_decoder,bench_overlap_start_ns,455363
csd_decoder,bench_transform_cycles,5735
csd_decoder,cell_area_um2,835538
csd_decoder,core_area_um2,4.36975e+06
csd_decoder,die_area_um2,4.55347e+06
csd_decoder,excepted_endpoints,3450
csd_decoder,exceptions,8
csd_decoder,hold_slack_ns,0.056829
csd_decoder,max_delays_ns,8
csd_decoder,period_ns,8.138
csd_decoder,power_mw,157.267
csd_decoder,setup_slack_ns,0.274783
csd_decoder,synth_cells,50145
csd_decoder,timed_endpoints,28093
csd_decoder,wire_length_um,3.07285e+06
csd_decoder_ack,bench_decode_cycles,10423
csd_decoder_ack,bench_overlap_end_ns,560419
csd_decoder_ack,bench_overlap_start_ns,475597
csd_decoder_ack,bench_transform_cycles,5735
csd_decoder_ack,cell_area_um2,781010
csd_decoder_ack,core_area_um2,4.25753e+06
csd_decoder_ack,die_area_um2,4.43597e+06
csd_decoder_ack,excepted_endpoints,3452
csd_decoder_ack,exceptions,8
csd_decoder_ack,hold_slack_ns,0.074612
csd_decoder_ack,max_delays_ns,8
csd_decoder_ack,period_ns,8.138
csd_decoder_ack,power_mw,132.527
csd_decoder_ack,setup_slack_ns,0.078652
csd_decoder_ack,synth_cells,50045
csd_decoder_ack,timed_endpoints,28142
csd_decoder_ack,wire_length_um,3.05511e+06
csd_decoder_ant,bench_decode_cycles,10422
csd_decoder_ant,bench_overlap_end_ns,540180
csd_decoder_ant,bench_overlap_start_ns,455363
csd_decoder_ant,bench_transform_cycles,5735
csd_decoder_ant,cell_area_um2,840176
csd_decoder_ant,core_area_um2,4.36975e+06
csd_decoder_ant,die_area_um2,4.55347e+06
csd_decoder_ant,excepted_endpoints,3450
csd_decoder_ant,exceptions,8
csd_decoder_ant,hold_slack_ns,0.052604
csd_decoder_ant,max_delays_ns,8
csd_decoder_ant,period_ns,8.138
csd_decoder_ant,power_mw,157.319
csd_decoder_ant,setup_slack_ns,0.267211
csd_decoder_ant,synth_cells,50145
csd_decoder_ant,timed_endpoints,28093
csd_decoder_ant,wire_length_um,3.07806e+06
csd_decoder_eco1,bench_decode_cycles,10422
csd_decoder_eco1,bench_overlap_end_ns,540180
csd_decoder_eco1,bench_overlap_start_ns,455363
csd_decoder_eco1,bench_transform_cycles,5735
csd_decoder_eco1,cell_area_um2,835538
csd_decoder_eco1,core_area_um2,4.36975e+06
csd_decoder_eco1,die_area_um2,4.55347e+06
csd_decoder_eco1,excepted_endpoints,3450
csd_decoder_eco1,exceptions,8
csd_decoder_eco1,hold_slack_ns,0.056283
csd_decoder_eco1,max_delays_ns,8
csd_decoder_eco1,period_ns,8.138
csd_decoder_eco1,power_mw,157.332
csd_decoder_eco1,setup_slack_ns,0.219975
csd_decoder_eco1,synth_cells,50158
csd_decoder_eco1,timed_endpoints,28093
csd_decoder_eco1,wire_length_um,3.08583e+06
csd_decoder_eco1_ant,bench_decode_cycles,10422
csd_decoder_eco1_ant,bench_overlap_end_ns,540180
csd_decoder_eco1_ant,bench_overlap_start_ns,455363
csd_decoder_eco1_ant,bench_transform_cycles,5735
csd_decoder_eco1_ant,cell_area_um2,840176
csd_decoder_eco1_ant,core_area_um2,4.36975e+06
csd_decoder_eco1_ant,die_area_um2,4.55347e+06
csd_decoder_eco1_ant,excepted_endpoints,3450
csd_decoder_eco1_ant,exceptions,8
csd_decoder_eco1_ant,hold_slack_ns,0.052502
csd_decoder_eco1_ant,max_delays_ns,8
csd_decoder_eco1_ant,period_ns,8.138
csd_decoder_eco1_ant,power_mw,157.388
csd_decoder_eco1_ant,setup_slack_ns,0.22677
csd_decoder_eco1_ant,synth_cells,50158
csd_decoder_eco1_ant,timed_endpoints,28093
csd_decoder_eco1_ant,wire_length_um,3.09103e+06
csd_decoder_lp,bench_decode_cycles,10422
csd_decoder_lp,bench_overlap_end_ns,540180
csd_decoder_lp,bench_overlap_start_ns,455363
csd_decoder_lp,bench_transform_cycles,5735
csd_decoder_lp,cell_area_um2,781847
csd_decoder_lp,core_area_um2,4.36975e+06
csd_decoder_lp,die_area_um2,4.55347e+06
csd_decoder_lp,excepted_endpoints,3448
csd_decoder_lp,exceptions,8
csd_decoder_lp,hold_slack_ns,0.059705
csd_decoder_lp,max_delays_ns,8
csd_decoder_lp,period_ns,8.138
csd_decoder_lp,power_mw,132.303
csd_decoder_lp,setup_slack_ns,0.103248
csd_decoder_lp,synth_cells,50107
csd_decoder_lp,timed_endpoints,28130
csd_decoder_lp,wire_length_um,3.05497e+06
csd_decoder_lp_ant,bench_decode_cycles,10422
csd_decoder_lp_ant,bench_overlap_end_ns,540180
csd_decoder_lp_ant,bench_overlap_start_ns,455363
csd_decoder_lp_ant,bench_transform_cycles,5735
csd_decoder_lp_ant,cell_area_um2,786479
csd_decoder_lp_ant,core_area_um2,4.36975e+06
csd_decoder_lp_ant,die_area_um2,4.55347e+06
csd_decoder_lp_ant,excepted_endpoints,3448
csd_decoder_lp_ant,exceptions,8
csd_decoder_lp_ant,hold_slack_ns,0.054523
csd_decoder_lp_ant,max_delays_ns,8
csd_decoder_lp_ant,period_ns,8.138
csd_decoder_lp_ant,power_mw,132.339
csd_decoder_lp_ant,setup_slack_ns,0.067864
csd_decoder_lp_ant,synth_cells,50107
csd_decoder_lp_ant,timed_endpoints,28130
csd_decoder_lp_ant,wire_length_um,3.05944e+06
