# functional mode: the test pins hold scan off and every clock mux on its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core
create_clock -name core_clk -period 7.407 [get_ports core_clk]

# transmit; the divided clock is created on the mux after the divider register, because the tree
# builder fails on a clock defined at a register's own output
set tx_clock_mux [get_pins -of_objects [get_cells *tx_clock_mux.mux] -filter "direction == output"]
create_generated_clock -name tx_div_clk -source [get_ports core_clk] -divide_by 2 $tx_clock_mux
create_generated_clock -name tx_clk -source $tx_clock_mux -divide_by 1 [get_ports tx_clk]

# receive, forwarded with its data
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]

# control ring
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# board
set_input_transition 0.5 [all_inputs]
set_load 5.0 [all_outputs]

# receive inputs, against the receive clock at its pin
set rx_inputs [get_ports {rx_valid rx_start rx_data[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# transmit outputs; the serializer captures on the forwarded clock's next edge
set tx_outputs [get_ports {tx_valid tx_start tx_data[*]}]
set_output_delay -clock tx_clk -max 6.5 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# ring
set_input_delay -clock ring_clk -max 16.0 [get_ports {ring_sel ring_din}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sel ring_din}]
set_output_delay -clock ring_clk -max 16.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# resets assert asynchronously and are released through two flops of their own domain,
# so their pins are bounded to one core period and not checked for hold
set_max_delay -ignore_clock_latency 7.407 -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]

# receive fifo: the write pointer crosses in Gray code and the resync toggle through two flops,
# and the held resync address is read only after its toggle; one core period keeps a pointer's bits
# within one sampling edge and each held word ahead of its toggle
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# receive fifo: the read pointer goes back in Gray code and the acknowledge toggle through two flops,
# and the core side's run state through its own synchronizer
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# configuration: held registers in the ring domain are taken by the core only after the update toggle
# has passed two flops, and the ring's reset state crosses through its synchronizer
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# status: the core holds its status register while the capture toggle crosses two flops into the ring,
# and the core's reset state crosses through its synchronizer
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
