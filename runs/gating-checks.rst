Leaf clock gate checks
======================

Each pin's elastic buffer (``cdr_ebuf``) holds a leaf clock gate,
``u_gate``, below the frame branch of ``core_clk``. Its enable is ``write |
take | clear | disarm`` and its test enable is ``scan_en``. The assertion
``closed_gate_holds`` in the module requires that no flop under a closed
gate would have changed. ``flow/gating.mk`` holds the gates to it and to
their planned enable duty on two RTL builds of the locked testbench, made
with the sign-off bench's Verilator options (Verilator 5.046, ``-O1``), the
kit cell stand-ins of ``tb/cell_models.sv``, the kit's SRAM models and
``tests/gate_duty_monitor.sv``, which is bound into every ``cdr_ebuf``.
Verilator 5.046 compiles assertions in by default, and ``gate-assert``
also fails when the assertion's message is missing from the generated
model. Every run uses seed 1 and ``+period_ns=7.2727`` and has a time-out
of 300 s.

The second build is a copy of the RTL made by
``scripts/gate_fault_copy.py`` in ``build/gating/fault/src``. Each buffer of
the copy takes ``+gate_fault`` and ``+gate_fault_pin`` (lane * 16 + pin),
so that one build serves every negative run. Without them the copy behaves
as the RTL.

Planned duty
------------

A gate opens in its pin's write slot (at most one cycle in 16), in its take
(at most one per 16 write slots, because a record holds 48 bits and a slot
writes at most 3), in the clear pass and at a disarm. Over N edges of the
buffer's clock after reset, with F cycles of ``clear`` or ``disarm``, the
enable cycles and the gated clock edges must each be at most
ceil(N / 16) + ceil(N / 256) + F. The buffer's clock is the frame branch,
which the root gate stops while capture is disarmed, so the workload's
21,811 core cycles give N = 15,237. With F = 257 (the 256-cycle clear pass
and one disarm) the bound is 1,270 cycles, or 8.33%.

The take term holds only when no take is cancelled, which happens after an
overflow discard. The duty check therefore reads the workload run alone.

Results
-------

Run gating-checks at commit d03aceb: ``make gate-assert gate-assert-fault
gate-duty gate-duty-fault gate-duty-mutant gate-duty-bad-log`` from an
empty ``build/gating`` at four jobs took 271 s. The sign-off mutants and
coverage checks ran at commit 6b0f5b3, whose RTL is the same.

.. list-table::
   :header-rows: 1

   * - check
     - what it runs
     - result
     - negative run
     - result of the negative run
   * - ``gate-assert``
     - workload, overflow, arming and memtest on the RTL
     - pass, 4 of 4 runs end in ``BENCH PASS`` with no failed assertion
     - ``gate-assert-fault``: take left out of lane 0 pin 5's enable, workload
     - fails as it must, on ``closed_gate_holds`` of lane 0 pin 5 at
       27,761 ns
   * - ``gate-duty``
     - workload twice, the second counting over the bench's peak window
       (30,324.2 to 111,218.0 ns)
     - pass, 32 of 32 gates within 1,270 enable cycles; duty 7.48% to
       7.99%, largest at lane 0 pin 12 (1,218 cycles); 6.52% at most over
       the peak window
     - ``gate-duty-fault``: lane 1 pin 9's enable tied high
     - fails as it must, 15,237 enable cycles against 1,270, and only
       there
   * -
     -
     -
     - ``gate-duty-mutant``: lane 0 pin 3's test enable inverted
     - fails as it must, 15,237 gated edges against 1,270
   * -
     -
     -
     - ``gate-duty-bad-log``: one gate's line left out, one cut short
     - fails as it must, on the count of gates and on the unparsed line
   * - sign-off ``mutants``
     - ``signoff run signoff/niihau_cdr.toml --only mutants -j 4``
     - pass, 27 of 30 caught (bar 26), 17 of 20 in control logic (bar 14)
     -
     -
   * - sign-off ``coverage``
     - ``signoff run signoff/niihau_cdr.toml --only coverage -j 4``
     - pass, lines 878 of 878, branches 337 of 337
     -
     -

The reports ended::

   gate-duty: PASS 32 gates within the planned duty; largest duty 7.99% (lane 0 pin 12), over the peak window 6.52% (lane 0 pin 8)
   gate-assert-fault: the run fails on the assertion as it must ([27761000] %Error: cdr_ebuf.sv:189: Assertion failed in niihau_cdr_tb.dut.u_core.u_framer.g_lane[0].g_pin[5].u_ebuf.closed_gate_holds: cdr_ebuf: a flop under the closed leaf gate would have changed)
   gate-duty-fault: the duty check fails as it must (gate-duty: lane 1 pin 9 enable 15237 cycles over its planned 1270)
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  coverage     3 of 3 items passed, 73 s

In the peak window every gate is open 6.51% to 6.52% of the cycles, against
6.64% planned (1/16 + 1/256). Every gate's gated clock edges equal its
enable cycles, since ``scan_en`` stays low.

Mutants
-------

Six mutants survived. None of them changes only clock gating.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - why no port shows it
   * - 11 (all)
     - ``rtl/cdr_picker.sv:131``, lane 0's ``pair_best[0]`` stuck at 1 in
       the comparator of ``quad_best``
     - chooses only between equal sums, proved equivalent by ``make
       ci-proof``
   * - 24 (all)
     - ``rtl/cdr_scan_tap.sv:14``, ``u_scan_out_5.tie_low`` stuck at 0
     - the tie cell drives 0 anyway
   * - 27 (all)
     - ``rtl/cdr_ebuf.sv:81``, lane 0 pin 10's ``stamp[2]`` forced to 0 in
       the clear pass
     - the clear pass empties the buffer, and the first write after it
       loads the stamp before a record can carry it
   * - 94 (control)
     - ``rtl/cdr_arm_ctrl.sv:247``, ``fifo_flush`` never reset
     - shows only if a reset lands in the few-cycle flush window with the
       clock stopped; survived before the leaf gates as well
   * - 102 (control)
     - ``rtl/cdr_sync2.sv:13``, ``u_armed_sync.stage2`` stuck at 0
     - the output side's ``armed`` synchronizer; survived before the leaf
       gates as well
   * - 111 (control)
     - ``rtl/cdr_fifo_rd.sv:39``, ``u_fifo_rd.running`` stuck at 1
     - matters only if the serial clock runs during an output reset;
       survived before the leaf gates as well

Mutant 27 is new in release 2.0. It changes a flop that loads while the gate
is open, so neither the assertion nor the duty check can see it, and the
stamp is a module output that the mutants check's proof counts in every
cycle. It remains a survivor within the bars.

The one gating mutant drawn, number 5 (the test enable of lane 0 pin 3's
gate inverted, which holds the gate open outside scan), was proved
equivalent and replaced. The duty check catches the same change in the copy
(``gate-duty-mutant``). Mutant 104 (``write | take`` stuck at 0 in lane 0
pin 4's enable) was caught by the threshold run.

Memory test gates
-----------------

Each SRAM wrapper holds a second kind of leaf gate, ``u_gate_bist``, over its
collar and test registers, with the enable ``bist_active | test_start``
(specification, section "Leaf clock gates"). ``make bist-gate-duty
bist-gate-fault bist-gate-bad-log`` uses the same two builds, with
``tests/bist_gate_monitor.sv`` bound into the three wrapper modules beside
the buffers' monitor, and the copy's wrappers and collars take
``+bist_fault``. Each fault is applied in all eight wrappers or collars at
once. From an empty ``build/gating`` at three jobs the three targets and
``gate-assert-fault`` took 269 s, nearly all of it the two builds. On the
built benches ``make ci-bist-gate`` takes 10 s.

.. list-table::
   :header-rows: 1

   * - check
     - what it runs
     - result
     - negative run
     - result of the negative run
   * - ``bist-gate-duty``
     - workload and memtest on the RTL, ``scripts/bist_gate_duty.py`` on
       each
     - pass; workload 0 enabled cycles and 0 gated edges at all 8 gates;
       memtest 1,296 of 17,319 lane cycles at a state bank (busy 1,292),
       4,560 at an epoch store (busy 4,557), 7,120 of 17,325 at a FIFO
       macro (busy 7,117); gated edges equal enabled cycles everywhere
     - ``bist-gate-fault``: every enable tied high (``hold-open``), workload
     - fails as it must, at all 8 gates
   * - ``closed_gate_holds`` in the wrappers
     - memtest (and the locked bench's 12 runs)
     - no failure
     - ``bist-gate-fault``: ``bist_active`` left out of every enable
       (``drop-active``), memtest
     - fails as it must, first at ``u_lane0.u_hist.u_epoch_store`` at
       104,742 ns, the edge after the first test's start
   * - ``idle_holds`` in the collar
     - memtest (and the locked bench's 12 runs)
     - no failure
     - ``bist-gate-fault``: every collar's data register inverted in IDLE
       (``idle-toggle``), memtest
     - fails as it must, first at ``u_lane0.u_hist.u_epoch_store.u_bist``
       at 14,999 ns, the first lane edge after reset
   * -
     -
     -
     - ``bist-gate-bad-log``: one gate's line left out, one cut short
     - fails as it must, on the count of gates and on the unparsed line

A state bank's test takes 646 busy cycles (640 March operations and the six
cycles of ENTER, LEAD, EXIT, DROP, TRAIL and FINISH), and its gate is open
for two more, the start and the edge after IDLE. The memtest run makes two
tests, and its core reset cuts the second one of the epoch stores and FIFO
macros, whose gates then see the start but no edge after IDLE. The locked
bench passed 17 of 17 items and coverage reached 912 of 912 lines and 338
of 338 branches on the same RTL (``signoff run signoff/niihau_cdr.toml
--only lock,design,bench -j 3`` and ``--only coverage -j 3``).

Synthesis (``make synth``) gives 43 clock gates: 32 in the buffers, 8 in the
wrappers and the 3 root gates. It keeps 780 flops under the eight wrapper
gates and 8,201 flops in all, 32 fewer than at the commit before the change.
Yosys's FSM pass no longer re-encodes the collar's state one-hot (its log
reads "Users of register don't seem to benefit from recoding"), so each
collar has 3 state flops in place of 8, and the 8 ``bist_active`` registers
are added.

Not checked
-----------

- The peak-window duty is reported and not judged. A pin's fill carried
  into the window can allow one take more than ceil(N / 256).
- Only seed 1 was run. Scan shift and capture with the leaf gates are left
  to the scan checks on the netlist.
- The duty is the enable's activity in RTL. The power it saves is for the
  sign-off power check on the release's database.
- The four CI steps took 130, 134, 4 and 8 s at two jobs (276 s in all,
  mostly the two Verilator builds). They run in CI's ``other`` group, which
  took 724 s at commit 46cce88, so that group should now take about
  1,000 s. A whole ``make ci`` was not run here.
- The memory test gates were checked in RTL only. The enable path from the
  sequencer's ``test_start`` to each gate, timed against the gate's early
  clock, and scan shift through the gated test registers are left to the
  flow and the scan checks on the netlist, and the mutants check was not
  run on this RTL.
- Port A's read data register ``a_dout_q`` in each FIFO wrapper (32 flops)
  loads only in a memory test, because port A only writes outside it, but
  it stays on ``a_clk`` with the other read data registers.

Mutants on the RTL with both kinds of gate
------------------------------------------

The sign-off mutants check ran again at commit 8bfa3b4, the RTL with all 40
leaf gates (run so-func, ``signoff run --only
lock,design,bench,coverage,mutants -j 4``). It passed, 27 of 30 caught
overall (bar 26) and 17 of 20 in control logic (bar 14), with coverage at 912
of 912 lines and 338 of 338 branches. The draw changed with the wrapper
edits, and six mutants survived.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - why no port shows it, and what catches it
   * - 18 (all)
     - ``rtl/cdr_sram_2p_256x32.sv:95``, ``u_fifo_lo.bist_active`` stuck at
       1 in the memory test gate's enable
     - holds the gate open, which changes only power; the collar is a child
       of the wrapper, so the proof sees a changed clock at the cut instance
       (design review case P3). The duty check catches the class:
       ``bist-gate-fault`` with every enable tied high fails at all 8 gates.
   * - 24 (all)
     - ``rtl/cdr_scan_tap.sv:14``, ``u_scan_out_5.tie_low`` stuck at 0
     - the tie cell drives 0 anyway
   * - 26 (all)
     - ``rtl/cdr_ebuf.sv:81``, lane 0 pin 10's ``stamp[2]`` forced to 0 in
       the clear pass
     - the first write after the pass loads the stamp before a record can
       carry it; no own check catches it (mutant 27 of the run above)
   * - 94 (control)
     - ``rtl/cdr_arm_ctrl.sv:247``, ``fifo_flush`` never reset
     - as in the run above
   * - 101 (control)
     - ``rtl/cdr_sync2.sv:13``, ``u_armed_sync.stage2`` stuck at 0
     - as mutant 102 of the run above
   * - 110 (control)
     - ``rtl/cdr_fifo_rd.sv:39``, ``u_fifo_rd.running`` stuck at 1
     - as mutant 111 of the run above
