Release 2.0: power recovery
===========================

Release 2.0 is ``niihau_cdr`` built again from its sources with leaf clock
gates below the root gates and the ``core_clk`` tree grown per region and
balanced (specification, sections "Leaf clock gates" and "Clock trees").
Run route-bl built it from an empty build folder in a clean clone beside the
locked limits, at the flow's pinned eight threads, with ``make signoff
SIGNOFF_RECORD=--record``. The clone was made at commit a3013fe, whose
sources hold both RTL mends of record "RTL mends", and it was fast-forwarded
twice while the back end ran (to 72c0372 and 28192c3). Those commits change
the sign-off configuration's memory-test crossing, the documents and the own
checks, none of them an input of a flow stage, so no stage ran again. The
sign-off run started at 28192c3. Its strict antenna deck found 10 markers at
one gate, and run route-bm, the chip to hand on, built the ECO stage and
everything after it again with the last round's antenna diodes of commit
a65cbed (section "Route-bm").

The flow
--------

Synthesis gave 44,477 standard cells with synthesis buffers and 8,201
flip-flops. The stages took 54 minutes from synthesis to the finished GDS,
of which 1,335 s were the detailed route and 921 s the three ECO rounds.
Figures at the slow corner in ``func`` unless stated:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - result
   * - placement
     - setup met
   * - clock tree
     - setup and hold met at slow and fast
   * - global route
     - -0.185 ns on 13 endpoints after the driver buffers, met after the
       repair; hold met; no overflow; 4.269 m of wire
   * - detailed route
     - no violation; routed and extracted, setup -0.362 ns on one endpoint
       (``func`` and ``memtest``), hold -0.093 ns on two endpoints in
       ``shift`` at fast
   * - ECO round 1
     - one clock leaf buffer, 99 nets routed again, no violation after the
       fourth pass; setup and hold met in every mode and corner
   * - ECO round 2
     - 32 nets routed again, no violation
   * - ECO round 3
     - nothing left to repair, no net routed again (route-bm: 21 diodes, 25
       nets routed again)
   * - GDS
     - seal ring and fill, 138 s

The ECO rounds' repairs use no ``buf_1``, ``buf_2`` or delay cell outside
the hold repair, and 8% of each lane channel's rows stayed free during global
placement (record "Release 2.0 trials", section "Repeatable legalisation,
held passages and the ECO's routes").

Sign-off of route-bl
--------------------

``make signoff`` ran the sign-off command in eight jobs beside the own
checks, which ran in turn. The sign-off configuration runs the kit's whole
DRC deck with its extra rules (863 rules, 2,968 s, no marker outside the
kit's cells). The run ended::

   SIGNOFF PASS niihau_cdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: antenna-strict failed
   signoff: 6 passed, 1 failed

The record check wrote ``runs/signoff.csv``. Then ``signoff run
signoff/niihau_cdr.toml --release`` in the same clone, whose bars leave the
extra rules out above 10,000 cells (591 rules, no marker), ended::

   SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own check that failed is the kit's antenna deck with strict diodes
(``make antenna-strict``)::

   antenna-strict: 31 rules, 10 markers
   antenna-strict:   Ant.b_Metal3: 2
   antenna-strict:   Ant.b_Metal4: 2
   antenna-strict:   Ant.b_Metal5: 2
   antenna-strict:   Ant.b_TopMetal1: 2
   antenna-strict:   Ant.b_TopMetal2: 2

All ten lie on the two gate polygons of ``_45807_/B1``, an ``o21ai_1`` in
lane 0's channel at (485, 1090) um. Its net ``net11536`` runs 410 um on
Metal2 to Metal4 from ``place11537``, a ``buf_1`` of the placement's repair.
The router's own check, which the ECO rounds and the sign-off ``antenna``
check use, reads the cumulative ratio at 199.48 against 200 on Metal3, so
no round repaired it, while the deck sums Metal1 to Metal3 to 200.05
(198.48 of it on Metal3). A ``repair_antennas`` with a
10% margin in the last round (commit b1c359d) found nothing, since it judges
the global routes. Commit a65cbed reads the router's check net by net in the
last round instead and puts a diode beside every gate pin within 10% of a
ratio: on route-bl's final database that scan takes 781 s and finds 21
pins, ``_45807_/B1`` among them.

Route-bm
--------

Route-bm is the chip to hand on. A clean clone at commit a65cbed beside the
locked limits took a copy of route-bl's stage folder. Every stage before the
ECO stage matched its record and was kept, and ``make signoff
SIGNOFF_RECORD=--record`` ran the ECO stage and everything after it again at
eight threads. Its first two rounds wrote ``eco1.odb`` and ``eco2.odb`` byte
for byte as route-bl's. The last round's scan of the router's antenna check
took 13 minutes and found 21 gate pins within 10% of a ratio, among them
``_45807_/B1`` at 199.48 of 200. Each got a ``sg13g2_antennanp`` beside it,
the round's legalisation placed them, and 25 nets were routed again (394,
19, 19 and 0 violations over the router's passes). Every mode and corner
still met setup and hold. The run ended::

   SIGNOFF PASS niihau_cdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna-strict: 31 rules, 0 markers
   signoff: 7 passed, 0 failed

and the release bars in the same clone::

   SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` check ran the 863 rules with the extra rules in 3,246 s with no
marker outside the kit's cells.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 2.0 (route-bm)
     - release 1.3
   * - setup at slow, ``func`` and ``memtest``
     - +0.193 ns (route-bl +0.198 ns)
     - +0.034 ns
   * - setup at slow, ``shift``
     - +1.166 ns
     -
   * - hold at fast
     - +0.052 ns (route-bl +0.050 ns)
     - +0.044 ns
   * - ``power_mw`` on the workload
     - 85.012 mW
     - 108.49 mW
   * - standard cells (less macros and pads)
     - 42.101 mW: clock 18.718, sequential 19.714, combinational 3.668
     - 65.581 mW: clock 28.961
   * - macros, pads
     - 18.380 mW, 24.531 mW
     - 18.380 mW, 24.528 mW
   * - ``out_clk`` port skew
     - 0.363 ns (limit 0.5)
     - 0.116 ns (route-ap, release 1.1's chip level)
   * - clock-pin slew at typical
     - 78 ps (limit 150)
     - 105 ps (route-an)

The power falls where the plan put the gates. By the power table of the
sign-off run (``make power-table``, rows adding up to ``power_mw`` within
0.1%), against release 1.3's (record "Release 1.3 power by unit and register
group"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - release 1.3 (mW)
     - release 2.0 (mW)
     - change
   * - elastic buffer registers (bits, pointers, fills, heads, timestamps, flags)
     - 10.904
     - 1.156
     - -89%
   * - memory-test registers (histogram memories and FIFO)
     - 3.467
     - 0.105
     - -97%
   * - lane branch of the ``core_clk`` tree
     - 10.968
     - 8.418
     - -23%
   * - frame branch, with the trees below the leaf gates
     - 13.016
     - 4.836
     - -63%
   * - clock tree, all rows
     - 28.961
     - 18.718
     - -35%

The own gate-level estimate at the typical corner reads 50.090 mW of
standard cells at peak (release 1.3: 81.279 mW) and 4.813 mW disarmed,
9.6% of peak against the limit of 15% (release 1.3: 5.2%). Disarmed, the
clock trees above the leaf gates still run, so the ratio rises as the peak
falls.

Clock trees
-----------

.. image:: release-2.0/route-bm-clocks.png
   :width: 480

``release-2.0/route-bm-clocks.png`` (``scripts/clock_picture.py`` on
route-bm's final database) draws each clock's tree cells with a line to their drivers,
``core_clk`` red, ``out_clk`` blue and ``ring_clk`` green, the registers in
a lighter shade, the clock gates black and the macros grey. The root gates
stand beside the ``core_clk`` pad in the north row, the hubs in the east
column feed one tree per region between and beside the macro rows, and the
leaf gates of the elastic buffers sit on their own trunk in the channels'
east ends.

Extracted, at slow (``make clock-stages`` and the own insertion-delay check):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - tree stage (placement estimate)
     - final database
   * - ``core_clk`` register arrivals
     - 2.051 to 2.615 ns, spread 0.564 ns
     - 1.926 to 2.836 ns at 7,790 sinks, spread 0.707 ns over the 7,782
       register clock pins
   * - ``report_clock_skew``, ``core_clk``, setup / hold
     - 2.482 / 1.803 ns
     - 2.581 / 1.895 ns (fast: 1.244 / 0.804 ns)
   * - ``out_clk``, ``ring_clk`` latest
     -
     - 3.073 ns, 1.590 ns

``report_clock_skew`` is read from ``u_arm_ctrl.lane_enable_reg`` to the
lane root gate's clock pin. A clock gate's enable is timed against the
gate's own clock, which reaches the root gates beside the pad before any
register, so this hop stays near the root branch's insertion delay while
the root gates stand there, and the plan's target of 0.5 ns is missed. The
register arrivals themselves spread 0.707 ns, from the framer's
``take_pin`` registers, clocked early on purpose, to the latest buffer bits.

Worst paths
-----------

The worst setup path at slow (``release-2.0/route-bm-worst-setup.txt``)
runs from ``u_arm_ctrl.clear_reg`` to the enable of lane 1's pin 6 leaf
gate, +0.193 ns. The register's clock arrives at 2.800 ns and the gate's at
1.578 ns, so the enable loses 1.2 ns to the tree below the gate before its
logic starts, and the path then passes three ``buf_1`` and ``buf_2``
repeaters of the placement's repair and a ``nand3_1`` at 1.5 ns slew. The
worst hold path at fast (``release-2.0/route-bm-worst-hold.txt``) is a scan
hop from a FIFO read data register (``u_fifo_hi.a_dout_q[28]``) into a buffer
bit of lane 0's pin 7, +0.052 ns, near the hold margin that the ECO's repair
keeps.

Layout
------

.. image:: release-2.0/route-bm-final.png
   :width: 480

``release-2.0/route-bm-final.png`` is route-bm's final database, and
``release-2.0/route-bl-final.png`` and ``route-bl-clocks.png`` are
route-bl's.

What failed or was not checked
------------------------------

- ``report_clock_skew`` for ``core_clk`` is 2.581 ns against the plan's
  0.5 ns, and ``make clock-stages`` fails on it and on the register spread
  (0.707 ns). Copying each root gate to the foot of its tree (gate cloning)
  was not tried.
- The setup margin of +0.193 ns rests on a clock-gating check whose enable
  crosses from a late register to an early gate. The ECO rounds stop at zero
  slack, so no path was repaired beyond what the targets ask.
- The tree stage and global route repeat byte for byte (route-bi), and so
  do the first two ECO rounds (route-bl and route-bm). The detailed route
  was not built twice, and route-bm's build folder kept route-bl's stages
  before the ECO stage.
- The diode scan's 10% margin rests on one net, whose readings by the
  strict deck (200.05) and the router (199.48) differ by 0.3%.
- The strict antenna deck failed on route-bl (above) and passes on route-bm.
  Every other own check of ``make signoff`` passed on both.
