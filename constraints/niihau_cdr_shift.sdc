# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name out_clk -period 50.0 [get_ports out_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_generated_clock -name out_fwd -source [get_ports out_clk] -divide_by 1 [get_ports out_fwd]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode straps
# The tester holds test_mode and scan_en high and rst_n released while it
# shifts. test_mode also holds the FIFO port B multiplexer on out_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] niihau_cdr_common.sdc]

# scan chains
# chains 0 to 5 shift on core_clk, chain 6 on out_clk and chain 7 on ring_clk
set core_scan_in [get_ports {probe[0] probe[1] probe[2] probe[3] probe[4] probe[5]}]
set core_scan_out [get_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]}]
set_input_delay -clock core_clk -max 20.0 $core_scan_in
set_input_delay -clock core_clk -min 0.0 $core_scan_in
set_input_delay -clock out_clk -max 20.0 [get_ports {probe[6]}]
set_input_delay -clock out_clk -min 0.0 [get_ports {probe[6]}]
set_input_delay -clock ring_clk -max 20.0 [get_ports {probe[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {probe[7]}]
set_output_delay -clock core_clk -max 22.0 $core_scan_out
set_output_delay -clock core_clk -min 0.0 $core_scan_out
set_output_delay -clock out_clk -max 22.0 [get_ports {out_data[6]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data[6]}]
set_output_delay -clock ring_clk -max 22.0 [get_ports {out_data[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {out_data[7]}]

# scan inputs into the probe synchronizers
set scan_in [get_ports {probe[0] probe[1] probe[2] probe[3] probe[4] probe[5] probe[6] probe[7]}]
set first_stages [get_pins -hierarchical {*u_probe_sync.stage1*/D}]

# The first stage of each probe synchronizer samples its pin asynchronously,
# and in shift its only load, the D input of the second stage, is deselected
# by scan_en. Hold from the scan inputs is left untimed there, setup is not.
set_false_path -hold -from $scan_in -to $first_stages

# other probes
set probes {}
for {set bit 8} {$bit < 32} {incr bit} {
  lappend probes "probe\[$bit\]"
}
set probes [get_ports $probes]

# a launch reference only, the bound below times these paths
set_input_delay -clock core_clk 0.0 $probes

# probe[31:8] stay asynchronous and end at their synchronizers
set_max_delay 7.0 -ignore_clock_latency -from $probes
set_false_path -hold -from $probes

# FIFO port B
set port_b_bist [get_pins -hierarchical {*u_fifo_*.u_macro/B_BIST_?EN *u_fifo_*.u_macro/B_BIST_ADDR* *u_fifo_*.u_macro/B_BIST_DIN*}]
set port_b_data [get_cells -hierarchical {*u_fifo_*.b_dout_q*}]

# test_mode keeps port B on out_clk, away from the scan flops of its collar
# on core_clk. Neither the macro nor the collar's fail flag takes anything
# from these paths while the chains shift, so they are bounded rather than
# timed.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $port_b_bist
set_false_path -hold -from [get_clocks core_clk] -to $port_b_bist
set_max_delay 7.0 -ignore_clock_latency -from $port_b_data -to [get_clocks core_clk]
set_false_path -hold -from $port_b_data -to [get_clocks core_clk]
