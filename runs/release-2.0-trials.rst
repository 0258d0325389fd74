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

Trees per region (runs route-ba to route-bd)
--------------------------------------------

The macro rows leave the core in regions that a wire can cross without going
round a row's end: the east column beside the rows, the three channels
between them and the strips along the north and south edges. From run
route-ba the clock steps grow one tree per region for each clock net above
the registers, feed the region buffers from a hub in the east column along
paths that keep 5 um off the macros, build each leaf gate's tree per region
with the gate amid its parts, and balance the groups' mean arrivals with
chains of ``sg13g2_buf_4`` ahead of the earlier groups (specification,
section "Clock trees"). All runs at eight threads, slow corner; the tree-stage
spread is ``make clock-stages`` (``func``), the global-route figures are the
flow's reports: before any repair, after the driver buffers, and after the
setup repair with its legalisation.

.. list-table::
   :header-rows: 1

   * - run
     - sources and steps
     - tree stage
     - global route: latest core_clk arrival (ns)
     - setup WNS before / driven / repaired (ns, endpoints)
     - hold WNS slow / fast (ns)
     - overflow
   * - route-ba
     - trees per region, Metal3 adjustment 0.5, nine late buffers on the serial branch
     - 2.106 to 2.817 ns, spread 0.710 ns; setup -0.187 ns (6), hold met
     - 3.344
     - -6.037 (120) / -2.451 (54) / -4.482 (58)
     - 0.000 / 0.000 (after the repair)
     - 465
   * - route-bb
     - FIFO clock multiplexer fed ahead of the serial chain, Metal3 adjustment 0.3, the strips' wider reach 400 sites (commit 3ac990e)
     - 2.142 to 2.852 ns, spread 0.710 ns; setup -0.187 ns (8), hold met
     - 3.366
     - -8.516 (100) / -2.447 (48) / -6.153 (31)
     - -0.050 / -0.099
     - 66
   * - route-bc
     - route-bb with the pins' buffer registers moved out of the lane channels after global placement (not kept)
     - setup -1.346 ns (78)
     - not read
     - -19.447 (4,460) / -5.634 (3,996) / not run
     - -0.188 / not read
     - 21,816
   * - route-bd
     - route-bb with the repair's new buffers that the legalisation moved over 100 um removed again (not kept)
     - as route-bb
     - not read
     - -8.753 (126) / -3.564 (57) / stopped
     - -0.091 / -0.124
     - 7

On route-ba's tree the latest ``core_clk`` register arrives at 3.344 ns at
global route, against 4.427 ns on route-av with the builder's tree over the
whole core, and the hold misses at global route fall from -1.382 ns to none.
The own power estimate on route-ba's tree-stage database reads 53.547 mW of
standard cells (20.103 mW clock tree, 27.802 mW registers, 5.642 mW
combinational) against 84.267 mW on release 1.3's, 36.5% less, and the
disarmed power 9.0% of peak.

Route-ba's global route overflowed 465 times: 441 on cells over lane 1's odd
state macro, where the router has no room, and 62 in lane 1's east mouth.
Lane 1's channel meets the rest of the chip only at that mouth and along the
core's west edge, and the Metal3 adjustment of 0.5 took half of the only
layer that runs along it. At 0.3 the overflow fell to 66 (route-bb).

``out_clk`` reached 4.433 ns at the tree stage of route-ba, over its 3.5 ns
limit: the FIFO's clock multiplexer hung on the serial branch's hub, behind
the nine-buffer chain that the registers taking ``out_ready`` need. Fed from
the serial gate's root buffer ahead of the chain, the FIFO's read side came
to 3.086 ns (route-bb). With three buffers in the chain, as on main before,
``out_ready`` missed setup by 1.5 ns at the tree stage, since the serial
registers came at 2.36 ns.

The worst paths after the global route's repair are the lane write stage's
``write_count`` and ``write_select`` to the pins' buffer bits and the
framer's ``take_pin`` to ``fetch_buffer``. The placer puts a few bit
positions of every pin's buffer into the lane channels beyond the macro rows
(148 registers in lane 0's channel and 64 in lane 1's on route-bb), so that
their write and read nets and their gates' leaf clocks go round the rows'
ends; on route-bb a ``nand2_1`` drives 0.375 pF to one of them. The repair's
legalisation makes it worse: with no room beside their drivers in lane 1's
full channel, the driver buffers were moved up to 329 um, 42 of them into
the south strip across lane 1's even state macro, and setup fell from
-2.447 ns after the driver buffers to -6.153 ns. Moving the buffer registers
into the FIFO channel and the east column after global placement (route-bc)
was far worse, 21,816 overflows, and was not kept.
Route-bb was routed in detail (84 minutes at eight threads, twenty passes
and two antenna rounds) and extracted, and the flow's timing of the routed
database at each corner read it as sign-off does (``flow/stage_timing.sh``);
no ECO round and no sign-off run read it. The trees hold after routing:
``core_clk`` reaches its registers at 2.434 to 3.437 ns at the slow corner
(``make clock-stages`` with the extracted parasitics, ``func``; spread
1.002 ns, the latest a probe synchronizer in the south edge row), within the
3.5 ns limit, and ``out_clk`` at 1.380 to 2.981 ns. Setup misses by
-6.934 ns at slow (139 endpoints, the framer's ``take_pin`` to
``fetch_buffer`` and the lane write stage to the pins' buffer bits) and
-1.054 ns at typical, hold by -0.279 ns at slow and -0.217 ns at fast (8 to
15 endpoints). The detailed router left 302 violations (243 shorts, 57
spacing, 2 cut spacing), all on Metal4 over and beside lane 1's even state
macro, where the wires to the repair buffers in the south strip cross it.

One ECO round of the flow (``flow/eco.tcl``, round ``timing``) was run on
route-bb's routed database. In its own estimate it took every mode's setup
and hold to zero at both corners (99 driver buffers, 24 buffers resized, 17
setup buffers, 79 hold cells) and gave 512 nets to the router again, but the
detailed router then stood at 720 violations after its fifth pass, more than
the 302 it started from, and the round was stopped there: the new cells also
found no room in lane 1's channel. Its database was not extracted or timed.

``release-2.0-trials/route-bb-global-route.png`` shows route-bb's placement
by logic group after the global route's repair, with the global router's
overflow in red (its congestion report, drawn by ``scripts/group_picture.py``):
the wires from lane 1's channel down to the repair buffers in the south strip
cross lane 1's even state macro, and the 24 um gap between that macro and the
epoch store beside it is full.

Removing the driver buffers that the legalisation moved over 100 um
(route-bd) took 62 of them, nearly all, and the incremental global route
then stopped on a pin without a route segment (GRT-0703); it was not kept.
Lane 1's channel has no room for the repair's cells beside their drivers.

A lower placement density (run route-be, ``PLACE_DENSITY`` 0.68 against
0.76) gave the same placement: the global placer found the target too low
for the free area and placed at a uniform 0.77 (GPL-0302), so its global
route read route-bb's figures to the last digit. The core is as full as the
placer's target allows; room for the repair in lane 1's channel has to come
from fewer cells or a larger share of the core there, not from the target.


Legalisation in windows and the west passages
---------------------------------------------

Route-bb's repair cells went far because the legalisation after each repair
holds every other cell where it stands, padded by a site a side: in lane 1's
channel the padded cells leave gaps of a few sites, and a driver buffer
(``buf_8``, 13 sites) finds none within reach. From commit a58b1c2 the flow
legalises such cells once more in windows (``flow/legalise.tcl``): a cell
that the legaliser places more than 40 um from where it stood, or that finds
no site outside the strip rows, goes back to its place, and the cells within
30 um across and 12 um up and down of it may move too, no further than that.
A cell that finds no site in its window is named by the placer and left out
of the next try (up to eight). At the global route's repair and on the
routed database, where no later step legalises with padding again, a window
that fails padded is tried again unpadded. The SRAM pin diodes keep the old
legalisation, since their places are the macros' pins.

On route-bf (commit a58b1c2, eight threads) the repair's legalisation placed
71 of the 74 cells that had gone into the strip rows in their windows, and
76 of the 82 that had moved over 40 um; 2 cells were left in the strips
(route-bb: 42). In the tree steps, where the windows stay padded, they did
little: after the tree's own legalisation 124 cells had moved over 40 um and
after the balancing 969, and none of them found a site in its window, since
the cells there fill the rows when padded; those legalisations stand as
before. With padded windows only at the global route as well, 39 of 74 cells
found no site and setup after the repair read -5.825 ns.

Route-bf's worst paths after the repair were lane 1's write stage to the
pins' buffer bits through gates that the placer had put in the 20 um of rows
west of lane 1's odd bank and the FIFO macro, the only way on that side from
lane 1's channel to the FIFO channel: a ``nand2_2`` there drove 0.366 pF,
its net round by the east column. From commit f60c081 those rows, and the
12 um east of the epoch stores, take no logic (soft placement blockages,
``MACRO_PASSAGE_LIMIT``), as the strips behind the bands already did
(route-bg).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree stage setup (ns)
     - global route setup before / driven / repaired (ns, endpoints)
     - hold slow / fast after the repair (ns)
     - overflow
   * - route-bf
     - windows (commit a58b1c2)
     - not kept (its folder was later rebuilt at seven threads)
     - -7.736 (163) / -1.175 (69) / -4.695 (43)
     - -0.142 / -0.154
     - not kept
   * - route-bg
     - passages closed to logic (commit f60c081)
     - -0.195 (2)
     - -5.329 (120) / -1.320 (58) / -3.833 (27)
     - met / -0.037
     - 0

Route-bg's global route is 4.907 m long and has no overflow; the latest
``core_clk`` register arrives at 3.500 ns in its report, the earliest, the
framer's ``take_pin`` registers that the tree clocks early on purpose, at
0.998 ns. The worst paths after its repair are single nets that the
incremental global route took round a detour after the repair had judged
them by their placement: lane 1's ``row_odd_select`` to its window registers
through an ``o21ai_1`` driving 0.385 pF, and the framer's ``record_valid`` to
``room``.

Route-bg was routed in detail in 2,733 s at eight threads: the first pass
ended with no violation, and the antenna rounds found 14, 3 and 0 nets.
Extracted and timed as sign-off times it, it missed setup by -4.713 ns at
slow in ``func`` (85 endpoints, the path through the 0.385 pF net above)
and hold by -0.152 ns at slow and -0.085 ns at fast (-0.163 ns in
``shift``). ``make clock-stages`` on the routed database with its extracted
parasitics read the ``core_clk`` registers at 2.655 to 3.575 ns at slow
(spread 0.920 ns; the latest a memory-test register of lane 1's odd bank)
and 1.082 to 1.510 ns at fast, and ``report_clock_skew`` 3.037 ns for
setup at slow, again from ``u_arm_ctrl.lane_enable_reg`` to the lane root
gate's clock pin.

The first ECO round on it stopped twice on flow faults, both fixed: the
fillers put back after the round's window legalisation overlapped 28 cells
that the windows had moved aside (DPL-0033; commit c3e48ce puts fillers
back only where no added, resized or moved cell stands), and the
incremental routes of the antenna pass's diodes, made without the round's
``-allow_congestion``, left guides marked congested, which the detailed
router refused (DRT-0352; fixed in the next commit). Before the second
fault the round's own detailed route had come from 730 violations to none.

The tree stage does not repeat exactly. Route-bg's folder was built a second
time from the same placement after a change to ``flow/legalise.tcl`` that
only keeps the cells' places in each snapshot for the ECO's fillers
(route-bh, eight threads): the tree stage's setup read -0.196 ns against
-0.195 ns, but the global route before its repair -3.231 ns (126) against
-5.329 ns (120), after the driver buffers -1.579 ns (63) against -1.320 ns,
and after the repair -0.124 ns (3 endpoints) against -3.833 ns; hold after
the repair -0.049 ns at slow. The cause of the difference was not found;
it is listed in the README's open items.

``release-2.0-trials/route-bh-routed.png`` is route-bh's routed database
before the ECO rounds (``make picture`` on its DEF): the lane channels
between the macro rows carry most of the wire, and the west passages beside
the odd banks and FIFO macros hold no cells.

Route-bh's extracted database read -1.515 ns of setup at slow in ``func``
(70 endpoints) and -0.488 ns of hold at slow, -0.284 ns at fast (118
endpoints at fast). Its first ECO round (``timing``, eight threads, setup
margin 0.15 ns) met setup and hold in every mode and corner in its own
estimate, with one clock leaf buffer (four edge-row pins over 0.16 ns of
slew), 73 driver buffers, 15 buffers resized and its setup and hold cells;
its legalisation placed 329 of the 353 cells that had moved over 40 um in
their windows, unpadded, and 2,716 nets went to the router again. The
detailed router did not converge: 11,690 violations after its first pass,
322 after the second, 195 at the eighteenth and 342 at the twentieth, and the
round was stopped there, before its antenna passes, with no report of where
the violations lie. Its database was not written; no later round, no
extraction and no sign-off run read it. The windows unpadded some 2,900
cells around the round's cells, and whether their pins then lack access
was not checked.

Repeatable legalisation, held passages and the ECO's routes (runs route-bi and later)
-------------------------------------------------------------------------------------

Why the tree stage did not repeat. Route-bh's placement was taken through the
tree stage twice more at eight threads with the same code: the two logs agree
line for line up to the first window try after the tree's own legalisation,
where the detailed placer's rip-up pass (``Rip-up and replace Success``)
placed 10 cells in one run and 6 in the other, and from there the lists of
cells without a site, the windows' results and everything after differ. The
placer runs that pass only for a cell whose search for a site failed, and
orders the candidates it may rip up by their memory address (its own source
says so beside the call). Two runs at one thread, and two with the process's
address randomisation turned off (``setarch -R``), differed in the same
place. A legalisation repeats only where no search fails, or where no other
cell may move.

What the ECO round's far cells were. Route-bh's first ECO round was run again
up to its legalisation with the databases written before and after it (its
windows gave 2,715 nets to route against the first run's 2,716: the round did
not repeat either). Of the 478 cells that the round added or resized, the
legaliser, with every other cell locked, put 255 into the rows that the
floorplan keeps free of logic; after the windows, 37 stood over 40 um from
their places, hold cells of lane 1's channel up to 206 um away in the south
strip and in the west passages beside lane 1's odd bank and FIFO macro,
which the detailed placer does not see, since they are soft blockages. Lane 1's channel is
full: measured as cell area over the free row area of each region (fill and
decap left out), it holds 0.765 after placement, 0.833 after the tree stage,
0.842 after the global route and 0.876 with the first round's cells, against
0.72 in the east column and the centre channel.

.. list-table::
   :header-rows: 1

   * - region
     - placed
     - tree stage
     - global route
     - first ECO round, before legalisation
   * - lane 1 channel
     - 0.765
     - 0.833
     - 0.842
     - 0.876
   * - lane 0 channel
     - 0.745
     - 0.818
     - 0.822
     - 0.827
   * - east column
     - 0.668
     - 0.721
     - 0.722
     - 0.724
   * - centre channel
     - 0.653
     - 0.719
     - 0.723
     - 0.728

Where the round's router stuck. The same round with the strips and passages
held (route-bh, trial ECO, old windows) wrote its violations after the fifth
pass: 742, of which about 300 were Metal3 shorts on the west side of the die
beyond the core (x 100 to 300 um), where the incremental global route had
taken a few changed nets (a probe synchronizer's output, a FIFO pointer
synchronizer's input) over the pads, the bond pads and the I/O supply ring,
and most of the rest Metal4 shorts at the edge of the macro row north of
lane 1's channel (y 600 to 700 um).
The main global route, which routes every net at once, had kept those nets
in the core.

The changes (commit c982ee9 and the next):

- Windows by the flow's own script (``flow/legalise.tcl``): each far cell, in
  name order, goes to the nearest place within the window (30 um along the row
  each way, 12 um up and down) where its row neighbours, shifted along the row
  and never out of the window, make room; padded by a site a side where that
  fits, unpadded where the stage allows it; cells that fit nowhere take the
  legaliser's place, which is held for them meanwhile. No placer search runs
  in a window.
- The legalisations round the strips move only the cells that went into them,
  every other cell locked, so that the placer's rip-up pass has nothing to
  move.
- The rows under the floorplan's soft blockages (the west passages) are held
  as the strips are.
- ECO rounds (``flow/eco.tcl``): the round's cells are legalised with the
  strips and passages held (before, the ECO left them open); the incremental
  global route keeps 10 um inside each side's outermost pad pin; a shifted
  neighbour costs as much as the window's reach, since its nets are routed
  again; a round that changes more than 1,000 nets (``ECO_FULL_ROUTE_NETS``)
  clears every routed net and routes the chip whole, as the route stage
  does; the detailed router writes its violations every five passes.

Repeatability. Route-bh's placement was built twice through the tree stage
and the global route with these changes (route-bi and a second build of it,
eight threads each, side by side): ``cts.odb`` and ``global_route.odb`` came
out byte for byte the same, and every step's log agrees but for run times.

Route-bi is that build (commit 60c3c46's flow, eight threads, slow corner):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree stage
     - setup and hold met at both corners; ``core_clk`` registers 2.055 to
       2.731 ns at slow (spread 0.676 ns) and 0.855 to 1.143 ns at fast
       (``make clock-stages``); ``report_clock_skew`` 2.500 ns for setup at
       slow, from ``u_arm_ctrl.lane_enable_reg`` to the lane root gate's
       clock pin
   * - own power estimate on the tree stage's database
     - 53.531 mW of standard cells (20.173 clock tree, 27.779 registers,
       5.579 combinational) against 84.267 mW for release 1.3 taken the same
       way, 36.5% less; disarmed 4.871 mW, 9.1% of peak
   * - global route: setup before / after the driver buffers / after the repair
     - -1.394 ns (43) / -0.889 ns (42) / -0.075 ns (2); hold met; no
       overflow; 4.594 m of wire
   * - detailed route
     - 3,384 s (with another route of eight threads beside it for most of
       it); 15,190 violations after the first pass, none after the fifth;
       antenna rounds 25, 1 and 0 nets
   * - routed and extracted (``func``)
     - setup -1.709 ns (30 endpoints), hold met at slow and -0.001 ns at
       fast (one endpoint); ``shift`` hold -0.130 ns at fast (one)
   * - first ECO round
     - 26 driver buffers, the resizer's electrical repair (20 buffers), 9
       setup buffers and 21 cells upsized, 41 hold cells; every mode met in
       its estimate; 485 nets routed again, no violation after the fourth
       pass; 1,995 s. Extracted: setup -1.362 ns (4 endpoints), hold met
   * - second ECO round
     - 6 driver buffers, 83 nets routed again, no violation after its
       passes; 1,627 s. Extracted: setup -1.396 ns (6 endpoints), hold met
   * - third ECO round (the final database)
     - 3 driver buffers, 54 nets routed again, no violation; extracted:
       setup -0.189 ns at slow in ``func`` and ``memtest`` (2 endpoints),
       hold met in every mode and corner

The final database's worst path runs from the framer's ``take_pin[1]``
register to ``fetch_buffer[13]`` through ``_47480_``, an ``o21ai_1`` in lane
1's channel whose first round's driver buffer found no site in its window
and stands where the legaliser put it, 216 um east and 121 um north of the
gate at the east end of lane 1's macro row: the gate drives 0.159 pF with
2.36 ns of slew. Lane 1's channel has no room left near its drivers (the
table above); a reserve of free rows there from placement is the remedy
that the figures point at, and it has not been tried.

``make clock-stages`` on the final database with its extracted parasitics
reads ``core_clk`` at 2.154 to 2.999 ns at slow (spread 0.845 ns) and 0.919
to 1.299 ns at fast, ``out_clk`` up to 3.178 ns and ``ring_clk`` up to
1.547 ns at slow, all within the 3.5 ns insertion limit;
``report_clock_skew`` for ``core_clk`` reads 2.690 ns for setup at slow,
now from ``u_arm_ctrl.frame_enable_reg`` to the frame root gate's clock pin.

A working sign-off run on the final GDS (``signoff run ... --only
logic,layout,timing,goals -j 8``, its own folder, 12 minutes) passed 18
checks, among them ``equiv``, ``rtl``, ``structure``, ``crossings``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``,
``corners``, ``parasitics``, ``electrical``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, and failed ``slack`` (setup -0.189 ns on
2 of 17,408 endpoints at slow in ``func`` and ``memtest``), ``ir`` (the feed
points of ``[power] sources`` were release 1.3's single supply stubs, which
release 2.0's grid draws split; ``make power-sources`` printed the new ones,
now in ``signoff/niihau_cdr.toml``; ``--only ir`` with them passed, 0.303%
of drop, 3.63 mV) and ``goals`` (the bench's throughput, which a run without
the function checks does not measure). Its power check
read 85.852 mW on the workload: 18.381 mW in the macros, 24.530 mW in the
pads and 42.942 mW in the standard cells (19.159 clock, 19.835 sequential,
3.948 combinational), against 65.581 mW of standard cells for release 1.3 in
the same check, 34.5% less (the target asks at least 20%). That figure is
this working run's, not the release run's.

``release-2.0-trials/route-bi-final.png`` is route-bi's final database.

Two more trials of the ECO on route-bh's routed database, neither kept: with
the windows of this section, the strips and passages held and no global
route over the pads, its first round gave 3,726 nets to the router, which
stood at 870 violations after five passes (Metal4 over the macros' supply
pins at lane 1's odd bank and at the south-east bank, and still a few over
the west pads just inside the new limit); routed whole instead (3,724 changed
nets), the global route kept 274 overflows in lane 1's channel and its east
mouth, and the detailed router stood between 41 and 146 violations from its
fifth to its seventeenth pass and was stopped. Route-bh's routed database
left more to repair than route-bi's (setup -1.515 ns on 70 endpoints
against -1.709 ns on 30, hold -0.488 ns at slow against met), and route-bi's
rounds changed 485, 83 and 54 nets, all under the 1,000 above which a round
is routed whole; that whole route has therefore not yet ended on any
database.

Two changes after route-bi (commits 66de307 and dd45c64):

- The ECO rounds' electrical and setup repairs use no ``buf_1``, ``buf_2``
  or delay cell (``ECO_DONT_USE``); the hold repair takes the delay cells
  again (``ECO_HOLD_CELLS``). With ``buf_1`` and ``buf_2`` barred alone, a
  first trial on route-bi's routed database took ``dlygate4sd1_1`` for the
  same fanout buffer, and setup stood at -0.559 ns (7 endpoints) after the
  first round. With the delay cells barred too (route-bi's routed database,
  second trial, eight threads), the first round gave 563 nets to the router,
  which ended with no violation, and the extracted database met setup in
  every mode (+0.010 ns at slow in ``func``) and hold (+0.049 ns at fast).
  This trial is run route-bk below.
- 8% of each lane channel's rows are held by firm, unconnected ``buf_8``
  cells in a staggered grid while the global placer spreads the logic, and
  are free again after it (``PLACE_RESERVE``). Route-bj is route-bi's
  netlist and floorplan placed so (eight threads):

.. list-table::
   :header-rows: 1

   * - figure
     - route-bi
     - route-bj
   * - lane 1 / lane 0 channel after placement
     - 0.765 / 0.745
     - 0.725 / 0.707
   * - east column / centre channel after placement
     - 0.668 / 0.653
     - 0.678 / 0.660
   * - lane 1 / lane 0 channel after the tree stage
     - 0.833 / 0.818
     - 0.790 / 0.777
   * - placement and tree stage setup
     - met
     - met
   * - global route: setup before / after the repair
     - -1.394 ns (43) / -0.075 ns (2)
     - -0.647 ns (14) / -0.104 ns (1)
   * - hold after the global route's repair, slow / fast (the ECO rounds repair hold)
     - met / met
     - -0.039 / -0.068 ns
   * - global-route overflow, wire
     - 0, 4.594 m
     - 0, 4.325 m

Route-bk is route-bi's routed database taken through the three ECO rounds
of commit 66de307 (eight threads): the rounds gave 563, 115 and 16 nets to the
router, each ending with no violation, and the extracted stages
read setup +0.010, +0.097 and +0.192 ns at slow in ``func`` after the first,
second and third rounds, hold met throughout. A working sign-off run on its
final GDS (``--only logic,layout,timing,goals -j 6``, its own folder, about
16 minutes) passed 20 checks, ``slack`` among them (57 of 57 items: setup
+0.192 ns, hold +0.051 ns) and ``ir`` (0.303%, 3.64 mV with the new feed
points), and failed only ``goals``, for the bench's throughput, which a run
without the function checks does not measure. Its power check read
85.830 mW on the workload, 42.920 mW of it in the standard cells (19.153
clock, 19.836 sequential, 3.931 combinational), against 65.581 mW for
release 1.3, 34.6% less. ``make clock-stages`` on it: ``core_clk`` 2.154 to
2.999 ns at slow, ``out_clk`` up to 3.179 ns, ``ring_clk`` up to 1.547 ns;
``report_clock_skew`` 2.691 ns. The function checks, gate-level and SDF
runs, the whole DRC deck, LVS, antenna-strict, views and the pad list were
not run on it, and it is a trial database, not the release run's.

Route-bj's detailed route took 2,932 s at eight threads (14,570 violations
after the first pass, none after the fifth; antenna rounds 16, 1 and 0 nets).
Extracted, it read setup -0.898 ns at slow in ``func`` on 2 endpoints (route-bi:
-1.709 ns on 30) and hold -0.028 ns at slow and -0.080 ns at fast. Its first
ECO round (commit 66de307's rounds) inserted 7 driver buffers and its hold
cells, gave 232 nets to the router, which ended with no violation, and the
extracted database met setup by +0.112 ns at slow and hold by +0.047 ns at
fast; its second and third rounds (69 and 10 nets) ended at +0.137 and
+0.168 ns of setup, hold +0.049 and +0.050 ns. A working sign-off run on its
final GDS (``--only logic,layout,timing,goals -j 8``, own folder, 16 minutes)
passed 20 checks, ``slack`` (57 of 57: setup +0.168 ns, hold +0.050 ns),
``power`` and ``ir`` (0.305%, 3.67 mV) among them, and failed only ``goals``
for the bench figure that such a run does not measure. Its power check read
85.155 mW on the workload, 42.246 mW of it in the standard cells (18.863
clock, 19.744 sequential, 3.639 combinational), 35.6% below release 1.3's
65.581 mW; 943,742 um2 of cells and 3.236 m of wire. ``make clock-stages``:
``core_clk`` 2.177 to 2.875 ns at slow (spread 0.698 ns), ``out_clk`` up to
3.121 ns, ``ring_clk`` up to 1.570 ns; ``report_clock_skew`` 2.671 ns, from
``u_arm_ctrl.lane_enable_reg`` to the lane root gate's clock pin.
``release-2.0-trials/route-bj-final.png`` is its final database. Route-bj
reused route-bi's synthesis, floorplan, scan and grid stages (their records
matched) and was built from placement on with main's flow at commit dd45c64;
the function checks, gate-level and SDF runs, the whole deck, LVS,
antenna-strict, views and the pad list were not run on it, and it is not the
release run.

