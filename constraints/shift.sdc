# scan shift: every clock mux selects the core clock pad, and scan enable is held
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# tester
set_input_transition 0.5 [all_inputs]
set_load 5.0 [all_outputs]

set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
set_input_delay -clock core_clk -max 10.0 $inputs
set_input_delay -clock core_clk -min 0.0 $inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
