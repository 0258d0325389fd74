Release 2.0 trials
==================

These runs took release 2.0's sources through placement, the clock tree and
global routing, to judge the clock steps before any routing for sign-off.
None reached the targets at global route, and none was routed to sign-off.
All ran at eight threads. Figures are at the slow corner, and the clock
figures are ``core_clk``'s.

At the tree stage, with placement parasitics, the leaf-gate steps work as
planned. On route-av the arrivals lie between 1.837 and 2.466 ns over 7,782
register clock pins (``make clock-stages``), 0.8 ns earlier at the latest
than release 1.3's 3.274 ns, and setup and hold meet after the tree's repair.
The own power estimate on that database reads 53.193 mW of standard cells
against 84.267 mW on release 1.3's (36.9% less), and the disarmed power
8.2% of peak.

At global route the trees no longer hold. The tree builder's upper nets
cross the macro rows: on route-av its level-7 buffer
``clkbuf_7_37_0_u_core.lane_clk_root`` stands at (354, 1244) um, at the
corner of the FIFO macro, and drives two leaf buffers beside lane 1's state
bank 600 um south and two 250 um north. The macros block Metal1 to Metal4,
and the clock nets above the leaves keep to Metal4 and Metal5, so the net
goes round the row's end: 0.862 pF and 1.68 ns through the next buffer, and
the latest register arrives at 4.427 ns. The hold misses at global route are
mostly scan hops between the memory-test registers under their gates and
the wrappers' other registers on such late leaves.

Route-aw and route-ax grew a tree per band between the macro rows, fed round
the rows' ends through repeaters. The latest arrival came down to 3.256 ns
and the hold misses closed at slow, but the global route overflowed (867 on
route-ax, mostly over lane 1's odd state bank), the trees carried 474
repeaters against 25, and the tree-stage spread rose to 1.382 ns, since the
elastic-buffer registers that lie in a second band from their gate arrive
late. The band trees were taken out again (commit 0f76155).

``report_clock_skew`` reads about 2.2 ns on every tree, from the root gates'
enable registers (``u_arm_ctrl.frame_enable_reg``, clocked by the ungated
tree at about 2 ns) to the root gates' clock pins beside the ``core_clk``
pad. The check of a clock gate's enable is timed against the gate's own
clock, which is earlier than its registers' by the whole tree below it, so
this figure stays near the root branches' insertion delay while the root
gates stand beside the pad.

The worst setup paths at global route in every run are the framer's
``take_pin`` to ``fetch_buffer`` paths, the 32-way read of the buffers, on
long nets with ``buf_1`` strings from the placement's repair. Release 1.3's
flow read -3.473 ns there at global route, and its ECO rounds closed them
after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - sources and clock steps
     - tree stage
     - global route: latest arrival (ns)
     - setup WNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
   * - route-au
     - 32 buffer gates only; leaf-gate tree steps (commits bbc10cd to 815fd08)
     - setup and hold met after repair
     - 3.509
     - -3.898 (93 endpoints)
     - -0.600 / -0.498
     - 0
   * - route-av
     - all 40 gates; the same steps (commit 2398ca0)
     - 1.837 to 2.466 ns, spread 0.629 ns; setup and hold met
     - 4.427
     - -6.665 (35)
     - -1.382 / -1.036
     - 0
   * - route-aw
     - band trees (commit 75b4b19)
     - 1.510 to 2.892 ns, spread 1.381 ns; met
     - 3.372
     - -4.939 (75)
     - -0.117 / -0.234
     - 412
   * - route-ax
     - band trees, leaf splits fed round the macros (commit b50ca19)
     - 1.512 to 2.893 ns, spread 1.382 ns; setup -0.558 ns
     - 3.256
     - -5.216 (105)
     - 0.000 / -0.060
     - 867

Route-au's database was routed in detail, but its ECO stage was not finished
and no sign-off run read it. The global-route figures of route-aw and
route-ax come from runs without the global route's repair
(``ROUTE_REPAIR=0``); the figures compared are those written before that
repair in every run. ``out_clk`` reached 4.206 ns at global route on
route-av and 3.799 ns on route-ax, over its 3.5 ns limit.

Not run on any release 2.0 database: detailed routing with the ECO rounds to
a GDS, the sign-off run, the whole DRC deck, the gate-level runs on the
final netlist and the SDF runs.
