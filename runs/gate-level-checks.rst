Gate-level checks on the clock-tree database
============================================

Four checks run on the chip after layout, and ``make gate-checks`` runs them
all, going on after a failure:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input (make variable, default)
   * - ``memtest-sim``
     - ``scripts/memtest_sim.py``, bench ``tests/memtest_gate_tb.sv``
     - ``MEMTEST_NETLIST``, ``$(FLOW_DIR)/final.v``
   * - ``scan-sim-final``
     - ``scripts/scan_shift_sim.py``
     - ``FINAL_ODB``, ``$(FLOW_DIR)/final.odb``
   * - ``xcheck-final``
     - ``scripts/xcheck.py``
     - ``FINAL_NETLIST``, ``$(FLOW_DIR)/final.v``
   * - ``idle-power``
     - ``scripts/idle_power.py``, bench ``tests/idle_power_tb.sv``
     - ``IDLE_POWER_DB``, ``$(FLOW_DIR)/final.odb``

No routed database exists yet, so every check ran on the clock-tree database
of the earlier floorplan (``build/back/cts.odb``). Its netlist is the current
synthesis with scan, the three clock trees, 959 hold buffers and the repair
buffers. It was written to Verilog with a plain ``write_verilog``, as the
flow writes ``final.v``, so the netlist also holds the pad fillers, corners
and 64 bond pads. ``make gate-checks`` ran with ``FINAL_ODB``,
``FINAL_NETLIST`` and ``SCAN_SIM_STITCH_LOG`` pointed at that database, its
netlist and its stitch log.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
     - wall time
   * - memory test
     - pass
     - test_done 1, test_refused 0, test_fail 00000000
     - 2.5 min (Verilator build 135 s)
   * - scan shift
     - pass
     - 8 of 8 chains, 6,935 flops
     - 1.5 min
   * - four-state reset check
     - pass
     - no output unknown, 7,076 flops
     - 40 s
   * - idle power
     - pass
     - 3.83 mW idle against 69.38 mW peak, 5.5% (limit 15%)
     - 9.5 min (Verilator build 7.5 min)

Memory test
-----------

The bench drives only the chip ports. It drives ``rst_n`` low for 200 ns
from 1 ns into the run, reads the status through the ring, loads control
0x088 (``test_start`` with ``arm`` at 0) and then 0x080, and polls until
``test_done`` is 1 and ``test_busy`` 0. It requires ``test_busy`` seen at least once,
``test_refused`` 0, capture not arming, and ``test_fail`` equal to the
expected mask. Cells come from the kit's typical Liberty through Yosys, the
clock gate from the latch model of the scan simulation, and the SRAM macros
from the kit's behavioural models (``FUNCTIONAL``). Every flop and memory
bit starts at 1, so reset must clear them. ``test_busy`` was read at the
first poll and ``test_done`` 43.7 us after the start load, which fits the
5,120 core cycles (37.2 us) of March C- through both ports of a FIFO macro.

The first version started from random values (Verilator ``--x-initial
unique``) and failed on four of ten seeds, with ``test_fail`` 11111111,
11000000 and 00111111. The design was not the cause. The same netlist passed
from an unknown start in Icarus (the four-state check's cell models, 3.5
minutes), and it passed 12 seeds in Verilator once the bench gave a second
reset pulse after the reset synchronizers had released. In a two-state
simulation a reset net whose random start value is already low sees no
falling edge, and the flops behind a closed clock gate then keep their start
value. The check therefore starts from all ones, where every reset net falls
when ``rst_n`` does. Any two-state run of the chip from a random start meets
the same hazard.

A second run of the same build damages one macro, and it must set that
macro's ``test_fail`` bit alone. The script renames the chosen instance's cell
in its copy of the netlist to a wrapper of the kit's model that holds one read
data bit at 0. The default is bit 5 of ``B_DOUT`` of F1, so the March through
port B, clocked by ``core_clk`` through the FIFO clock multiplexer, is the one
that must see it. With the damage on and no failure expected, the bench
failed::

   memtest: final test_busy 0 test_done 1 test_refused 0 test_fail 10000000 (armed 0, arm_pending 0)
   memtest: FAIL, test_fail 10000000, expected 00000000 (bit 0 E0, 1 O0, 2 H0, 3 E1, 4 O1, 5 H1, 6 F0, 7 F1)
   MEMTEST FAIL

Bit 17 of ``A_DOUT`` of H0 gave ``test_fail 00000100``. The clean run also
passed on the synthesized netlist.

Scan shift and four-state check
-------------------------------

The scan simulation passed unchanged on the clock-tree database: the trace
follows the tree, hold and repair buffers, and every chain kept the length of
its stitch log. It also passed on a trial clock-tree database with the spare
groups, whose flop is a plain one. A spare scan flop would count as a flop on
no chain, so the script now leaves out scan flops whose scan enable comes from
a tie cell and reports their number. A copy of the database with the scan
enable of ``u_core.u_ring.control[0]_reg`` moved to a tie-low net failed::

       7  ring_clk     190  FAIL  shift: 562 of 1150 bits wrong, no delay of any probe pattern fits
   scan shift: FAIL, 7 of 8 chains pass, 6935 flops traced of 6935

The four-state check first failed on the bond pads, which no kit model
covers::

   /var/cache/niihau/gatesim/cts_full.v:147591: error: Unknown module type: bondpad_70x70
   xcheck: FAIL iverilog ended with 65, see /var/cache/niihau/gatesim/xcheck_orig/compile.log

The script now compiles an input-only module for every cell from outside the
kit, and fails on a kit cell without a model. The check then passed. With the
reset of ``u_core.u_serializer.out_valid_reg`` tied high in the netlist it
failed::

   xcheck: reset 200.0 ns, 77 samples of ring_out, out_valid and out_data in reset, 77 not 0
   xcheck: 2575 samples with ring_out, out_valid, out_fwd or out_data unknown, 0 with out_valid high
   XCHECK FAIL

Idle power
----------

The activity comes from the testbench's ``+test=workload`` run on the
netlist of the database, in Verilator. The run prints the bounds of its two
windows. The peak window starts when every pin has delivered a record, with
all 32 probes on the workload stimulus, capture armed and ``out_ready`` high.
The idle window follows the disarm and the drain, with the three clocks at
7.272, 10 and 50 ns and the probes still toggling. A first run reads the
bounds, and two more runs of the same binary dump one window each as VCD, at
most 20 us long (the peak window would run to 111.25 us). OpenROAD then reads the database with the typical
libraries (1.2 V, 25 C) and the ``func`` constraints, estimates parasitics
from placement (a routed database is extracted instead), reads each VCD and
sums ``instance_power`` over the cells whose LEF class is CORE, which leaves
out the macros, pads, corners and bond pads. Every pin of the design took its
activity from the simulation.

.. list-table::
   :header-rows: 1

   * - window
     - time (us)
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
     - macros (mW)
     - pads (mW)
   * - peak
     - 29.87 to 49.87
     - 38.8
     - 5.11
     - 25.5
     - 69.38
     - 31.19
     - 31.99
   * - idle
     - 129.23 to 149.23
     - 1.57
     - 0.009
     - 2.25
     - 3.83
     - 0.001
     - 11.17

The ratio is 5.5%. In the idle window the clock group (trees and gates) and
the flops that stay clocked make up almost all of the standard-cell power.
These figures are estimates at the typical corner with placement parasitics,
since the database has no wires.

With the enable of the lane clock gate (``u_core.u_gate_lane.u_gate``)
moved to a tie-high net in a copy of the database, the check failed::

   idle      129.23   149.23    29.234      0.041   11.165    40.440
   idle power: FAIL, standard cells 29.234 mW idle against 69.382 mW peak, 42.1% above 15%

It also failed when given the peak window as the idle one (100.0%), and with
``--limit 1``::

   idle power: FAIL, standard cells 3.826 mW idle against 69.382 mW peak, 5.5% above 1%

Not verified
------------

No check has run on a routed database. The extraction branch of the power
script, and the netlist that the flow writes after routing (filler, decap
and antenna cells, spare groups), have not been exercised. The simulations
are functional with zero delay, so they say nothing of timing. The memory
test rests on the kit's behavioural SRAM models, which model no faults of
their own.
