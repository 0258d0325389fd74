# Niihau-CDR

Niihau-CDR is a 32-channel blind-oversampling data recovery receiver in IHP
SG13G2. Every probe pin is sampled once per cycle of a 137.5 MHz core clock,
a bit spans eight samples (up to 17.19 Mb/s a pin), and two lanes of 16 pins
recover the bits by an edge histogram per pin and a windowed-majority phase
picker. The recovered bits are packed into 64-bit records (pin, loss bit,
timestamp, 48 bits) and streamed on an 8-bit forwarded-clock port at 100 MHz.
A register ring on its own 20 MHz clock configures the part, reads its status
and starts a March C- test of the eight SRAM macros. The chip is one flat
level, `niihau_cdr`, with 64 pads.

<img src="runs/routing/routed.png" width="360" alt="routed chip">

The routed chip of run route-n, with seal ring space, pad ring and the eight
SRAM macros in their bands (records "Routing the chip" and "Macro bands against
global-route overflow").

## Status

The RTL is frozen (see below). The flow runs from synthesis through scan,
floorplan, power grid, spare cells, placement, clock trees, global and
detailed routing, the final views and the GDS with seal ring and fill, and
`make signoff` runs the sign-off command and the project's own checks on it.
The chip is **not signed off**.

Run route-n is the chip that `make signoff` built and judged: from a clean
checkout of commit 527b192 through detailed routing, and the final views, GDS,
sign-off and own checks with the flow of commit 6705ec2, which differs only
after detailed routing (extraction in sessions of its own, so that the
router's patches stay; feed points for the drop analysis). The sign-off ended
**SIGNOFF OPEN**: every miss is listed in `signoff/pending`; the section
"Sign-off of run route-n" has the checks and figures.

The flow at HEAD goes further than route-n at global route: a strong buffer
beside the driver of each net over its slew or capacitance limit and setup
repair on the global routes' parasitics took setup there from -3.873 ns to
-1.945 ns (run route-q). Its detailed route (run route-r) converged slowly
and was stopped after 13 iterations with 110 violations, most of them Metal4
shorts to supply over the south band, so the flow at HEAD has not yet built
a routed chip. The routed-database ECO round exists but is off by default
(about 45 minutes a round). Figures below are route-n's unless a row says
otherwise.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup -6.137 ns at slow (340 endpoints in func), -0.359 ns at typical; recovery -0.780 ns (46 endpoints); the flow's extraction with both corners loaded: -5.008 ns, TNS -210.3 ns, 253 endpoints. Worst path: `armed_reg` to the SRAMs' `A_MEN` through an `inv_1` into 1.234 pF of wire that detours round the macro rows | route-n | 6705ec2 |
| the same, flow at HEAD, global route | -1.945 ns, TNS -23.7 ns, 39 endpoints after driver buffers and setup repair (from -3.873 ns, 193 endpoints) | route-q | 63ebf7a |
| hold | sign-off -0.874 ns slow, -0.812 ns fast (BIST scan inputs across clock branches, up to 421 endpoints) | route-n | 6705ec2 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | sign-off: output setup +0.570 ns at slow (`out_data[0]`), output hold +1.024 ns at fast; `out_clk` port skew 0.352 ns in func, 0.501 ns against 0.5 in memtest; `out_ready` read -0.842 ns after the tree on route-l, one corner at a time | route-n, route-l | 6705ec2, 0722969 |
| about 33,000 standard cells | 33,349 logic cells at sign-off, 43,109 synthesized with synthesis buffers; 47,278 placed cells with tree, spares, diodes and decap | route-n | 6705ec2 |
| starting core utilization 55% | core 1,428.48 x 1,428.84 um (2.041 mm2), die 2,110 um square; 66.5% after the tree, spares, diodes and decap | route-n | 6705ec2 |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload | 0e536d3 |
| insertion delay at most 3.5 ns | own check passes in every mode and corner; latest sink 3.057 ns from the `out_clk` pad at slow, 1.912 ns for `core_clk` | route-n | 6705ec2 |
| static IR drop at most 1.6% (sign-off limit) | 0.54% (6.5 mV), fed at the ring-to-pad stubs beside the east and west supply pads | route-n | 6705ec2 |
| disarmed power at most 15% of peak | 5.2%: standard cells 3.463 mW idle against 67.060 mW peak; sign-off power 93.3 mW on the workload | route-n | 6705ec2 |
| spare cells 2% of cell area on a regular grid | 2.20% (17,694 um2), 106 groups on a 98.2 x 98.3 um grid, every grid point served | route-n | 6705ec2 |
| decap in the free rows | 9,117 decap cells (72,776 um2); 17 row stretches over 20 um hold only fill cells (longest 38.4 um), so the own check fails | route-n | 6705ec2 |
| routing on Metal1 to Metal5, antennas, DRC and LVS clean with seal ring and fill | signal routing on Metal2 to Metal5; 12 router violations at the end, all Metal4 shorts to `VSS` over lane 1's odd bank; 11 antenna nets; DRC: metal density only; LVS: one short at those wires | route-n | 6705ec2 |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 12 runs, `signoff run --only lock,design,bench` | bench 17 of 17 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass (90% of lines and branches or more) | `make ci-function` |
| mutants (`signoff run --only mutants`) | 25 of 30 caught overall (bar 26, open in `signoff/pending`), 16 of 20 in control logic (bar 14) | `make ci-function` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass; fails on a damaged copy | `make check-floorplan` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 4 passed, 0 failed`, exit 0, at commit 7f722fc (later commits change only `README.md` and `runs/`) | `make ci` |

The own checks on the routed chip are listed in the sign-off section.

## RTL freeze

The RTL is frozen from commit f9b9084 and has not changed since. The last
change kept each lane's control registers apart, after flat synthesis had
merged them across the lanes and the shared register missed setup by
0.818 ns after the clock tree (runs record "Macro bands against global-route
overflow"). A later change to `rtl/` needs a reason from a report, a review
finding or a failing test.

## Sign-off of run route-n

`make signoff` on route-n ran `signoff run signoff/niihau_cdr.toml -D
flow=build/flow -j 6`, then the floorplan check, the own checks and the
gate-level checks, each even when an earlier one failed. The sign-off ended:

    SIGNOFF OPEN niihau_cdr (not signed off): 21 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

A second run on the same chip at commit 7f722fc, with the pending rows of
route-n's figures and `--record` (`signoff run signoff/niihau_cdr.toml -D
flow=<route-n stage folder> -j 7 --record`), wrote the 19 figures of
`runs/signoff.csv` (generated by that command, not edited) and ended with the
same checks open:

    SIGNOFF OPEN niihau_cdr (not signed off): 21 passed; open: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss has a row in `signoff/pending` with its figure.

| check | result on route-n |
|---|---|
| lock, design, size, structure, crossings, equiv, rtl, bench, coverage, gatesim, placement, macros, grid, ir, power, parasitics, corners, sdc, constrained, exceptions, goals | pass (21); coverage 99.47% lines, 98.73% branches; gatesim 24 of 24; grid and IR with the pads' feed points, drop 0.54%; power 93.3 mW on the workload |
| mutants | open: 25 of 30 (bar 26), 16 of 20 in control logic |
| slack | 17 of 57 items miss: setup -6.137 ns at slow in func and memtest, -2.751 ns in shift, -1.408 ns at typical in memtest; hold -0.874 ns slow, -0.868 ns typical, -0.812 ns fast; recovery -0.780 ns (46 endpoints) |
| electrical | 18 of 28 items miss: 786 pins over slew at slow (worst 8.91 ns against 2.51), 115 over capacitance (worst 1,381 fF against 300; SRAM `B_DOUT` 582 fF against 64) |
| clocks | 4 of 27 items miss: clock-pin slew at typical up to 1,269 ps against 150 (194 pins, leaves of the lane clock at the probe capture flops), `out_clk` port skew 0.501 ns against 0.5 in memtest |
| routing | 3 of 6 items miss: 14 checker markers, all Metal4 shorts to `VSS` over lane 1's odd bank; 4 shorts in the trace; the 52 chip ports on the bond pads' TopMetal2 above the Metal5 top layer (a misfit of the locked limit for a chip with pads, see `signoff/pending`) |
| antenna | 11 nets over the ratio of 200 (worst 381.6 on Metal3) |
| drc | 5 of 8 items miss, all metal density: global Metal2 below 35%, and Metal2 to Metal5 coverage below 25% in 800 um windows over the core; no width, spacing or via marker |
| lvs | 23 of 24 items pass; 1 short of `VSS` with two signals at the Metal4 shorts |
| record | open in the first run (no `runs/signoff.csv` yet); written, and not compared, in the second |

The project's own checks on the same database:

| own check | result |
|---|---|
| insertion delay from each clock pad, every mode and corner | pass; latest slow-corner sinks 1.912 ns (`core_clk`), 3.057 ns (`out_clk`, the late serial tree), 0.623 ns (`ring_clk`) |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (the sign-off clocks check judges 150 ps at the typical corner, above) |
| spares, decap (`layout-targets`) | spares pass (2.20%, 106 groups, 98.2 um grid); decap fails: 17 row stretches over 20 um hold only fill cells (with the check as at HEAD, which counts the SRAM pin diodes as taken row space; the run itself, with the older check, read 20) |
| floorplan and scan check | pass |
| memory test through the ring on the final netlist | pass; one macro output bit held at 0 sets that macro's fail bit alone |
| scan shift through all chains on the final database | pass, 8 of 8 chains, 6,987 flops |
| four-state reset check (Icarus) on the final netlist | pass, no control output unknown after reset |
| standard-cell power disarmed against peak | pass, 5.2% (3.463 mW against 67.060 mW), activity on 100% of 158,908 pins |

## Open items

- Timing of the routed chip misses by several ns on route-n. The worst paths
  are single gates and weak buffers driving nets that detour round the macro
  rows, where Metal1 to Metal3 are closed and Metal4 is nearly full of the
  SRAMs' supply pins (an `inv_1` into 1.234 pF). The resizer's own buffering
  finds no tree for these nets on the routed database (RSZ-0075) and
  `repair_timing` there stops with RSZ-0074. The flow at HEAD puts a `buf_8`
  beside each such driver and repairs setup at global route (route-q: -3.873
  to -1.945 ns there), but its detailed route (route-r) stood at 110
  violations after 13 iterations and was stopped, so none of it is in a
  signed-off chip yet. The placer does not see the detours, so
  cells of one path still sit on both sides of a macro row; a floorplan or
  fence change that keeps them apart has not been tried.
- Hold misses by up to 0.874 ns after routing, mostly BIST scan inputs fed
  across clock branches. Hold repair at global route waits for an incremental
  route per buffer (route-p); on the routed parasitics one ECO round fixed it
  in its estimate but costs about 45 minutes with its new detailed route, so
  `ECO_REPAIR` is 0 by default and no ECO round is in a signed-off chip.
- Clock-pin slew at the typical corner reaches 1,269 ps against 150 ps at 194
  pins: leaf nets of the lane clock reach the probe capture flops around the
  pad ring over about 600 um of cells and 3 mm of routed wire. The tree
  builder's clustering does not split them; no fix has been tried.
- 12 Metal4 shorts to `VSS` remain over lane 1's odd bank (and the one LVS
  short there). Closing Metal4 over the macros made it worse (route-q).
- 11 antenna nets after detailed routing; antenna repair runs at global route
  only.
- Metal density: the fill (4 um squares, 0.6 um clearance, macros and pads
  kept out) leaves global Metal2 below 35% and some 800 um windows below 25%
  on Metal2 to Metal5. Smaller squares at that clearance gave less fill.
- Decap: 17 row stretches over 20 um hold fill cells only, where
  `filler_placement` chose `fill_8` over `decap_8`.
- The locked top layer (Metal5) counts the 52 chip ports on the bond pads'
  TopMetal2; the requirements limit signal routing, which stays on Metal2 to
  Metal5. Listed in `signoff/pending` as a misfit of the limit.
- `out_ready` missed setup by 0.842 ns after the tree on route-l, one corner at
  a time, with the serial gate's tree seven buffers late (spec, section "Clock
  trees"); it has not been read separately on route-n.
- The repair sessions leave out the hold of the ports timed against
  `out_fwd` (`flow/forwarded_hold.tcl`), because with both corners loaded the
  forwarded clock's latency mixes them; sign-off keeps the constraint and
  judges it one corner at a time.
- The north and south core supply pads reach the core ring only through the
  pad ring's own bus; the drop analysis feeds the ring only at the stubs beside
  the east and west supply pads (`scripts/power_sources.py`).
- The extra rules of the kit's DRC deck are left out of the sign-off run
  (`[decks] extra_rules = false`), as a release of this size does; they took
  about two hours on the unrouted layout.
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.
- The directed chip-level test of an overflow in each cycle between choice
  and take runs only at random at the ports (`+test=backpressure`).

Mutants that survive, with the reason no port shows them (listed as
weaknesses of the testbench, not answered by design changes):

- a comparator in lane 0's picker whose mutated input changes which of two
  equal values is taken, so the result never changes (the tool's proof runs
  out of time; `+test=threshold` covers the step rule's boundary around it);
- the epoch store's read register without reset, read only after a real read;
- the scan tap's tie cell stuck at 0, which it drives anyway;
- the frame clock gate's test enable stuck at 1, and the output-side `armed`
  synchronizer stuck at 0: both change only clock gating, and no check of the
  bench sees the gated clocks;
- lane 1's epoch-store collar ending the March one read element early, and
  the upper FIFO collar's end-of-row test inverted: both still pass on a
  fault-free memory model, and the bench cannot inject memory faults from the
  ports (a fault bound into the memory model was refused by the sign-off
  design check as reaching inside the design);
- the flush request without reset, visible only if a reset hits the few-cycle
  flush window with the clock stopped;
- the FIFO read side's `running` flag stuck at 1, which matters only if the
  serial clock runs during an output reset.

Not covered by any run: a disarm during the 256-cycle clear pass, and the
`test_mode` arms of the scan-out multiplexer and the reset bypass. A core
reset may release up to three records already fetched by the output side;
the runs saw at most two.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; chip top `niihau_cdr`, core `cdr_core` |
| `tb/` | self-checking top-level testbench `niihau_cdr_tb` |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, design review tables |
| `constraints/` | SDC for the modes `func`, `shift` and `memtest` |
| `flow/` | flow stages (Yosys, OpenROAD Tcl, Python on OpenDB) and settings |
| `scripts/` | own checks on the placed, routed and final databases and netlists |
| `tests/` | benches of the own gate-level checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Building and testing

Tools needed: `signoff` (the project's sign-off, on the PATH), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants, the
model tests, the flow from synthesis through detailed placement with the
floorplan check, and the early sign-off on the placed database, and ends with
a line `ci: N passed, N failed`.

    make signoff

builds the chip from the checkout to the final GDS (clock trees, global and
detailed routing, the ECO stage, seal ring and fill) and then runs `signoff
run signoff/niihau_cdr.toml` and the project's own checks, each even when an
earlier one fails. Each stage reruns only when the content of its inputs
changes; `FLOW_DIR` picks the stage folder (default `build/flow`), and the
back-end stages keep to eight threads, at which runs repeat exactly.
`make signoff SIGNOFF_RECORD=--record` also writes the run's figures to
`runs/signoff.csv`, which later runs' record check compares against; commit
it after a change that moves them. `make power-sources` prints the supply
feed points for `signoff/niihau_cdr.toml` from the final database. The ECO
round on the routed database runs with `ECO_REPAIR=1` (`ECO_ROUND` timing or
drive).
