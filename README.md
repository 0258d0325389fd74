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

The routed chip of run route-l, with seal ring space, pad ring and the eight
SRAM macros in their bands (records "Routing the chip" and "Macro bands against
global-route overflow").

## Status

The RTL is frozen (see below). The flow runs from synthesis through scan,
floorplan, power grid, placement, clock trees, global and detailed routing,
the final views and the GDS with seal ring and fill, and `make signoff` runs
the sign-off command and the project's own checks on it. The chip is **not
signed off**. Run route-l is the first routed chip: it was built by the flow of
commit 0722969 with the ECO stage's repair off (the stage's repair stopped
with RSZ-0074 on it). The sign-off of that chip and its misses by class are in
the section "Sign-off of run route-l" below.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup -5.854 ns at the slow corner (349 endpoints), -0.596 ns typical; the flow's own extraction with both corners loaded: setup WNS -4.955 ns, TNS -251.0 ns, 209 endpoints; worst paths are single gates driving long wires (an `o21ai_1` into 0.475 pF, 7.0 ns of slew), which no repair on routed parasitics has yet reached | route-l | 0722969 |
| hold | extracted, both corners in one session: -0.969 ns slow (24 endpoints), -0.851 ns fast (190 endpoints) | route-l | 0722969 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | after the tree, slow corner alone: `out_ready` -0.842 ns with the serial tree seven buffers late (-1.388 ns without), `out_data` +0.508 ns; sign-off after routing in the section below | route-l | 0722969 |
| about 33,000 standard cells | 33,367 without synthesis buffers (43,057 with them) | route-l | 0722969 |
| starting core utilization 55% | 54.96%, core 1,428.48 x 1,428.84 um, die 2,110 um square | route-l | 0722969 |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload | 0e536d3 |
| insertion delay at most 3.5 ns | own check passes in every mode and corner; latest sink 3.069 ns from the `out_clk` pad at the slow corner | route-l | 0722969 |
| static IR drop 2% per rail at 1.25 x peak | not analysed: the sign-off configuration names no supply source yet (grid and ir fail) | route-l | 0722969 |
| disarmed power at most 15% of peak | own script could not run on the routed chip (OpenSTA `stoll`); 5.5% on an earlier clock-tree database; peak workload 93.0 mW (sign-off power) | route-l | 0722969 |
| spare cells 2% of cell area on a regular grid | not in route-l; the flow at HEAD places 2.5% (106 groups on 98.28 um) before global placement, 2.20% at global route, judged at global route only | spares record | d80cdf5 |
| decap in the free rows | decap and fill in every free row before detailed routing | route-l | 0722969 |
| routing on Metal1 to Metal5, antennas, DRC and LVS clean with seal ring and fill | detailed router stopped after 20 iterations with 201 violations (Metal4 shorts to the SRAMs' supply pins over the south band, Metal4 and Metal2 spacing); antenna repair left none at global route; deck figures in the sign-off section | route-l | 0722969 |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 12 runs, `signoff run --only lock,design,bench` | bench 17 of 17 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass (90% of lines and branches or more) | `make ci-function` |
| mutants (`signoff run --only mutants`) | 25 of 30 caught overall (bar 26, open in `signoff/pending`), 16 of 20 in control logic (bar 14) | `make ci-function` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass; fails on a damaged copy | `make check-floorplan` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 4 passed, 0 failed`, exit 0, at commit d80cdf5 | `make ci` |

The own checks on the routed chip are listed in the sign-off section.

## RTL freeze

The RTL is frozen from commit f9b9084 and has not changed since. The last
change kept each lane's control registers apart, after flat synthesis had
merged them across the lanes and the shared register missed setup by
0.818 ns after the clock tree (runs record "Macro bands against global-route
overflow"). A later change to `rtl/` needs a reason from a report, a review
finding or a failing test.

## Sign-off of run route-l

`signoff run signoff/niihau_cdr.toml -D flow=<route-l stage folder> -j 12`
on the routed chip of route-l (flow of commit 0722969, final views without
the ECO repair) ended with:

    SIGNOFF FAIL niihau_cdr (not signed off): 19 passed; failed: grid, routing, antenna, ir, drc, lvs, slack, clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every miss has a row in `signoff/pending` with its figure. Die 2,110 x
2,110 um, core 1,428.48 x 1,428.84 um (2.041 mm2), 45,307 placed cells,
utilisation 65.5% after the tree, repairs, diodes and decap.

| check | result on route-l |
|---|---|
| lock, design, size, structure, crossings, equiv, rtl, bench, coverage, gatesim, placement, macros, parasitics, corners, sdc, constrained, exceptions, power, goals | pass (19); coverage 99.47% lines, 98.73% branches; gatesim 24 of 24 on the synthesized and final netlists; power 93.0 mW on the workload |
| mutants | open: 25 of 30 (bar 26), 16 of 20 in control logic |
| slack | 19 of 57 items miss: setup -5.854 ns at slow in func and memtest (349 endpoints), -3.987 ns in shift, -0.596 ns at typical; hold -1.030 ns slow, -0.844 ns typical, -0.722 ns fast; recovery -0.012 ns (7 endpoints); pulse width -0.138 ns (3 endpoints) |
| electrical | 18 of 28 items miss: 888 pins over slew at slow (worst 7.92 ns), 130 over capacitance (worst 774 fF) |
| clocks | 3 of 27 items miss: clock-pin slew at the typical corner up to 1,538 ps against 150 ps (191 pins); clock skew 1.469 ns, port skew 1.126 ns |
| routing | 12 of 15 items miss: 9,918 checker markers (Min_Area 9,690 on Metal2 to Metal4, 183 Metal4 and 5 Metal5 shorts to supply, 38 spacing, 1 via spacing, 1 NS_Metal), 52 shorts in the trace, 52 board nets above Metal5 (on the bond pads' TopMetal2) |
| antenna | 5 nets over the ratio of 200 (worst 474.5) |
| drc | 41 markers in 11 rules: Metal2, Metal4, Metal5 width and spacing and Via4 spacing over the south band, Metal2 global density, and Metal2 to Metal5 density in 18 windows of 800 um |
| lvs | 23 of 24 items pass; 1 short of VDD, VSS and a signal at one SRAM pin diode |
| grid, ir | no block pin and no `power.sources` for VDD, VSS, IOVDD, IOVSS, so the drop was not analysed (the pads feed the ring, and the configuration names no source yet) |
| record | `runs/signoff.csv` not yet written |

The project's own checks on the same database (`make own-checks
gate-checks` with that stage folder):

| own check | result |
|---|---|
| insertion delay from each clock pad, every mode and corner | pass; latest slow-corner sinks 1.918 ns (`core_clk`), 3.069 ns (`out_clk`, the late serial tree), 0.624 ns (`ring_clk`) |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (sign-off's clocks check judges 150 ps at the typical corner, above) |
| spares, decap (`layout-targets`) | fail: route-l has no spare groups; 11,191 decap cells (88,263 um2), 10 row stretches over 20 um without decap (longest 40.8 um) |
| memory test through the ring on the final netlist | pass; one macro output bit held at 0 sets that macro's fail bit alone |
| scan shift through all chains on the final database | pass, 8 of 8 chains, 6,987 flops |
| four-state reset check (Icarus) on the final netlist | pass, no control output unknown after reset |
| standard-cell power disarmed against peak | could not run: OpenSTA stopped with `stoll` in the script's power step after reading the activity; counted as a fail (it gave 5.5% on a clock-tree database earlier) |

## Open items

- Timing of the routed chip misses by several ns (see the status table). The
  ECO stage (`flow/eco.tcl`) extracts the routed database and repairs with
  `repair_timing`; on route-l it stopped with RSZ-0074 ("Failed to build tree
  from global routes ... found route to 1 pins, expected 2"), so the final
  views of route-l are the routed database as it is (`ECO_REPAIR` = 0, now
  the default). The worst paths need `repair_design` on routed parasitics
  (single gates into long wires), which no stage runs yet: at global route it
  put chains of `buf_1` fanout buffers on the memory-test data nets and
  setup fell to -11 ns and -34.6 ns after the incremental route
  (`ROUTE_REPAIR` = 0; runs record "Routing the chip").
- The detailed router was stopped after 20 iterations (`ROUTE_END_ITERATION`)
  with 201 violations, most of them Metal4 shorts to the SRAMs' upright
  supply pins over the south band. `ROUTE_MACRO_OBS_LAYERS` closes layers over
  the macros; with Metal4 closed, global routing was unchanged (487
  overflows) and the detailed route was stopped before it ended, so the
  setting is empty.
- `out_ready` missed setup by 0.842 ns after the tree at the slow corner alone,
  even with the serial gate's tree seven buffers late (spec, section "Clock
  trees").
- Spare cells are not in route-l. The cause of the overflow with spares was
  found in the SRAM pin diodes' padding (runs record "Routing the chip",
  section "Spare cells and the SRAM pin diodes"); the flow at HEAD places the
  diodes unpadded and the spares at 2.5%, which has been judged at global
  route only (58 overflows).
- The repair sessions leave out the hold of the ports timed against
  `out_fwd` (`flow/forwarded_hold.tcl`), because with both corners loaded the
  forwarded clock's latency mixes them; sign-off keeps the constraint and
  judges it one corner at a time.
- The north and south core supply pads reach the core ring only through the
  pad ring's own bus.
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
