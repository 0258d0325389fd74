Functional ECO: FIFO port A on the FIFO reset
=============================================

Release 1.1 left design review case W5 open. Each FIFO wrapper's port A
registers (``macro_a_men_q``, ``macro_a_wen_q``, ``macro_a_addr_q``,
``macro_a_din_q``, 42 a wrapper) took the core reset, which a soft core reset
from the ring asserts at the ring's load edge, at any point of the core cycle.
Landing just after a write's macro edge, it changed port A's inputs inside the
macro's hold window while port B still read. The fix puts these registers on
the FIFO's core-side reset (``core_fifo_rst_n``), which the reset handshake
asserts on a core clock edge. It was made as a late fix to the signed block:
release 1.1's RTL and scripts stay as they are, and the change is a patch and a
metal-only script on release 1.1's final database.

The test
--------

The patched bench (``eco/fifo_port_a_reset_bench.patch``) adds a hold check to
the testbench's model of the two-port macro: while ``A_BIST_EN`` is low, none
of ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` may change later than an
``A_CLK`` edge with ``A_MEN`` high and within 1.381 ns of it. The window is
the largest hold requirement of those pins in the macro's Liberty (``A_ADDR``
at the slow corner); the runs have no delays, so the registers' own update
falls in the edge's time step. The resets run gains 64 soft core resets while
every pin streams records, loaded 0.02 to 0.30 ns after a core clock edge
(56) and spread over the cycle (8). A write happens in about one cycle in
twelve, and 57 loads fall inside the window after their edge.

On the frozen RTL the resets run fails through the check (``make
ci-eco-frozen``, in CI)::

   t=2315648.432 ns: core reset 16 loads 0.020 ns after a core_clk edge
   %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.sv:204: Assertion failed in
   niihau_cdr_tb.dut.u_core.u_fifo_hi.u_macro: A_ADDR changed at
   2315648.432 ns, inside the 1.381 ns hold window of the access at
   2315648.412 ns

On the patched copy every run passes (``make ci-eco``: lock, design, bench
17 of 17, coverage 861 of 861 lines and 336 of 336 branches). With the error
limit raised, seeds 1 to 4 of the frozen RTL hit the window 5, 6, 5 and 2
times; a seed with no hit has a chance of about 0.7%.

The bench patch also mends two faults of release 1.1's bench that the new
sequence exposed. A core clock stopped by the bench came back half a period
off its grid of rising edges, so every placement after a stop was measured
from falling edges. And the resets run planned its ring load edges one ring
period earlier than the ring host can place them, so 18 of its loads came
0.9 to 22 ns late and printed the wrong phase; the host now fails a run whose
load edge misses its planned time by more than 1 ps.

The metal-only script
---------------------

``flow/fifo_reset_eco.tcl`` finds everything by query. The port A registers
are the registers behind each two-port macro's ``A_MEN``, ``A_WEN``,
``A_ADDR`` and ``A_DIN`` pins (through the hold delay cells), 42 a macro. The
FIFO's core-side reset is the gate at the root of the write pointer
registers' reset tree (``_56036_``, an ``o21ai_1`` driving
``u_core.core_fifo_rst_n``). Each wrapper's registers are taken in runs of
seven along the macro, each run on the nearest free spare buffer (the kit's
fanout limit is eight), and those six buffers on a trunk buffer, the nearest
spare ``buf_4``, whose input joins the FIFO reset's tree at the nearest net
with fewer than seven loads. The spares' inputs leave their tie cells. Inside
``global_route -start_incremental`` and ``-end_incremental`` the changed nets
lose their wires, then ``detailed_route`` runs and antennas are checked; a
diode would be a new cell, so an antenna violation fails the script.

Run route-aq, on route-ao's final database (equal to route-an's) with the
scripts of commit 9fcfcfa, in 11 minutes at four threads:

=================================  =======================================
spare buffers used                 14 (8 ``buf_4``, 6 ``buf_2``)
spare groups drawn on              12 of 130
nets created                       14 (two trunks, twelve leaves)
nets changed                       59 (the registers' old reset nets, the
                                   tie nets, the two tree nets joined)
detailed route                     0 violations, 8 minutes
antenna check                      0 nets, 0 pins
=================================  =======================================

The ECO's sign-off configuration (``signoff/niihau_cdr_eco.toml``, written by
``scripts/eco_config.py`` from ``signoff/niihau_cdr.toml``) has the same limits
and settings, reads the patched copy's design description and the ECO's
synthesis of it, and adds a ``[frozen]`` table on the frozen final database
that keeps ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` with no exception, and goals of no cell added,
removed, moved or resized. On route-aq it ended::

   SIGNOFF FAIL niihau_cdr_eco (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

with frozen 7 of 7, equiv 6 of 6, rtl 6 of 6 and goals 7 of 7
(``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``nets_rerouted`` 80). The record check had no row for
the new configuration yet.

Timing of the change
--------------------

The paths that the fix creates run from the FIFO reset's register
(``core_fifo_run_reg``) and from the core reset synchronizer behind
``core_fifo_rst_n`` through the tree and the spare buffers to the 84 reset
pins, and on through the registers' clear arcs to the macros' port A pins.
Sign-off times the first part as recovery and removal. The second part needs
the timer's clear arcs, which are off by default, so ``flow/eco_paths.tcl``
times it in sessions of its own (func, the stage's extracted parasitics), and
fails when recovery, removal or the hold through the clear arcs misses.

=========================================  ============  ============
route-aq                                   frozen        ECO
=========================================  ============  ============
recovery, slow (sign-off)                  +0.635 ns     +0.185 ns
removal, fast (sign-off)                   +0.323 ns     +0.323 ns
removal at the 84 reset pins, fast         \-            +0.875 ns
hold at the port A pins through the        \-            +1.006 ns
clear arcs, fast
setup, slow (sign-off)                     +0.033 ns     +0.034 ns
hold, fast (sign-off)                      +0.049 ns     +0.044 ns
=========================================  ============  ============

The ECO takes 0.45 ns of recovery margin at the slow corner: the worst
recovery path now runs from the core chip-reset synchronizer through the
FIFO reset's tree, a trunk and a leaf buffer to ``macro_a_din_q[2]_reg``. It
takes 5 ps of hold margin in ``shift`` at the fast corner, on a scan
connection in lane 1's odd state wrapper (``macro_din_q[8]_reg`` to
``macro_din_q[10]_reg``, Q straight to SCD), whose wire or clock leaf the
reroute moved. Setup through the clear arcs at the slow corner reads
-2.676 ns: the clear reaches ``A_MEN`` after the next edge's setup time. That
happens only when the FIFO reset falls with the frame clock running (an
output reset), and the FIFO is empty after that reset, so a row written on
that edge is written again before it is read. The script reports it and does
not hold it to zero.

Release 1.2 (run route-ar)
--------------------------

Run route-ar made release 1.2 in a clean clone of commit 8b81f72 beside the
locked limits. Its build folder was a copy of route-ap's stage folder; every
stage record of the frozen design matched, so ``make`` rebuilt none of it and
``make signoff FIFO_ECO_RECORD=--record`` ran the frozen design's steps and
then the ECO's: the patched copy of the sources, the ECO's synthesis, the
metal-only script at eight threads (7.5 minutes), extraction, the timing of
every mode and corner, the created paths and the GDS, then the ECO's sign-off
(which wrote its record rows), own checks, hand-off views and gate-level
checks. Its script made the same choices as route-aq's (the same 14 spare
buffers and 73 nets); the detailed route at eight threads differs in detail
from route-aq's at four.

==========================================  ==============  ==============
figure                                      release 1.1     release 1.2
                                            (route-ap)      (route-ar)
==========================================  ==============  ==============
setup, slow (sign-off)                      +0.033 ns       +0.034 ns
hold, fast (sign-off)                       +0.049 ns       +0.044 ns
recovery, slow (sign-off)                   +0.635 ns       +0.168 ns
removal, fast (sign-off)                    +0.323 ns       +0.323 ns
removal at the 84 reset pins, fast          \-              +0.876 ns
hold at the port A pins through the clear   \-              +1.007 ns
arcs, fast (``flow/eco_paths.tcl``)
setup at the port A pins through the        \-              -2.676 ns
clear arcs, slow (reported only)
power on the workload                       108.49 mW       108.49 mW
IR drop, ``VDD``                            0.448%          0.448%
wire                                        3.234 m         3.236 m
cells added, removed, moved, resized        \-              0, 0, 0, 0
nets rerouted (sign-off's count)            \-              79
==========================================  ==============  ==============

The ECO takes 0.47 ns of recovery margin at the slow corner, at the port A
registers, and 5 ps of hold margin at the fast corner, at the scan connection
in lane 1's odd state wrapper described above.

The picture (``fifo-reset-eco/route-ar-eco-nets.png``) shows the two FIFO
macros with the created nets in red, the changed nets in blue and the 14
spare buffers in green; ``route-ar-record.txt`` lists every register whose
reset pin moved, with its old net, and ``route-ar-paths.txt`` the created
paths' slacks.

The verdict of the ECO configuration's ``--release`` run in route-ar's clone,
and the SDF runs on the patched database, are in the README's section
"Release 1.2".
