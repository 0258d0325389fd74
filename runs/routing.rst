Routing the chip
================

These runs take the landed placement (run cts-route-i) through the clock tree,
global and detailed routing, the ECO stage and the GDS. Timing is read with
both corners loaded in the flow's own sessions, except where a line says one
corner, which is how sign-off reads it. The forwarded clock's latency mixes
the two corners in a session that loads both, so the ports timed against
``out_fwd`` are judged one corner at a time.

cts-route-j: repair at global route, every cell legalised
---------------------------------------------------------

The flow of run cts-route-i, with ``repair_design`` and ``repair_timing`` on
the global routes' parasitics, each followed by ``detailed_placement`` and an
incremental global route. The global route itself repeated cts-route-i
exactly (236 overflows, the same four timing lines). ``repair_design`` then
found 226 slew, 73 fanout and 79 capacitance violations and inserted 483
buffers. The legaliser after it moved every cell again (174,545 um in all,
up to 186 um), the incremental route left 5,141 overflows, and setup fell:

.. code-block:: text

   slow  setup WNS   -3.409 ns  TNS   -109.875 ns  failing endpoints 120    (global route)
   0* | ... | -11.292 | -196.6 | -701.4 | 271 | u_core.u_fifo_lo.u_bist.address\[5\]_reg/D

The run was stopped in ``repair_timing``.

route-k: spares before global placement and a late serial tree
--------------------------------------------------------------

Spare groups (106 of 13 cells with a flop, 2.5% of the cell area, on a
98.3 um grid) fixed before global placement, and the serial gate's tree
started seven root buffers late for ``out_ready``. Placement wire length did
not change (legalised HPWL 2,077,058 um against 2,076,866 um), but global
routing overflowed 16,255 times, with 5,281 of them on vertical edges of no
capacity inside the core and 9,658 outside it, against 236 for the same
flow without the spares:

.. code-block:: text

   Total          1741874        604428           34.70%            11 / 13 / 16255
   slow  setup WNS  -11.107 ns  TNS   -813.243 ns  failing endpoints 416

The spares are left out again (``SPARE_AREA_PCT`` = 0) and stay open. A
first look at the tree of this run, one corner at a time, showed a 0.98 ns
delay cell (``hold16808``) on ``out_ready`` from the hold repair with both
corners loaded, where the fast corner alone read 0.92 ns of hold slack
without it (in ``func`` and ``shift``). The repair sessions now leave out the
hold of the ports that are timed against ``out_fwd``
(``flow/forwarded_hold.tcl``); sign-off keeps it.

route-l: late serial tree, repair at global route with cells kept in place
--------------------------------------------------------------------------

The placement of cts-route-i (the placed DEF is identical), the late serial
tree and the forwarded-hold setting. One corner at a time after the tree,
``out_ready`` read -0.842 ns at the slow corner, against -1.388 ns without
the late tree. Global routing overflowed 487 times. ``repair_design`` then
inserted 483 buffers, and the legaliser, with every older cell kept in
place, moved the new ones by up to 304 um. After the incremental route the
memory-test data net of lane 1's even bank ran through a chain of 19
``buf_1`` fanout buffers to 12.5 ns of slew at the macro:

.. code-block:: text

   slow  setup WNS   -2.677 ns  TNS    -93.167 ns  failing endpoints 98     (global route)
   slow  setup WNS  -34.643 ns  TNS  -1784.466 ns  failing endpoints 285    (after repair_design)
   ...   fanout17052/X (sg13g2_buf_1)  7  0.942  5.266  2.672  28.738
   ...   u_core.u_lane1.u_hist.u_state_even.u_macro/A_BIST_DIN[55]  12.526  4.242  32.980

Repair at global route is switched off (``ROUTE_REPAIR`` = 0) and left to
the ECO stage on the extracted routed database.

Spare cells and the SRAM pin diodes (global route only)
-------------------------------------------------------

The global-route stage adds 2,644 diodes beside the SRAM pins and legalises
with one site of padding on either side of every cell, so a diode needs a
gap of seven sites. After the tree, cells with their padding fill 83 to 97%
of the rows in every core tile and 88 to 96% in the lane channels. Without
the diodes that legalisation moves nothing. With them it moved 237,533 um in
all (up to 142.3 um) on route-l and 366,450 um (up to 216.8 um) on route-k,
and threw diodes and logic from the lane channels across the macro rows into
the empty edge rows (328 diodes and 48 cells on route-l, 636 and 235 on
route-k; ``clkload1`` went from (1004, 586) to (1004, 385.6)). About 14,000
of route-k's 16,255 overflows are on nets of cells in the edge rows. The
spares only pushed the full channels over the edge.

Global route alone, on the tree databases of route-k and route-l:

.. list-table::
   :header-rows: 1

   * - database
     - spares
     - diode padding
     - overflow
   * - route-l
     - none
     - one site
     - 482 (two threads; 487 at eight)
   * - route-l
     - none
     - none
     - 0
   * - route-k
     - 106 groups on 98.28 um, 2.50%
     - one site
     - 16,255
   * - route-k
     - 106 groups on 98.28 um, 2.50%
     - none
     - 58
   * - route-k
     - 106 groups on 98.28 um, 2.50%
     - no diodes
     - 34

Groups kept 40 um or 60 um clear of the macro halos routed with 11,207 and
6,172 overflows (one-site padding). Diodes added before global placement
stopped the timing-driven placer (RSZ-2008) or the tree builder (ODB-0047,
a diode on a macro clock pin). The flow now places the diodes unpadded and
the spares at 2.5% before global placement (2.20% of the cell area at global
route). That flow has not yet been routed in detail, timed at global route
or checked for pin access beside the unpadded diodes.

route-l: detailed route, final views and GDS
--------------------------------------------

With repair at global route off, global routing of route-l overflowed 487
times, with setup at -2.677 ns (both corners in one session). Antenna repair
found 73 violations, inserted 30 jumpers and 120 diodes, and left none after
its second round. The detailed router fell from 15,236 violations after its
first pass to 222 by the 9th iteration and then stayed between 201 and 297;
a first attempt at 64 iterations was stopped at the 10th, and the rerun with
20 iterations ended with 201:

.. code-block:: text

   Viol/Layer      Metal4 Metal5
   Metal Spacing       24      0
   Short              194      3        (9th iteration)
   [INFO DRT-0199]   Number of violations = 201.      (20th iteration)

Most of the shorts are between signal wires and ``VSS`` on Metal4 inside
lane 1's epoch store and odd bank (for example ``next_record[14]`` at
x = 475 um, y = 412 to 476 um), where the macros' supply pins run upright.
Extracted with the kit's rules, with both corners loaded:

.. code-block:: text

   slow  setup WNS   -4.955 ns  TNS   -251.041 ns  failing endpoints 209
   slow  hold  WNS   -0.969 ns  TNS     -3.018 ns  failing endpoints 24
   fast  setup WNS    0.000 ns  TNS      0.000 ns  failing endpoints 0
   fast  hold  WNS   -0.851 ns  TNS    -21.880 ns  failing endpoints 190

The worst path (``routing/worst_setup.txt``) runs through an ``o21ai_1``
that drives 0.475 pF at 7.0 ns of slew. The ECO stage's ``repair_timing``
stopped on this database:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_52113_/X' and net '_20524_' at grid (1306800, 1479600): found route to 1 pins, expected 2

The final views and the GDS were therefore written from the routed database
without repair (``ECO_REPAIR`` = 0): the seal ring and fill took 117 s, with
Metal1 to Metal5 drawn at 31.5, 19.0, 39.7, 38.2 and 38.9% before fill.

The final views of route-l were written from a session that had extracted
the parasitics first. Extraction drops the detailed router's patches from the
database that it reads, and the sign-off router check then found 9,690 Min
Area markers on Metal2 to Metal4 (a net of route-l had eight patch
rectangles in ``routed.odb`` and none in ``final.odb``). Extraction now runs
in sessions of its own (``flow/extract.tcl``), which write no database.

route-m: Metal4 closed over the SRAMs (global route only)
---------------------------------------------------------

The tree database of route-n below with ``ROUTE_MACRO_OBS_LAYERS`` = Metal4.
The SRAMs' supply pins and obstructions already take nearly all of Metal4
over them (46 to 48% in pins, 46 to 50% in obstructions, by their LEFs), and
the global router gave exactly the same result as without the closure
(60 overflows, 444,927 vias, usage 1,780,003). The detailed route was
stopped after its first pass to free the cores; the closure is kept, since it
only keeps the detailed router off the supply pins.

route-n: spares and unpadded diodes, routed and signed off
----------------------------------------------------------

The flow of commit 527b192 from a clean checkout (``make signoff``): spare
groups at 2.5% before global placement, the SRAM pin diodes unpadded, no
repair at global route. The final views, GDS and sign-off came from the flow
of commit 6705ec2, which differs only after detailed routing (extraction in
sessions of its own, feed points for the drop analysis). Global routing
overflowed 60 times (Metal5 40, Metal3 15, Metal4 4, Metal2 1):

.. code-block:: text

   slow  setup WNS   -3.873 ns  TNS   -108.969 ns  failing endpoints 193
   slow  hold  WNS   -1.078 ns  TNS    -43.739 ns  failing endpoints 233
   fast  setup WNS   -0.337 ns  TNS     -4.442 ns  failing endpoints 26
   fast  hold  WNS   -1.159 ns  TNS   -158.077 ns  failing endpoints 614

Antenna repair found 84 violations, inserted 42 jumpers and 88 diodes, and
left 9. The detailed router took 30 minutes (1,821 s) and 18 iterations: 14,667
violations after the first, 51 after the fourth, and 12 Metal4 shorts to
``VSS`` at the end, over lane 1's odd bank (x = 1,104 to 1,138 um,
y = 648 to 704 um). Extracted, both corners in one session:

.. code-block:: text

   slow  setup WNS   -5.008 ns  TNS   -210.275 ns  failing endpoints 253
   slow  hold  WNS   -0.837 ns  TNS    -36.204 ns  failing endpoints 188
   fast  setup WNS   -0.206 ns  TNS     -1.240 ns  failing endpoints 16
   fast  hold  WNS   -1.494 ns  TNS   -104.322 ns  failing endpoints 494

With the patches kept, the sign-off router check found only those shorts
(14 markers, 4 shorts in its trace); the LVS short is the same place (``VSS``
with ``_00814_`` and ``net15443``).

Long nets with weak drivers
---------------------------

The worst paths of route-l and route-n run through single gates into wires
that detour around the macro rows: on route-l, the ``o21ai_1`` ``_46011_``
drives a two-load net whose pins lie 357 um apart (half perimeter) over
2,331 um of routed wire, and ``_70569_`` (``a221oi_1``) drives 1,863 um for
332 um. Metal1 to Metal3 are closed over the SRAMs and Metal4 nearly so, so
a net whose cells sit on both sides of a macro row goes round its end. The
resizer's own buffering found no tree for these nets on the routed database
(RSZ-0075, ``makeBufferedNet failed``), so ``repair_design`` left them and
``repair_timing`` stopped once with RSZ-0074. A flow procedure
(``flow/drive.tcl``) now puts a ``buf_8`` beside the driver of every signal
net over its slew or capacitance limit, or makes a driving buffer a
``buf_8``.

route-o: repair at global route, estimator stopped by congestion
----------------------------------------------------------------

The tree database of route-n, with the driver buffers and ``repair_timing``
after ``global_route -start_incremental``. The first ``insert_buffer`` asked
the global router for the changed nets, which stopped on the 60 overflows
left by the first route; every later change then failed:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   [ERROR EST-0104] inconsistent parasitics state
   drive: 1 driver buffers inserted, 109 buffers resized

``-allow_congestion`` is now given to ``-start_incremental`` too. Each
``insert_buffer`` also waited for its own incremental route (a stack sample
showed ``insert_buffer_after_driver_cmd`` in
``GlobalRouter::updateDirtyRoutes``), so the buffers now go in with placement
parasitics and the global router routes all changed nets in one pass.

route-p: driver buffers and setup repair at global route
--------------------------------------------------------

With both changes, 724 pins over their limits gave 136 nets: 109 driving
buffers became ``buf_8`` and 27 gates got a ``buf_8`` beside them. Setup at
global route (both corners in one session) went from -3.873 ns (193
endpoints, TNS -108.97 ns) to -1.949 ns (118, -35.35 ns), and
``repair_timing`` then left 9 endpoints (-1.934 ns, TNS -14.63 ns), the worst
at ``out_data[0]``, which a session with both corners loaded misreads. The
hold repair that followed had not finished its first pass over 870 endpoints
after 25 minutes, since each hold buffer waited for its own incremental route,
and the run was stopped. Hold now goes to the routed database.

route-q: repair at global route, Metal4 closed over the SRAMs
-------------------------------------------------------------

Driver buffers and setup repair as in route-p, no hold repair, and Metal4
closed over the SRAMs (route-m). After the incremental route of the changed
nets, both corners in one session:

.. code-block:: text

   slow  setup WNS   -1.945 ns  TNS    -23.689 ns  failing endpoints 39
   slow  hold  WNS   -1.078 ns  TNS    -43.308 ns  failing endpoints 232
   fast  setup WNS   -0.189 ns  TNS     -0.525 ns  failing endpoints 5
   fast  hold  WNS   -1.159 ns  TNS   -158.015 ns  failing endpoints 608

against -3.873 ns and 193 endpoints before the repair. Antenna repair left 6
violations. The detailed router still crossed the south band macros on Metal4,
now into the closure (``srcs: obstruction: net:net15715``, 338 shorts at the
5th iteration), and stood at 222 violations after the 11th iteration, against
15 for route-n at the same point. The run was stopped and Metal4 left open
again.

The ECO round on route-n's database
-----------------------------------

One round of ``flow/eco.tcl`` (``ECO_ROUND`` = timing) on route-n's routed
database and parasitics, at six threads beside other runs. ``repair_timing
-setup`` stopped on RSZ-0074 again (``take_pin[2]``, "found route to 2 pins,
expected 6"), and the round went on as written. The hold repair inserted 43
hold buffers and left, in its own estimate, -0.088 ns at the fast corner (one
endpoint) from -0.934 ns. The incremental global route of the 1,337 touched
nets then took about ten minutes, and the detailed router began as a whole new
route: 7,435 violations at 40% of its first pass after 6 minutes. The run was
stopped there. A round costs about 45 minutes, so the stage is off by default
(``ECO_REPAIR`` = 0) and kept as a switch.

route-r: repair at global route, Metal4 open (stopped in detailed route)
------------------------------------------------------------------------

The flow of commit 464055f: route-q's repair at global route with Metal4 left
open over the SRAMs. Global routing and the repair repeated route-q (-1.945 ns
after the incremental route). The detailed router converged slowly, with
later iterations of 11 to 12 minutes each:

.. code-block:: text

   Number of violations = 15250, 2377, 2211, 256, 203, 190, 179, 179, 157, 153, 126, 126, 110
   Viol/Layer      Metal4 Metal5
   Metal Spacing       10      2
   Short               97      1          (13th iteration)

Most shorts are again to ``VSS`` and ``VDD`` on Metal4 over the south band
macros (lane 1's even bank and epoch store, y = 412 to 476 um), on nets such
as ``u_core.u_fifo_lo.bist_addr[4]`` whose drivers the repair had changed;
route-n ended with 12 at the 18th. The run was stopped after 13 iterations and
65 minutes, so that the release run could finish; the flow at HEAD is the one
of this run with the ECO round off, and it has not yet been routed to the
end.
