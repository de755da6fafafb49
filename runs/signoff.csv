name,figure,value
fec_decoder,bench_throughput_gbps,544
fec_decoder,cell_area_um2,3224.69
fec_decoder,core_area_um2,109886
fec_decoder,die_area_um2,111721
fec_decoder,excepted_endpoints,1026
fec_decoder,exceptions,3
fec_decoder,hold_slack_ns,0.005326
fec_decoder,max_delays_ns,5
fec_decoder,period_ns,0.941
fec_decoder,power_mw,155.305
fec_decoder,setup_slack_ns,0.009536
fec_decoder,synth_cells,13596
fec_decoder,timed_endpoints,30093
fec_decoder,wire_length_um,200324
fec_decoder_eco,bench_throughput_gbps,544
fec_decoder_eco,cell_area_um2,3236.12
fec_decoder_eco,core_area_um2,109886
fec_decoder_eco,die_area_um2,111721
fec_decoder_eco,excepted_endpoints,1026
fec_decoder_eco,exceptions,3
fec_decoder_eco,hold_slack_ns,0.004529
fec_decoder_eco,max_delays_ns,5
fec_decoder_eco,period_ns,0.941
fec_decoder_eco,power_mw,155.347
fec_decoder_eco,setup_slack_ns,0.007043
fec_decoder_eco,synth_cells,13596
fec_decoder_eco,timed_endpoints,30093
fec_decoder_eco,wire_length_um,206414
fec_tile,cell_area_um2,4896.94
fec_tile,core_area_um2,9640.88
fec_tile,die_area_um2,10088.2
fec_tile,excepted_endpoints,1026
fec_tile,exceptions,3
fec_tile,hold_slack_ns,0.008078
fec_tile,max_delays_ns,5
fec_tile,period_ns,0.941
fec_tile,power_mw,16.6882
fec_tile,setup_slack_ns,0.012995
fec_tile,synth_cells,34988
fec_tile,timed_endpoints,13205
fec_tile,wire_length_um,339797
fec_tile_power,cell_area_um2,4864.92
fec_tile_power,core_area_um2,9640.88
fec_tile_power,die_area_um2,10088.2
fec_tile_power,excepted_endpoints,1026
fec_tile_power,exceptions,3
fec_tile_power,hold_slack_ns,0.007649
fec_tile_power,max_delays_ns,5
fec_tile_power,period_ns,0.941
fec_tile_power,power_mw,15.6131
fec_tile_power,setup_slack_ns,0.013519
fec_tile_power,synth_cells,34988
fec_tile_power,timed_endpoints,13205
fec_tile_power,wire_length_um,339810
fec_decoder_power,bench_throughput_gbps,544
fec_decoder_power,cell_area_um2,3219.23
fec_decoder_power,core_area_um2,109886
fec_decoder_power,die_area_um2,111721
fec_decoder_power,excepted_endpoints,1026
fec_decoder_power,exceptions,3
fec_decoder_power,hold_slack_ns,0.004039
fec_decoder_power,max_delays_ns,5
fec_decoder_power,period_ns,0.941
fec_decoder_power,power_mw,146.034
fec_decoder_power,setup_slack_ns,0.006046
fec_decoder_power,synth_cells,13596
fec_decoder_power,timed_endpoints,30093
fec_decoder_power,wire_length_um,206423
