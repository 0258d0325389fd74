# clocks
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
create_clock -name out_clk -period 10.0 [get_ports out_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# out_clk forwarded through its own pad, sampled by the receiver on the rising edge
create_generated_clock -name out_fwd -source [get_ports out_clk] -divide_by 1 [get_ports out_fwd]

set_clock_uncertainty -setup 0.2182 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {out_clk out_fwd}]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode straps
# test_mode and scan_en are tied low on the board in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# FIFO port B reads on the output clock and takes the output reset whenever
# no memory test runs
set_case_analysis 0 [get_pins -hierarchical {*u_fifo_clock_mux.u_mux/S *u_port_b_reset/B}]

source [file join [file dirname [info script]] niihau_cdr_common.sdc]

# output bus
set_output_delay -clock out_fwd -max 4.5 [get_ports {out_data[*]}]
set_output_delay -clock out_fwd -min 0.0 [get_ports {out_data[*]}]

# probes
# a launch reference only, the bound below times these paths
set_input_delay -clock core_clk 0.0 [get_ports {probe[*]}]

# Every probe pin is asynchronous and ends at its synchronizer. probe[7:0]
# also feed the first flop of their scan chains, whose scan input is unused
# while scan_en is low.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {probe[*]}]
set_false_path -hold -from [get_ports {probe[*]}]

# FIFO port B
set port_b_bist [get_pins -hierarchical {*u_fifo_*.u_macro/B_BIST_?EN *u_fifo_*.u_macro/B_BIST_ADDR* *u_fifo_*.u_macro/B_BIST_DIN*}]
set port_b_data [get_cells -hierarchical {*u_fifo_*.b_dout_q*}]

# Port B reads on out_clk here, while its collar stays on core_clk and
# idles outside the memory test, holding the test pins still and ignoring
# the read data. These crossings are bounded rather than timed.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $port_b_bist
set_false_path -hold -from [get_clocks core_clk] -to $port_b_bist
set_max_delay 7.0 -ignore_clock_latency -from $port_b_data -to [get_clocks core_clk]
set_false_path -hold -from $port_b_data -to [get_clocks core_clk]
