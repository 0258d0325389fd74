# With both corners loaded, the forwarded clock's latency mixes them, and the ports timed
# against out_fwd read hold misses that sign-off, one corner at a time, does not see
# (out_ready had 0.92 ns of hold slack at the fast corner alone, in func and shift, after
# the serial tree was made late). Their hold is left out of the repair sessions, so that
# no delay cell lands on out_ready's setup path. The sign-off constraints keep it.
set_false_path -hold -from [get_ports out_ready]
set_false_path -hold -to [get_ports {out_data[*] out_valid}]

# The same mix reads the output bus 1.8 ns short of setup against out_fwd after the tree, where
# sign-off, one corner at a time, reads +0.57 ns (run route-n). Repair would chase that figure
# on the serializer, so the bus's setup is judged only in the one-corner sessions of
# flow/stage_timing.sh.
set_false_path -setup -to [get_ports {out_data[*] out_valid}]
