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

# the memory test runs FIFO port B on core_clk
set_case_analysis 1 [get_pins -hierarchical {*u_fifo_clock_mux.u_mux/S}]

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
# The scan chains also pass between port B's registers and the out_clk
# registers, through the scan inputs (SCD). With scan_en held low these
# capture nothing in this mode, and the library's checks on them carry no
# condition, so the hops are bounded with the other port B crossings below.
set port_b_inputs [get_pins -hierarchical {*u_fifo_*.macro_b_*_q*/D *u_fifo_*.macro_b_*_q*/RESET_B *u_fifo_*.b_dout_q*/RESET_B *u_fifo_*.macro_b_*_q*/SCD *u_fifo_*.b_dout_q*/SCD}]
set port_b_data [get_cells -hierarchical {*u_fifo_*.b_dout_q* *u_fifo_*.macro_b_*_q*}]

# Port B runs on core_clk during the test. The read logic and the
# serializer that it leaves on out_clk stop behind the serial gate for the
# whole test, and the select that holds port B on core_clk also masks the
# output reset from its registers, so these crossings are bounded rather
# than timed. The mask's release at the test start is timed on core_clk.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks out_clk] -to $port_b_inputs
set_false_path -hold -from [get_clocks out_clk] -to $port_b_inputs
set_max_delay 7.0 -ignore_clock_latency -from $port_b_data -to [get_clocks out_clk]
set_false_path -hold -from $port_b_data -to [get_clocks out_clk]
