Own checks of the clock and layout targets
==========================================

Three scripts hold the layout to the targets of the specification that the
sign-off command does not measure: insertion delay from the clock pads, clock
slew under a clock-path limit in the SDC, and spare cells and decap. They run
from ``flow/own_checks.mk`` on the database named by ``OWN_DB`` (default
``$(FLOW_DIR)/final.odb``, or ``INSERTION_DB``, ``SLEW_DB`` and ``LAYOUT_DB``
for one check) and write one log for each session under ``OWN_REPORTS``
(default ``$(FLOW_DIR)/reports/own``). ``make own-checks`` runs all three and
fails if any fails. Every session ends on a line of its own with ``pass``,
``FAIL`` or ``cannot run``. ``scripts/own_check.sh`` fails a session that
crashes, prints no verdict or runs longer than ``OWN_TIMEOUT`` (3600 s).

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - what is read
     - limit
   * - ``insertion-delay``
     - ``scripts/clock_report.tcl``
     - rising clock arrival at every register and macro clock pin, less the
       arrival at the clock's I/O pad pin (``u_pad_core_clk/pad`` and so on),
       early and late, with the SDC's derates
     - ``INSERTION_LIMIT`` 3.5 ns, the specification's
   * - ``clock-slew``
     - ``scripts/clock_report.tcl``
     - rise and fall slew at every pin of every clock net, where the mode's
       SDC sets ``set_max_transition -clock_path``
     - the SDC's own value
   * - ``layout-targets``
     - ``scripts/layout_targets.py``
     - spare cells (``SPARE_PREFIX``, ``spare_``, their tie cells aside)
       whose inputs are still tied off and whose outputs have no load, their
       grid, decap cells and free row space
     - ``SPARE_MIN_PCT`` 2 %, ``DECAP_MAX_GAP`` 20 um

Both clock checks open one openroad session for each mode (``func``,
``shift``, ``memtest``) and corner (``slow``, ``fast``), with the views of
that corner only, because with two corners loaded a forwarded clock's latency
mixes them. Each session reads the mode's SDC after ``set ::clock_tree_built
1`` and propagates every clock. Parasitics come from ``OWN_SPEF_slow`` or
``OWN_SPEF_fast`` when given. Otherwise a routed database is extracted with
the platform's ``IHP_rcx_patterns.rules``, which hold one nominal model for
both corners, and an unrouted one gets a placement estimate, which the log
states.

The forwarded clock ``out_fwd`` is judged at the core-side pin of its output
pad (``u_pad_out_fwd/c2p``). Its arrival at the pad pin is reported only,
because the pad's own delay into the board's 5 pF takes 3.3 to 3.7 ns at the
slow corner and is no part of the tree. A clock generated on an inner pin counts
from the pad of its master. The clock-slew check reads the limits back from
the timer with ``write_sdc``, so a limit in any sourced file or loop is found.
It leaves out the board nets outside the pads. When no SDC of the mode sets a
limit, the session says so, names the pins it would read and exits 0.

The layout check takes as standard-cell area every placed core cell except
fill, decap, diodes, pads and macros, spares included. Spare cells within
20 um of each other form a group. The grid pitch in x and in y is the mean
distance from each group to its nearest neighbour in that direction, and
every grid point over free core (in a row, outside macro halos and
blockages) must have a group within one pitch in x and in y. Decap must be
present, and no row may hold a stretch longer than ``DECAP_MAX_GAP`` without
a function cell or decap. Fill cells count as empty there, because they hold
no capacitance.

Two targets have no check here. Utilization at the floorplan is checked by
``scripts/check_floorplan.py`` (``make check-floorplan``). Skew at the port
registers is measured by the sign-off command's timing check, which holds the
registers on port paths within 2 % of the period or 300 ps of their mean
arrival at every corner, so the project keeps no copy of it.

Results on the clock-tree database
----------------------------------

The figures come from ``build/back/cts.odb``, which has an older floorplan
and a clock tree that is built but not routed, so parasitics are placement
estimates. ``make own-checks OWN_DB=build/back/cts.odb`` took about 2 minutes
with two threads and failed.

.. list-table:: insertion delay from the clock pad, ns (early to late)
   :header-rows: 1

   * - clock
     - func, shift slow
     - func, shift fast
     - memtest slow
     - memtest fast
   * - ``core_clk``
     - 2.585 to 3.677
     - 1.138 to 1.806
     - 2.585 to 6.432
     - 1.138 to 2.820
   * - ``out_clk``
     - 1.898 to 2.710
     - 0.808 to 1.295
     - 2.136 to 2.710
     - 0.920 to 1.295
   * - ``ring_clk``
     - 0.802 to 1.208
     - 0.374 to 0.615
     - 0.802 to 1.208
     - 0.374 to 0.615
   * - ``out_fwd`` at ``c2p``
     - 0.206 to 0.241
     - 0.090 to 0.107
     - 0.206 to 0.241
     - 0.090 to 0.107
   * - ``out_fwd`` at the pad pin
     - 3.541 to 3.939
     - 1.492 to 1.663
     - 3.541 to 3.939
     - 1.492 to 1.663

::

   insertion-delay: func slow: FAIL core_clk insertion 3.677 ns over 3.5 ns at 310 of 6557 sinks
   insertion-delay: memtest slow: FAIL core_clk insertion 6.432 ns over 3.5 ns at 376 of 6623 sinks

In ``func`` and ``shift`` the latest sinks lie behind the lane gate. Its
``sg13g2_slgcp_1`` drives the lane tree's root buffer with a slew of 1.1 ns
at the slow corner, and the gate and that buffer take about 1.3 ns
together, ahead of seven levels of the lane tree. In ``memtest`` the core clock reaches
the FIFO's port B registers through the clock multiplexer. The tree builder
treated the multiplexer's core-clock input as a sink and balanced it with a
chain of 23 delay buffers on the frame clock tree, and the port B tree
follows the multiplexer, which gives 6.4 ns at ``u_core.u_fifo_hi.b_dout_q[15]_reg``.

No SDC sets ``set_max_transition -clock_path``, so every clock-slew session
ended as below and the check passed with nothing judged::

   clock-slew: func slow: no constraint of this mode (constraints/niihau_cdr_func.sdc and the files it sources) sets set_max_transition -clock_path, so no clock slew is judged. ...
   clock-slew: func slow: nothing to judge

The database has neither spare cells nor decap, so ``layout-targets`` failed::

   layout-targets: 0 spare cells (spare_*, ties aside), 0 um2 of 785976 um2 standard-cell area, 0.00 %
   layout-targets: FAIL spare area 0.00 % is under 2 %
   layout-targets: FAIL 0 spare groups form no grid
   layout-targets: FAIL no decap cells (sg13g2_decap_*)
   layout-targets: FAIL 234 row stretches without decap over 20 um, longest 131.0 um in ROW_130_2 from x 1304.6 um
   layout-targets: FAIL, 4 targets missed

Passing and failing inputs
--------------------------

Each check was run on copies of the database made in ``build/checks``. The
spare copy has 180 groups of seven cells (inverter, NAND, NOR, AOI,
multiplexer, flop and buffer) on an 85 um lattice outside the macro halos,
legalized with ``detailed_placement``, and the free rows filled by
``filler_placement`` with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, then
``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the gaps that decap cannot take.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``layout-targets``
     - spare copy
     - pass (2.75 %, pitch 84.5 x 85.4 um, 171 grid points covered, 24,127 decap cells)
   * - ``layout-targets``
     - spare copy, spares of the south-west quarter and decap of a 200 um square removed
     - fail
   * - ``layout-targets``
     - truncated database
     - fail, cannot run
   * - ``insertion-delay``
     - copy with the input of ``clkbuf_regs_1_core_clk`` disconnected
     - fail
   * - ``insertion-delay``
     - truncated database, no database at all, and a missing SPEF
     - fail, cannot run
   * - ``insertion-delay``
     - ``OWN_TIMEOUT=5``
     - fail, cannot run
   * - ``clock-slew``
     - copies of the SDCs with ``set_max_transition -clock_path 0.25 [all_clocks]`` in the common file (``OWN_SDC_DIR``)
     - fail in every mode and corner

The damaged spare copy::

   layout-targets: 171 grid points over the free core, 21 without a spare group within one step
   layout-targets: FAIL 21 grid points have no spare group within one step, first at (401, 378), (401, 550), (401, 721), (485, 378), (485, 550) um
   layout-targets: FAIL 15 row stretches without decap over 20 um, longest 29.8 um in ROW_30_2 from x 1334.9 um

The disconnected clock buffer and the broken files::

   insertion-delay: func slow: FAIL 2784 register clock pins see no clock, first u_core.u_lane0.u_capture.history[0]_reg/CLK
   insertion-delay: func slow: cannot run, cannot read database build/checks/damaged_truncated.odb (ORD-0054)
   insertion-delay: func fast: cannot run, no database build/flow/final.odb
   insertion-delay: func slow: cannot run, reading build/checks/none.spef: cannot read file build/checks/none.spef.
   insertion-delay: cannot run, openroad did not end within 5 s, see build/checks/reports_timeout/insertion-delay_func_slow.log
   layout-targets: cannot run, openroad stopped with exit 134, see build/checks/reports_layout/layout-targets.log

The clock-path limit of 0.25 ns, which the SDC picked up without a change to
the script::

   clock-slew: func slow: FAIL core_clk rise slew 1.148 ns over 0.2500 ns at clkbuf_regs_1_core_clk/A
   clock-slew: func slow: FAIL core_clk rise slew 1.086 ns over 0.2500 ns at u_core.u_gate_lane.u_gate/GCLK
   clock-slew: func slow: FAIL 155 pin edges over their limit in all, the ten worst above
   clock-slew: func slow: ring_clk worst fall slew 0.388 ns against 0.2500 ns at u_pad_ring_clk/p2c

Not run
-------

No routed database exists yet, so neither the extraction nor the SPEF path
has produced figures. The extraction command ran on the unrouted database
without an error and extracted nothing. A generated clock on the output of
``u_core.u_fifo_clock_mux.u_mux`` kept the first timing update of this
database busy until the session was stopped, after 30 minutes with
``-combinational`` and after 2 minutes with ``-divide_by 1``. A session with
such an SDC will therefore end at ``OWN_TIMEOUT``.

On the routed chip (run route-n)
--------------------------------

``make signoff`` ran the own checks on route-n's final database: insertion
delay passed in every mode and corner (latest sink 3.057 ns from the
``out_clk`` pad at slow), clock-pin slew had nothing to judge, and
``layout-targets`` passed the spares (2.20%, 106 groups, 98.2 um grid) and
failed the decap with 20 row stretches over 20 um. The longest of them held
SRAM pin diodes, packed side by side under the macros' pin edges
(``ROW_45_1`` from x = 354.2 um: ``sram_diode_2280`` and on), which the check
counted as free row space. It now counts antenna diodes as taken, like
function cells and decap; on the same database it then reads 17 stretches,
each of fill cells only (``ROW_130_2`` from x = 1,730.4 um: ``fill_8`` after
``fill_8``), and still fails::

   layout-targets: 17 row stretches longer than 20 um hold neither logic nor decap
   layout-targets: FAIL 17 row stretches without decap over 20 um, longest 38.4 um in ROW_130_2 from x 1730.4 um
