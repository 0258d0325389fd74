RTL mends: the bist_en history and FIFO port B's reset
======================================================

Two faults of the RTL at commit 5392f19 were mended together. The SRAM
wrappers' assertions on the spacing around a ``BIST_EN`` change read a stale
history after power-up, and an ``out_reset`` in port B's half of a memory test
failed both FIFO macros. Each mend has a check in ``flow/rtl_mends.mk``, a
small bench of ``niihau_cdr`` in ``tests/`` that runs on the RTL and on a copy
with the mend undone (``tests/mend_fault_copy.py``). Both are built as
the sign-off bench is built (Verilator 5.046, ``--x-initial unique``, ``-O1``,
the kit cell stand-ins of the testbench, the kit's SRAM models and the
testbench's models of the 256x48 and two-port macros), and every run starts
from a random state (``+verilator+rand+reset+2``) with the clocks at phases
drawn from its seed. The testbench's kit cell stand-ins have no
``sg13g2_or2_1``, so ``tests/cell_model_or2.sv`` adds it.

The bist_en history after power-up
----------------------------------

``bist_enable_after`` (``a_bist_enable_after`` and ``b_bist_enable_after`` in
the FIFO wrappers) read ``$past(bist_en != bist_en_q)`` and its second sample
on the wrapper's clock. ``disable iff (!rst_n)`` does not clear that history,
and the lane clock stops from ``rst_n`` until the first arm, so the first lane
edges of the clear pass compared against samples from before the reset. The
mend keeps the two samples in a register that the wrapper's reset clears,
which only the assertion reads.

``make bist-history`` powers the part up 64 times, seeds 1 to 64, each its
own run. All three clocks run from time 0 with ``rst_n`` high, so the lane
gate opens wherever its random enable does. The bench records
``bist_en != bist_en_q`` of each lane wrapper at the last two lane edges
before ``rst_n`` falls, which is the history that ``$past`` returns after it.
``rst_n`` is then held low for 200 to 300 ns, and the ring loads 0x080 and
0x081. The status one pass after the arm must show ``armed`` 1 with the
256-cycle clear pass done, and no assertion may fail. Assertions are off
until ``rst_n`` falls.

A two-state model clears a flop behind a stopped clock only on a falling
edge of its reset. The bench therefore lets ``rst_n`` fall only while
``core_rst_n``, ``core_fifo_rst_n``, ``out_rst_n``, ``out_fifo_rst_n`` and
both FIFO wrappers' ``rst_n_b`` are high, and leaves out a power-up in which
one of them is still low 100 core cycles later (12 of 64, where the FIFO
reset handshake did not settle from its random state). A draft of the bench
that let ``rst_n`` fall at a fixed time made the mended RTL fail
``bist_enable_before``, ``closed_gate_holds`` and ``functional_idle_in_test``
in such a power-up, on wrapper registers that the silicon would have
cleared.

The check passes when every remaining power-up passes, at least 32 ran and
at least 4 had a stale history. On the copy, the ``$past`` form must fire in
exactly the wrappers whose history the bench saw stale, and in at least one
power-up.

FIFO port B's reset in the memory test
--------------------------------------

Port B's registers (``macro_b_men_q``, ``macro_b_ren_q``, ``macro_b_addr_q``,
``b_dout_q``) took the output reset. In ``memtest`` port B runs on
``core_clk``, and an ``out_reset`` in port B's half cleared ``b_dout_q``, so
the collars failed every r1 read of port B. The mend feeds ``rst_n_b`` from
``u_core.u_port_b_reset`` (``sg13g2_or2_1``), which masks the output reset
while the port B clock select is high.

``make port-b-reset`` loads 0x088 at ring edge T, then 0x08C at T + 545 ring
periods (3,747 core cycles), 0x088 one pass later and reads the status at
T + 950 ring periods (6,532 core cycles). The bench requires both FIFO
collars to be in port B's half at both loads, ``test_busy`` at the
``out_reset`` load, ``out_in_reset`` at the release load, and at the end
``test_busy`` 0, ``test_done`` 1 and every ``test_fail`` bit 0. A second run
loads 0x08C at T + 116 ring periods (798 core cycles), in port A's half. The
copy with ``rst_n_b`` on ``out_rst_n`` must end with F0 and F1 set and
nothing else wrong.

Results
-------

The RTL of commit 5392f19 was run by hand, with the benches built from an
archive of its ``rtl/`` through the same make rules (``MENDS_SOURCE``,
``MENDS_DIR=build/mends/before``) and the runs judged by
``scripts/mend_runs.py`` without a copy.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - RTL of commit 5392f19
     - mended RTL (commit a3013fe)
     - copy with the mend undone
   * - power-ups, seeds 1 to 64
     - 9 fail, 43 pass, 12 left out
     - 52 pass, 12 left out, 9 of them with a stale history
     - fires in 9 of 52, each in exactly its stale wrappers
   * - ``out_reset`` at T + 3,747 core cycles (port B's half)
     - ``test_fail`` 11000000, ``test_done`` 1
     - ``test_fail`` 00000000, ``test_done`` 1
     - ``test_fail`` 11000000, ``test_done`` 1
   * - ``out_reset`` at T + 798 core cycles (port A's half)
     - ``test_fail`` 00000000, ``test_done`` 1
     - ``test_fail`` 00000000, ``test_done`` 1
     - not run

On commit 5392f19 the power-up of seed 5 (one lane edge before ``rst_n``,
stale history in all six lane wrappers, 0x081 loaded at 10,255.318 ns)
ended::

   [10298000] %Error: cdr_sram_256x48.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane0.u_hist.u_epoch_store.bist_enable_after: 'assert' failed.
   [10298000] %Error: cdr_sram_256x48.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane1.u_hist.u_epoch_store.bist_enable_after: 'assert' failed.
   [10298000] %Error: cdr_sram_64x64.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane0.u_hist.u_state_even.bist_enable_after: 'assert' failed.
   [10298000] %Error: cdr_sram_64x64.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane0.u_hist.u_state_odd.bist_enable_after: 'assert' failed.
   [10298000] %Error: cdr_sram_64x64.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane1.u_hist.u_state_even.bist_enable_after: 'assert' failed.
   [10298000] %Error: cdr_sram_64x64.sv:171: Assertion failed in bist_history_tb.dut.u_core.u_lane1.u_hist.u_state_odd.bist_enable_after: 'assert' failed.
   bist-history rtl: 43 power-ups pass, 12 left out, 9 fail, 9 with a stale history

and the memory test with the ``out_reset`` in port B's half ended::

   port-b-reset: 0x08C loaded at T + 3747.2 core cycles, FIFO collars in port B's half
   port-b-reset: 0x088 loaded at T + 4414.2 core cycles, FIFO collars in port B's half
   port-b-reset: status at T + 6531.9 core cycles: test_busy 0 test_done 1 test_refused 0 test_fail 11000000 (F1 F0 H1 O1 E1 H0 O0 E0) core_in_reset 0 out_in_reset 0
   port-b-reset: FAIL test_fail 11000000, 00000000 expected

On the mended RTL the CI steps ended::

   bist-history rtl: 52 power-ups pass, 12 left out, 0 fail, 9 with a stale history
   bist-history fault: the $past form fires in 9 of 52 power-ups, in every wrapper with a stale history and no other, as it must
   port-b-reset rtl, out_reset in port B's half: pass (out_reset at T + 3747.2 core cycles in port B's half, at T + 6531.9 core cycles test_busy 0 test_done 1 test_refused 0 test_fail 00000000)
   port-b-reset rtl, out_reset in port A's half: pass (out_reset at T + 797.6 core cycles in port A's half, at T + 6531.9 core cycles test_busy 0 test_done 1 test_refused 0 test_fail 00000000)
   port-b-reset fault, out_reset in port B's half: fails as it must with F0 and F1 set (out_reset at T + 3747.2 core cycles in port B's half, at T + 6531.9 core cycles test_busy 0 test_done 1 test_refused 0 test_fail 11000000)

The lane gate opens 35.1 ns after the arm load, and the assertion fires at
the second lane edge, 42.7 ns after it, the first at which a clear write
stands in the wrappers' macro registers. From empty folders at two
jobs, ``ci-bist-history`` took 40 to 46 s and ``ci-port-b-reset`` 36 to 38 s
in two runs, of which each bench build took 16 to 20 s.

By hand, the ``out_reset`` load was also stepped from T + 97 to T + 745 ring
periods (667 to 5,122 core cycles) in steps of 8 at seed 3. All 82 runs on
the mended RTL ended with ``test_done`` 1 and no fail bit, also where the
reset spans the end of the test. The copy set F0 and F1 for every load from
2,702 to 4,847 core cycles and for none outside.

What was not checked
--------------------

- Power-ups in which a reset net is still low when ``rst_n`` falls are left
  out, since the two-state model cannot clear the flops behind a stopped
  clock in them. The same limit holds for every two-state run from a random
  state.
- A stale history arose only in power-ups with exactly one lane edge before
  ``rst_n`` (9 of 52). With 4 to 11 edges the collars had settled. Verilator
  starts ``$past`` at 0, so a power-up without lane edges cannot reach the
  fault.
- The FIFO wrappers' histories were mended alike, but neither check reaches
  them. The clear pass makes no FIFO access, and in a test port B's first
  access comes long after its history has refilled.
- The port A run passes on commit 5392f19 too, so it guards the mask and not
  the fault. A core reset during the test with ``out_reset`` held was not
  simulated, and neither check runs on the gate-level netlist.
- ``u_port_b_reset`` stands in the netlist of the release 2.0 chip (runs
  route-bl and route-bm), whose sign-off timed every mode and corner with
  it (``func`` holds its select input at 0), and the sign-off crossing
  check found no crossing from the output domain's reset into port B's
  registers in ``memtest``. On the netlist of commit 5392f19 the same
  check lists the ``u_fifo_reset.out_live`` and output reset synchronizer
  crossings into ``b_dout_q`` and ``macro_b_*``.
- The benches read internal nets by name (the lane clock, ``clear``, the
  wrappers' ``bist_en`` and ``bist_en_q``, the FIFO collars' state and half,
  and the reset nets), so a rename stops their build.
- The own RTL builds of the testbench (``flow/arming.mk``, ``flow/w5.mk``
  and ``flow/gating.mk``) took their kit cells from the testbench's stand-ins
  alone, which lack ``sg13g2_or2_1``, and they now add
  ``tests/cell_model_or2.sv`` as these benches do. The sign-off bench, whose
  kit cells come from the sign-off command, passed 17 of 17 items on the
  mended RTL (``signoff run --only design,bench``).
