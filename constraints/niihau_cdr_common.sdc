# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# register ring
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 22.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# output handshake
set_output_delay -clock out_fwd -max 4.5 [get_ports out_valid]
set_output_delay -clock out_fwd -min 0.0 [get_ports out_valid]

# The receiver launches out_ready from the out_fwd edge that it sees, so its
# window counts from the out_fwd pin like those of the outputs, and not from
# the out_clk pin two pad delays earlier.
set_input_delay -clock out_fwd -max 5.0 [get_ports out_ready]
set_input_delay -clock out_fwd -min 0.0 [get_ports out_ready]

# chip reset
set reset_synchronizers [get_pins -hierarchical {*u_reset_sync_*.stage*/RESET_B}]

# a launch reference only, the bound below times these paths
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizers, which
# release each domain. Bound its skew across them and leave removal untimed.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# A soft reset from the ring enters the core or output reset synchronizer
# as an asynchronous assert, and its release is synchronized there like
# that of rst_n.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $reset_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $reset_synchronizers

# ring control into the core
set ring_synchronizers [get_pins -hierarchical {*u_arm_ctrl.u_arm_sync.stage1*/D *u_arm_ctrl.u_load_sync.stage1*/D *u_arm_ctrl.u_test_sync.stage1*/D}]

# arm and the load and test toggles cross on two-flop synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $ring_synchronizers

# The margin is sampled two core edges after the load toggle, launched on
# the same ring edge, has entered its synchronizer, so a bound under one
# core period leaves it settled by then.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins -hierarchical {*u_arm_ctrl.margin*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins -hierarchical {*u_arm_ctrl.margin*/D}]

# ring status
set status_synchronizers [get_pins -hierarchical {*u_ring.g_status*.u_status_sync.stage1*/D}]

# every status bit crosses on its own two-flop synchronizer
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks {core_clk out_clk}] -to $status_synchronizers
set_false_path -hold -from [get_clocks {core_clk out_clk}] -to $status_synchronizers

# FIFO pointers
set write_pointer_synchronizer [get_pins -hierarchical {*u_fifo_rd.u_write_sync.stage1*/D}]
set read_pointer_synchronizer [get_pins -hierarchical {*u_fifo_wr.u_read_sync.stage1*/D}]

# Gray pointers move one bit per step. The bound keeps their skew under
# one period of either clock, so a sampled pointer is at most one step old.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_synchronizer
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks out_clk] -to $read_pointer_synchronizer
set_false_path -hold -from [get_clocks out_clk] -to $read_pointer_synchronizer

# FIFO reset handshake and output state
set core_to_out [get_pins -hierarchical {*u_fifo_reset.u_out_request_sync.stage1*/D *u_fifo_reset.u_out_ack_sync.stage1*/D *u_armed_sync.stage1*/D}]
set out_to_core [get_pins -hierarchical {*u_fifo_reset.u_core_request_sync.stage1*/D *u_fifo_reset.u_core_ack_sync.stage1*/D *u_arm_ctrl.u_quiet_sync.stage1*/D}]

# request, acknowledge, armed and quiet levels cross on two-flop synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_out
set_false_path -hold -from [get_clocks core_clk] -to $core_to_out
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks out_clk] -to $out_to_core
set_false_path -hold -from [get_clocks out_clk] -to $out_to_core
