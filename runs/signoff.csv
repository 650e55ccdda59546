name,figure,value
gunnel_rc,bench_input_mbps,1600
gunnel_rc,bench_output_bytes_per_cycle,0.998
gunnel_rc,cell_area_um2,798450
gunnel_rc,core_area_um2,3.17701e+06
gunnel_rc,die_area_um2,6.28454e+06
gunnel_rc,excepted_endpoints,510
gunnel_rc,exceptions,14
gunnel_rc,hold_slack_ns,0.051204
gunnel_rc,max_delays_ns,7.407
gunnel_rc,period_ns,7.407
gunnel_rc,power_mw,44.2326
gunnel_rc,setup_slack_ns,0.123302
gunnel_rc,signal_wire_above_metal5_um,0
gunnel_rc,synth_cells,31796
gunnel_rc,timed_endpoints,43314
gunnel_rc,wire_length_um,4.22494e+06
