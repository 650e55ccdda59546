name,figure,value
gunnel_rc,bench_input_mbps,1600
gunnel_rc,bench_output_bytes_per_cycle,0.998
gunnel_rc,cell_area_um2,814234
gunnel_rc,core_area_um2,3.17701e+06
gunnel_rc,die_area_um2,6.28454e+06
gunnel_rc,excepted_endpoints,504
gunnel_rc,exceptions,14
gunnel_rc,hold_slack_ns,0.056654
gunnel_rc,max_delays_ns,7.407
gunnel_rc,period_ns,7.407
gunnel_rc,power_mw,45.4017
gunnel_rc,setup_slack_ns,0.157702
gunnel_rc,signal_wire_above_metal5_um,0
gunnel_rc,synth_cells,31794
gunnel_rc,timed_endpoints,43415
gunnel_rc,wire_length_um,4.33196e+06
