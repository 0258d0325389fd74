include = "signoff/niihau_cdr.limits.toml"
design = "design.json"

# the flow's stage folder, FLOW_DIR of the Makefile
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/niihau_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niihau_cdr_shift.sdc"]

[[mode]]
name = "memtest"
sdc = ["constraints/niihau_cdr_memtest.sdc"]

# pad timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_fwd/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_ring_out/pad"]
reason = "the board's 5 pF lies above the pads' own limit of 2.1 to 2.6 pF, and inside their delay tables"

# ports in scan shift
[[timing.port]]
name = ["probe[0]", "probe[1]", "probe[2]", "probe[3]", "probe[4]", "probe[5]", "probe[6]", "probe[7]"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["out_data"]
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["out_valid"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["out_ready"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in", "ring_load"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["shift"]
output_ns = [0.0, 22.0]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["probe"]
reason = "outside pins, asynchronous to every clock, each on its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_wr.write_*", "u_core.u_fifo_rd.read_*"]
to = ["u_core.u_fifo_rd.u_write_sync.*", "u_core.u_fifo_wr.u_read_sync.*"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_reset.core_state*", "u_core.u_fifo_reset.core_ack*", "u_core.u_fifo_reset.out_state*", "u_core.u_fifo_reset.out_ack*"]
reason = "FIFO reset request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control[0]_reg", "u_core.u_ring.load_toggle*", "u_core.u_ring.test_toggle*"]
reason = "arm level and the load and test toggles from the ring"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.control[4]_reg", "u_core.u_ring.control[5]_reg", "u_core.u_ring.control[6]_reg", "u_core.u_ring.control[7]_reg", "u_core.u_ring.control[8]_reg", "u_core.u_ring.control[9]_reg"]
reason = "margin, taken by the core only on a change of the synchronized load toggle"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core.u_ring.g_status*"]
reason = "ring status, every bit on its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_arm_ctrl.armed*", "u_core.out_quiet*"]
reason = "armed state to the output side and serializer idle to the core, both levels"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_ring.control[1]_reg", "u_core.u_ring.control[2]_reg"]
modes = ["func", "memtest"]
reason = "chip reset and the ring's soft resets, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["u_core.u_fifo_*.bist_*_q*", "u_core.u_fifo_*.b_dout_q*"]
to = ["u_core.u_fifo_*.u_macro.B_BIST_*", "u_core.u_fifo_*.u_bist.test_fail*"]
modes = ["func", "shift"]
reason = "FIFO port B runs on out_clk outside the memory test, while its collar on core_clk idles with its test pins still and its read check masked"

[[crossing]]
scheme = "static"
from = ["u_core.u_fifo_rd.*", "u_core.u_fifo_*.b_dout_q*"]
to = ["u_core.u_fifo_*.macro_b_*_q*", "u_core.u_serializer.next_record*"]
modes = ["memtest"]
reason = "FIFO port B runs on core_clk during the memory test, while the read logic and serializer on out_clk are stopped behind the serial gate and the select that holds port B on core_clk masks the output reset from its registers"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["probe[0]", "probe[1]", "probe[2]", "probe[3]", "probe[4]", "probe[5]", "probe[6]", "probe[7]"]
reason = "scan flops and chain stitching are added after synthesis, with scan-in on probe[7:0] and scan-out through the test_mode multiplexer on out_data[7:0]"

[power]
workload = "test=workload"
# Feed points for the drop analysis, printed by scripts/power_sources.py from the final
# database (make power-sources). Each east and west supply pad is fed at the two ring-to-pad
# stubs beside it, and each north and south supply pad at its own stubs, which flow/pdn.tcl draws
# split in two (release 2.0; printed from route-bi's final database). The IO supplies have no
# wire outside the pads, so their point is one pad's pin.
sources.VDD = [["TopMetal2", 1805.15, 718.00], ["TopMetal2", 1805.15, 900.00], ["TopMetal2", 566.50, 1809.25], ["TopMetal2", 545.50, 1809.25], ["TopMetal2", 382.50, 300.75], ["TopMetal2", 361.50, 300.75], ["TopMetal2", 304.41, 991.00], ["TopMetal2", 304.41, 1172.99]]
sources.VSS = [["TopMetal2", 1791.65, 1199.65], ["TopMetal2", 1791.65, 1290.65], ["TopMetal1", 678.48, 1800.00], ["TopMetal1", 640.25, 1800.00], ["TopMetal1", 619.43, 1800.00], ["TopMetal1", 482.73, 310.00], ["TopMetal1", 461.91, 310.00], ["TopMetal2", 317.91, 926.65], ["TopMetal2", 317.91, 1017.65]]
sources.IOVDD = [["TopMetal2", 1968.50, 738.00]]
sources.IOVSS = [["TopMetal2", 1968.50, 1375.00]]

# The kit's whole deck, extra rules included, since Slt.c among them judges the split supply
# stubs. It takes over an hour on this die, and a --release run of over 10,000 cells leaves the
# extra rules out, so the run of make signoff is the one that judges them.
[decks]
extra_rules = true
