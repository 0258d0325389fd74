=============
Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it and worked concrete cases through it. Each
finding below gives the case that fails, its severity, the change made to the
plan and the test or run that covers it. The numbers follow the design review
(findings R1 to R8). A second review of the corrected plan and its module
interfaces found four further cases (C1 to C4). A third review, of the change
that drives every SRAM input from a register in its wrapper, found five (W1 to
W5). A further table holds a finding of the kit's whole DRC deck on the
released layout (L1). The plan for release 2.0, leaf clock gates and a
balanced ``core_clk`` tree, was read against the requirements and release
1.3's design in one pass, which found three cases (P1 to P3).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pin 15 closes at ``w = 255`` and its window returns at the frame
       boundary, in the same cycle that the holding register takes pin 0's
       sum, and the last read of a frame reaches the accumulator two cycles
       late. Pins 14, 15, 30 and 31 then pick their phase from another pin's
       history.
     - high
     - The epoch store's slots are offset from the frame by the read and
       picker latencies, and each pin's 15-epoch sum is double-buffered until
       its own picker has taken it.
     - ``+test=tracking``: pins 0, 14, 15, 16, 30 and 31 at edge phases four
       samples apart, one at +500 ppm, every record compared with the
       testbench's lane model, so a pin that takes another pin's window
       samples on its own edges and shows wrong bits. Window sums and phase
       are not visible at the ports.
   * - R2
     - A disarm in mid-burst gated the framer with full records inside and
       gated the output branch while the serializer still held a prefetched
       record with ``out_valid`` high. A re-arm then mixed old and new bits
       under an old stamp.
     - high
     - Disarm stops capture and selector writes only. The framer branch stops
       once no pin holds a full record, the output branch only when disarmed,
       FIFO empty, serializer idle and ``out_valid`` low, judged by ungated
       ``out_clk`` registers. Arming clears every fill, pointer and stamp.
     - ``+test=disarm`` with the serializer at each byte position, and
       ``+test=rearm``: every record arrives once and whole, the first record
       after a re-arm holds only new bits.
   * - R3
     - The macros' Liberty times ``DOUT`` only from the functional clock pin.
       With ``BIST_CLK`` on its own branch the FIFO's port B read became an
       unsynchronized ``out_clk`` to ``core_clk`` path of about -4.7 ns, and
       the real test read was never timed.
     - high
     - Each port's ``BIST_CLK`` is tied to the net of its ``CLK``. FIFO port B
       is clocked through a multiplexer next to the macro, ``out_clk`` in
       ``func`` and ``core_clk`` in ``memtest``, so the whole March runs on
       ``core_clk``.
     - Timing run in ``func`` and ``memtest`` through ``B_DOUT`` of both FIFO
       macros, and ``+test=memtest`` on the final netlist.
   * - R4
     - A core reset alone cleared the write pointer while the read side ran,
       so the read side briefly saw 11 records and began an unwritten one,
       leaving the receiver a byte out of step. With capture disarmed and the
       output branch gated, the reset could never complete.
     - high
     - The side reset first freezes its Gray pointer and raises a request,
       the other side enters its FIFO reset and acknowledges, and only then
       are both pointers cleared. The handshake and reset synchronizers run on
       ungated clocks.
     - ``+test=reset_core``, ``+test=reset_out`` and ``+test=reset_all`` at
       the minimum length and random clock offsets, with the FIFO empty and
       with records queued, armed and disarmed, and an access in the first
       cycle after each reset.
   * - R5
     - A load with the test start bit set while armed raised ``BIST_EN`` on an
       epoch store accessed in every cycle, against the datasheet's rule of no
       access a cycle around a ``BIST_EN`` change, and left the FIFO
       pointers showing 40 records of zeros after the test.
     - medium
     - A start is accepted only while disarmed with the FIFO empty and the
       serializer idle, else refused with a status bit. ``MEN`` and
       ``BIST_MEN`` are low a cycle around each ``BIST_EN`` change. The FIFO
       is reset after a test and capture needs a new arm.
     - ``+test=memtest``: a start while armed with records queued is refused
       and the stream is unchanged. An assertion in each SRAM wrapper checks
       the enables around ``BIST_EN``.
   * - R6
     - Called pad-limited at 1.92 mm, the die left a core of about 1.25 mm,
       too narrow for a 1.42 mm macro row or for 55% utilization, and no
       room for the fillers beside the supply pads.
     - high
     - The die is core-limited. The core follows from 55% utilization and is
       no narrower than the macro rows, the die is the core plus about
       0.68 mm, and an I/O filler sits beside every supply pad.
     - CI floorplan check of die against core, utilization and macro
       legality, and DRC of the pad ring.
   * - R7
     - Metal5 is horizontal and carries the straps over the macros, with
       Metal1 to Metal4 blocked there, so probe wires could not cross the
       edge macros, and 18 probes, the north control pads and the
       ``core_clk`` root gate had no rows near their pads.
     - medium
     - Rows about 50 um deep along the north, south and west edges hold the
       synchronizers, root gates and reset synchronizers. One macro lies along
       each edge row, the 256x48s sit beside the inner banks, and no pad wire
       crosses a macro.
     - CI floorplan check that every synchronizer and root gate lies near its
       pad and that no pad net crosses a macro, and global-route overflow at
       the macro gaps.
   * - R8
     - The throughput figure as first defined could not reach 100 even with
       perfect recovery, because the last partial record stays in each
       buffer and the acquisition bits are never delivered.
     - medium
     - The figure counts, per pin, the bits driven between its first and last
       delivered bit. The specification states the acquisition and tail
       exclusions, and the testbench also prints the lost bits, which must be
       0.
     - ``+test=workload``, printing ``FIGURE throughput_pct`` and the lost
       bits. The reference model's workload check.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With an 11-bit stamp counting lane words, the stamp of a pin advances
       by 384 per record, so a loss of 16 records (and with a 10-bit stamp a
       loss of 8) gives exactly the normal stamp step and leaves no visible
       gap.
     - high
     - The stamp is 10 bits, and the freed record bit is a loss bit, set in
       the first record of a pin after discarded bits.
     - ``+test=backpressure``: every loss shows the bit, and the reference
       model's backpressure check.
   * - C2
     - ``out_ready`` was timed from the ``out_clk`` pad, but the receiver
       launches it from ``out_fwd``, which lags the pad by the input pad, the
       forwarding route and the output pad. The constrained path was
       optimistic by that lag.
     - high
     - ``out_ready`` is constrained 5.0 ns after the ``out_fwd`` port edge at
       each corner, in place of the window from the ``out_clk`` pad, since no
       layout meets both.
     - ``func`` and ``memtest`` constraints and the timing run at every
       corner.
   * - C3
     - An overflow after the framer chose a pin and before its take removed
       the head record, and the take then removed the next one as well, so
       one record was delivered twice or a partial record left the buffer.
     - high
     - A take whose pin's fill is below 48 in the take cycle is cancelled and
       writes nothing, and the pin's next record carries the loss bit.
     - ``+test=overflow``, which first runs the random backpressure case and
       then releases single records at 33 consecutive core-cycle offsets
       around a pin's overflowing write, so that the overflow falls into each
       cycle between choice and take. The reference model's checks of an
       overflow in and after the choice cycle.
   * - C4
     - A re-arm ran the clear pass at once and erased complete records that
       the disarm had kept for delivery.
     - medium
     - Arm waits in PENDING until no pin or framer stage holds a full record,
       shown as ``arm_pending`` in the status. The same condition gates a
       memory-test start.
     - ``+test=rearm``, and the reference model's re-arm check.

Third review
============

The change under review drives every SRAM input pin from a register in the
macro's wrapper and takes every read straight into a register, with the lanes
issuing their accesses one cycle ahead, the state write-back at stage 9 and a
new epoch-store schedule.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A disarm during the clear pass stops the lane clock with the clear
       address part-way. The next clear pass starts from there, ends its
       count early and writes a state row in the cycle that should read pin
       0's row, so pin 0's first word of the next session uses a stale phase,
       lock and count.
     - high
     - The clear pass ends on the slot count, and the clear address is the
       slot for both banks and the epoch store.
     - ``+test=arming``, whose third part disarms during the clear pass and
       checks the next session against the testbench's lane model. It failed
       on the change before the fix. The pass cycle of the cut is drawn from
       the seed, and ``make arming-seeds`` (in CI) cuts the pass at its
       first, 128th and last cycle, each checked by name in an RTL build.
   * - W2
     - With each macro clocked from its own registers' leaf, every input pin
       misses hold: the macros need 0.36 to 0.43 ns at the fast corner and
       up to 1.05 ns at the slow one, against a register clock-to-output of
       0.15 to 0.38 ns.
     - high
     - Hold at the SRAM inputs is met by delay cells, about two a pin, placed
       in room kept free beside the pin registers. The macros are not
       clocked early.
     - Hold repair after the tree in the flow, and the sign-off hold items
       of every mode and corner.
   * - W3
     - The FIFO macros' port B test pins come from test registers on the
       write clock. Only the memory-test mode times them for hold, and no
       repair session read that mode, so 81 pins missed hold at the fast
       corner.
     - medium
     - A hold repair session in the memory-test mode follows the functional
       and shift ones after the tree.
     - The sign-off hold items of the memory-test mode.
   * - W4
     - The 1,105 added registers raise the utilization inside the frozen
       outline from 55.0% to 57.5% at the floorplan.
     - medium
     - The outline stays frozen as the locked die-area goal requires, and the
       specification states the utilization inside it. The floorplan check
       fails below the starting 55%.
     - The floorplan check in CI and the sign-off size and goals checks.
   * - W5
     - Port A's wrapper registers take the core reset while the write strobe
       and pointer take the FIFO reset. A core reset just after a write's
       macro edge can change the macro's inputs inside its hold window while
       the read side, still running, reads that row and sends a corrupt
       record.
     - low
     - Port A's functional wrapper registers take the FIFO's core-side reset
       (release 1.2, a metal-only ECO on release 1.1's layout). Since
       release 2.0 the fix is in the RTL.
     - The resets run's 64 soft core resets loaded 0.02 to 0.3 ns after a
       core clock edge while records stream, with the FIFO macro model's
       port A hold check: it fails on release 1.1's RTL and passes on the
       patched copy (release 1.2's CI). The path from the FIFO reset's
       register through the port A registers to the macro pins meets hold
       at the fast corner (release 1.2's timing of the ECO's paths). Run
       route-ar, release 1.2's sign-off. Since release 2.0 the check is part
       of the locked testbench, which the bench check in CI runs, and
       ``make w5-fault`` in CI shows the resets run failing through it on a
       copy of the RTL with the fix undone.

Layout
======

The kit's DRC deck with its extra rules, which the sign-off run and the
release bars leave out on a design of this size, was run on release 1.1's
GDS.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The ring-to-pad stubs of the north and south supply pads are 40 um
       wide, and the deck allows no TopMetal1 or TopMetal2 wider than 30 um
       without a slit (``Slt.c``): four markers, two on each layer.
     - medium
     - Each stub is redrawn as two stubs side by side over the same pin,
       19.00 um (TopMetal2) or 19.18 um (TopMetal1) wide at the layer's
       spacing, each with its own cuts onto the ring (release 1.3, a
       metal-only ECO on release 1.2's layout). Since release 2.0 the grid
       script draws the stubs so.
     - The ``drc`` check of release 1.3's sign-off configuration for the
       ECO, which ran the whole deck. Run route-at, release 1.3's sign-off.
       Since release 2.0 the chip's own sign-off configuration runs the
       whole deck.

Release 2.0
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Pin 5 of lane 0 is written when the word counter's low bits are 9 and
       its fill reaches 48. The framer grants it the next cycle and its
       registered take acts one cycle later, when the pin's slot register is
       low. Under a gate opened by the slot alone the take is lost, the fill
       stays at 48 and every record is sent again and again, and after a
       disarm the framer never drains, so the memory test is refused and the
       frame branch never stops.
     - high
     - A leaf gate's enable is an OR of registers that covers every cycle in
       which a flop under it can load: the slot register, the pin's take
       register, the clear pass and a disarm. The flops keep their own load
       conditions, and the assertion ``closed_gate_holds`` in the buffer
       module checks that no flop under a closed gate would have changed.
     - The locked testbench's runs with the assertion active (sign-off
       ``bench``, and ``make gate-assert`` for the workload, overflow,
       arming and memory-test runs), and ``make gate-assert-fault``, in which
       the assertion fires on a copy with the take term left out of lane 0
       pin 5's enable. Runs record "Leaf clock gate checks".
   * - P2
     - The frame branch's latest flops arrived at 3.274 ns at the slow corner
       on release 1.1, 0.226 ns under the 3.5 ns cap. The kit's fanout limit
       of 8 holds on clock nets, so a leaf gate cannot drive its pin's flops
       alone and adds a stage of 0.26 to 0.47 ns unless one is taken out.
     - medium
     - The insertion delay is budgeted stage by stage at the slow corner.
       Each leaf gate takes the place of one buffer level of the frame
       branch, and the latest arrivals are brought in by clock nets on
       Metal4 and Metal5 above the leaves, not by padding the earliest sinks.
       The trees grow per region between and beside the macro rows, so that
       no clock wire goes round a row's end, and the groups are balanced on
       their mean arrival (run route-bb: 2.142 to 2.852 ns at the tree stage,
       latest 3.366 ns at global route).
     - ``make clock-stages``, the own clock report: insertion delay per
       stage and per clock pad at slow and fast, the arrival spread and
       ``report_clock_skew`` for ``core_clk``, after the tree and on the
       release's database.
   * - P3
     - A leaf gate's enable stuck at 1 changes only power and cannot show at
       a port, and the testbench is locked. With the gate in a parent module
       and its flops in a child, the mutants check's proof sees a changed
       clock at the cut instance and the mutant stays a survivor.
     - medium
     - The buffer gates, their enables and their flops sit in the buffer
       module, where a held-open enable is proved harmless. The memory-test
       gates sit in the SRAM wrappers over their collars, so a held-open
       enable there can survive the proof. An own check reads every leaf
       gate's enable duty on the workload against its planned value.
     - The sign-off mutants check on the release 2.0 RTL, and ``make
       gate-duty`` and ``make bist-gate-duty`` with their fault runs, which
       fail on a copy with one enable tied high. Runs record "Leaf clock
       gate checks".
