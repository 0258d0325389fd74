Port constraints after the first clock tree
===========================================

The constraints of the three modes were timed on the clock-tree database of
run cts-route-a (``build/back/cts.odb``, older floorplan). Each mode and corner
ran in its own openroad session with only that corner's Liberty loaded
(``read_db``, ``set ::clock_tree_built 1``, ``read_sdc``,
``set_propagated_clock``, ``estimate_parasitics -placement``), and the worst
setup and hold path from or to every signal port was read with
``find_timing_paths``.

Cause
-----

Run cts-route-a put the ``out_ready`` failures down to budgets that count from
the ideal clock edge. Every signal port of this chip is at a pad, where the
sign-off times a budget against the clock pin, and only the locked limits can
change that. A trial that set ``against = "mean"`` for the scan ports was
refused by the lock check::

   fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/niihau_cdr.toml

So no port may take its budget from ``at_mean_arrival``. The ring and scan
ports count from their clock pins, and the output bus, ``out_valid`` and
``out_ready`` from the ``out_fwd`` pin, whose propagated latency carries the
tree and both pads.

The fault was the second window on ``out_ready``, counted from the ``out_clk``
pin. The receiver launches ready from ``out_fwd``, which leaves its pad
4.64 ns after the ``out_clk`` pin edge at the slow corner (0.54 ns through the
board driver and the clock pad, 3.71 ns through the 30 mA output pad into
5 pF, 0.39 ns from the pad to the port). That window asked for hold against
an edge that no receiver sees::

   Startpoint: out_ready (input port clocked by out_clk)
      0.000    0.000 ^ input external delay
      0.229    0.229 ^ out_ready (in)
      0.129    0.358 ^ u_pad_out_ready/p2c (sg13g2_IOPadIn)
               0.756   data arrival time
      0.005    2.995 ^ u_core.u_serializer.rest_count[0]_reg/CLK (sg13g2_sdfrbpq_1)
               2.805   data required time
              -2.048   slack (VIOLATED)

The two windows together leave no layout that meets both at the slow corner.
For a serializer register clocked L after the pin, hold from the ``out_clk``
pin needs at least L - 0.55 ns from the pad's core pin to the register, while
setup from the ``out_fwd`` pin allows at most L - 1.28 ns.

Fix
---

``out_ready`` is timed against ``out_fwd`` alone, with ``-clock out_fwd``
and no reference pin. The input delay then counts from the generated clock's
arrival at its pin, and gives the same setup slack (-0.203 ns) as the former
``-reference_pin`` form.

In ``shift``, the scan inputs ``probe[7:0]`` also reach the first stage of
their probe synchronizers, which missed hold by up to 3.36 ns. That stage
samples its pin asynchronously, and its only load is the D input of the second
stage, which ``scan_en`` deselects while the chains shift. On this database
all 32 first stages drive exactly one pin, the second stage's D, and every
second stage has SCE at 1 under the ``shift`` case analysis. Hold from the
scan inputs to those D pins is now cut, and setup is still timed. Without the
exception, hold repair in ``shift`` would delay the probe inputs of ``func``
for nothing.

The ``shift`` file now also notes that ``test_mode`` holds the FIFO port B
multiplexer on ``out_clk``.

Port slack
----------

Worst slack in ns, setup and then hold. ``memtest`` gives the same figures as
``func``. The probes of ``func`` are bounded by ``set_max_delay`` and have no
hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - slow before
     - slow after
     - fast before
     - fast after
   * - ``out_ready``
     - func, memtest
     - -0.203, -2.048
     - -0.203, 2.189
     - 2.497, -1.045
     - 2.497, 0.922
   * - ``out_data``
     - func, memtest
     - 1.590, 2.222
     - unchanged
     - 3.535, 0.763
     - unchanged
   * - ``out_valid``
     - func, memtest
     - 1.674, 2.241
     - unchanged
     - 3.602, 0.728
     - unchanged
   * - ``ring_in``, ``ring_load``
     - all
     - 23.880, 0.494
     - unchanged
     - 26.628, 0.118
     - unchanged
   * - ``ring_out``
     - all
     - 19.587, 5.413
     - unchanged
     - 23.401, 2.222
     - unchanged
   * - ``probe[7:0]``
     - func, memtest
     - 4.346
     - unchanged
     - 5.540
     - unchanged
   * - ``probe[31:8]``
     - all
     - 5.738
     - unchanged
     - 6.488
     - unchanged
   * - ``out_ready``
     - shift
     - 38.597, -2.048
     - 38.597, 2.189
     - 41.297, -1.045
     - 41.297, 0.922
   * - ``probe[7:0]`` (scan in)
     - shift
     - 28.812, -3.358
     - 28.812, -3.219
     - 28.376, -1.589
     - 28.376, -1.541
   * - ``out_data`` (scan out)
     - shift
     - 16.033, 6.415
     - unchanged
     - 21.407, 2.772
     - unchanged

Two misses are left for the layout.

``out_ready`` misses setup by 0.203 ns at the slow corner at 26 of its 69
endpoints. Its data reaches the pad's core pin at 10.735 ns (4.64 ns to the
``out_fwd`` pin, the 5.0 ns budget, 1.10 ns through the board driver and the
input pad), and the worst register captures at 2.42 ns, which leaves 1.14 ns
to reach it. The path takes 1.35 ns, 0.90 ns of it in six buffers in series,
because the serializer's registers lie from y = 556 um to 1,743 um along the
east edge while the pad is at y = 1,150 um. Placed within about 150 um of the
pad, the registers need one buffer level, which should leave about 0.5 ns of
slack (an estimate from the path above). The pads and the forwarded-clock
latency cannot shrink, since the 30 mA pad is the strongest output pad. A
later serializer clock gains little, because the sign-off holds port
registers within 2% of the period or 300 ps of the mean arrival.

In ``shift``, seven scan inputs miss hold at the first register of their
chain, by up to 3.22 ns at the slow corner (``probe[0]`` into
``u_probe_sync.stage2_reg`` of pin 0) and 1.54 ns at the fast one
(``probe[5]`` into ``u_lane1.u_picker.triple_held[29]_reg``). The window
starts at the clock pin, and these registers are clocked 3.0 to 4.0 ns after
it at the slow corner and 1.4 to 1.9 ns at the fast one. The flow repairs
hold with the ``func`` constraints only, where ``scan_en`` is 0, so these
paths need a hold repair with the ``shift`` constraints as well, 1.4 to
3.3 ns of delay at the slow corner on the seven scan-in branches.

FIFO port B (design review, finding R3)
---------------------------------------

``func`` and ``memtest`` set the multiplexer select by case analysis, and in
``shift`` the case value of ``test_mode`` reaches it through the select logic.
In every mode exactly one clock reaches ``B_CLK`` of both macros, and every
path through ``B_DOUT`` is constrained.

.. list-table::
   :header-rows: 1

   * - mode
     - select
     - clock at ``B_CLK``
     - slow setup, hold (ns)
     - fast setup, hold (ns)
   * - func
     - 0
     - ``out_clk``
     - 3.547, 4.731
     - 7.437, 1.656
   * - shift
     - 0
     - ``out_clk``
     - 42.347, 4.731
     - 46.237, 1.656
   * - memtest
     - 1
     - ``core_clk``
     - 0.901, 4.731
     - 4.792, 1.656

Worst setup path through ``B_DOUT``, ``memtest`` at the slow corner::

   Startpoint: u_core.u_fifo_hi.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core.u_fifo_hi.b_dout_q[12]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
      0.355    6.021 ^ u_core.u_fifo_clock_mux.u_mux/X (sg13g2_mux2_1)
      0.001    6.368 ^ u_core.u_fifo_hi.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
      5.597   11.966 ^ u_core.u_fifo_hi.u_macro/B_DOUT[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      0.010   12.443 ^ u_core.u_fifo_hi.b_dout_q[12]_reg/D (sg13g2_sdfrbpq_1)
      0.010   13.171 ^ u_core.u_fifo_hi.b_dout_q[12]_reg/CLK (sg13g2_sdfrbpq_1)
     -0.218   12.952   clock uncertainty
      0.728   13.680   clock reconvergence pessimism
     -0.337   13.344   library setup time
               0.901   slack (MET)

The same path in ``func`` at the slow corner::

   Startpoint: u_core.u_fifo_hi.u_macro
               (rising edge-triggered flip-flop clocked by out_clk)
      0.001    2.498 ^ u_core.u_fifo_hi.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
      5.597    8.095 ^ u_core.u_fifo_hi.u_macro/B_DOUT[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      0.010   12.432 ^ u_core.u_fifo_hi.b_dout_q[12]_reg/CLK (sg13g2_sdfrbpq_1)
               3.547   slack (MET)

In ``memtest`` the ``core_clk`` input of the multiplexer hangs 23 delay
buffers (``delaybuf_7_core_clk`` to ``delaybuf_29_core_clk``) below the root
of the frame clock. Port B is then clocked 6.37 ns after the pad at the slow
corner (2.76 ns fast) against the 3.5 ns insertion limit, and the read
registers ``b_dout_q`` reach 6.74 ns. The paths through ``B_DOUT`` pass only
because launch and capture share that chain. The tree must not pad this
input, which carries no clock in ``func``.

Clock-path slew
---------------

The constraints set no ``set_max_transition -clock_path``. The forwarded
clock's pad pin lies on the ``out_clk`` network and switches in 2.14 ns at the
slow corner into the 5 pF board load, and the sign-off holds that pin to the
constraints' limits. Any limit on ``out_clk`` that it meets would be close to
the cells' own 2.5 ns. Inside the core, the built tree reaches at most
1.15 ns at the slow corner, at the root gates' outputs and the buffer inputs
behind them. Register clock pins reach 0.388 ns (slow) and 0.360 ns
(typical), and 29 of them lie over the sign-off's 150 ps at the typical
corner (18 probe synchronizer registers, six in arm control, five in the
serializer).

Checks
------

``signoff run signoff/niihau_cdr.toml --early build/back/placed.odb -j 4``
passes lock, sdc, constrained and exceptions in every mode and corner, with 46
exceptions (45 before) and 1,792 excepted endpoints (1,784 before).

Not checked: slack on extracted parasitics and the sign-off's own timing,
clocks and electrical checks, since no routed database exists. All figures
come from placement estimates on the older floorplan.
