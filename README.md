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

<img src="runs/closure/route-af-routed.png" width="360" alt="routed chip">

The routed chip of run route-af, with seal ring space, pad ring and the eight
SRAM macros in their bands (record "Closure of the routed chip").

## Status

The chip is **not signed off**. Run route-af is the chip: `make signoff`
built it in a clean clone of the repository from synthesis to the final GDS
and judged it (commit 526e243 for every stage; the clone was fast-forwarded
between stages, and each stage's record matches that commit's files). It
routes with no router violation, and sign-off finds no DRC, LVS, antenna or
routing error. What stays open is timing (setup up to -1.492 ns in the
memory-test mode and -0.893 ns in the functional mode, hold up to -0.806 ns in
shift), 184 pins over the slew limit, and the `out_clk` port skew and a few
clock pins' slew, each in `signoff/pending` with its figure. The own checks
miss the 3.5 ns insertion delay (4.300 ns for `out_clk`, 3.621 ns for
`core_clk` at 4 sinks) and four spare-grid points in the lane channels.

Since route-n the RTL drives every SRAM input from a register in the macro's
wrapper and takes every read straight into one (specification, section "SRAM
wrappers"). The flow times every extracted stage as sign-off does, places
those registers and the delay cells for the macros' late input hold at each
macro's pin edge, clocks each SRAM on its own registers' leaf, splits clock
leaves that reach across a macro row, repairs after the tree in all three
modes, and routes antennas again after detailed routing. What made the new
RTL routable was room: with 50 um rows behind the band macros the lane
channels were too full to legalise the tree's repair, cells went across the
macros, and global routing overflowed 21,511 to 109,790 times (runs route-w
to route-ae). Route-af stands the band macros 20 um from the core edges and
gives the lane channels the 30 um, and routes globally with no overflow
(record "Closure of the routed chip", and the runs table).

Figures are route-af's (commit 526e243) unless a row says otherwise.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup -0.893 ns at slow in func (12 endpoints, the framer's `take_pin` through placement buffers), -1.492 ns at slow in memtest (27 endpoints, FIFO port B into the serializer's scan inputs); +1.512 ns at typical in func; recovery -0.004 ns in memtest (4 endpoints). The flow's one-corner sessions read the same figures | route-af | 526e243 |
| hold | -0.248 ns slow, -0.274 ns fast in func (up to 94 endpoints, scan inputs of SRAM edge registers), -0.806 ns slow in shift (`probe[6]` to the serializer); the routed database gets no hold repair while the ECO round is off | route-af | 526e243 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | output setup -0.564 ns at slow (8 of 10 output ports); `out_clk` port skew 0.718 ns at slow against 0.5; ring clock meets | route-af | 526e243 |
| about 33,000 standard cells | 34,855 logic cells at sign-off, 44,649 synthesized with synthesis buffers; 49,983 placed cells with tree, spares, diodes and repair | route-af | 526e243 |
| starting core utilization 55% | core 1,428.48 x 1,428.84 um (2.041 mm2), die 2,110 um square; 57.7% at the floorplan, 68.7% after placement, 72.0% at sign-off | route-af | 526e243 |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload | 526e243 |
| insertion delay at most 3.5 ns | own check fails at slow: `out_clk` 4.300 ns at 171 of 281 sinks (the serial tree starts seven buffers late for `out_ready`), `core_clk` 3.621 ns at 4 of 7,826 sinks; fast corner passes | route-af | 526e243 |
| static IR drop at most 1.6% (sign-off limit) | 0.514% (6.2 mV), fed at the ring-to-pad stubs of all four supply pairs | route-af | 526e243 |
| disarmed power at most 15% of peak | 4.7%: standard cells 3.855 mW idle against 82.688 mW peak (145.8 mW with macros and pads); sign-off power 110.4 mW on the workload | route-af | 526e243 |
| spare cells 2% of cell area on a regular grid | 2.41% (22,368 um2), 134 groups on an 86.9 um grid; 4 of 160 grid points in the lane channels have no group within one step, so the own check fails | route-af | 526e243 |
| decap in the free rows | 21,661 decap cells (224,833 um2); no row stretch over 20 um without logic or decap | route-af | 526e243 |
| routing on Metal1 to Metal5, antennas, DRC and LVS clean with seal ring and fill | signal routing on Metal2 to Metal5, 3.24 m of wire; 0 router violations; sign-off routing, antenna, DRC and LVS pass | route-af | 526e243 |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 12 runs, `signoff run --only lock,design,bench` | bench 17 of 17 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass, 100% of lines and branches | `make ci-function` |
| mutants (`signoff run --only mutants`) | pass: 27 of 30 caught overall (bar 26), 17 of 20 in control logic (bar 14) | `make ci-function` |
| equivalence of the surviving picker mutant (`tb/picker_tie_proof.sh`, Yosys) | proved; the control mutation on the other comparator input does not prove, as it must not | `make ci-proof` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass on route-af (134 nets round a macro row's end, 140 allowed); fails on damaged copies and on route-n's placement (record "Floorplan check on a bad database") | `make check-floorplan` |
| pad list against the specification's pad plan (`scripts/pad_list.py`) | pass on route-af's final database; fails on a copy with two pads swapped and on one with a pad removed | `make check-pads` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 5 passed, 0 failed`, exit 0, at commit 24b9dec (later commits change only `README.md`) | `make ci` |

The testbench's runs are `workload`, `tracking`, `wrap`, `threshold`,
`ring`, `arming` (disarm, re-arm, and a disarm during the 256-cycle clear
pass), `overflow` (random backpressure, then an overflow directed at each of
33 consecutive core cycles around the framer's choice and take),
`resets` (core, output and chip resets in mid-traffic), `reset_fetch` (a core
reset loaded before each byte of a streaming record; at most three fetched
records are released), `memtest`, `memory_fault` and `test_mode` (the scan-out
multiplexer and the reset bypass with `test_mode` high).

The memory test also runs against faulty memories. The testbench holds its
own models of the 256x48 and two-port 256x32 macros
(`tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv`, `tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv`),
listed among the bench files in `design.json`; the sign-off command adds a
kit model only for a macro that the sources do not define, so these models
replace the kit's in every run. Each wraps the kit's behavioural core as the
kit's functional model does and adds one coupling fault only when the run is
given `+memory_fault`, which only `+test=memory_fault` passes. Every other
run, and the design, see fault-free memories.

The own checks on the routed chip are listed in the sign-off section.

## RTL changes

The RTL was frozen from commit f9b9084 until route-n's sign-off. It then
changed for a reported reason: every SRAM input pin is driven straight from a
register in the macro's wrapper and every read goes straight into one, since
route-n's worst path (-6.137 ns) ran from `armed_reg` through an inverter into
`A_MEN` over a detoured 1.234 pF wire. The lanes issue their accesses a cycle
ahead, the state write-back moved to stage 9 (within the 12 cycles of the
requirements), the epoch store has a new schedule, and the FIFO's Gray
pointers move on the macro's edge. The change added 1,105 flops. A third
design review of it (`doc/design_review.rst`, cases W1 to W5) found a stale
state row after a clear pass cut by a disarm (fixed: the lane clock runs one
edge past the clear pass, covered by `+test=arming`), the macros' late input
hold (met by delay cells in the flow), the memory test's port B hold (a
repair session in that mode), the utilization inside the frozen outline
(57.7% at the floorplan), and a core reset racing a FIFO write's hold window
(open, analysis only).

## Sign-off of run route-af

`make signoff` on route-af ran `signoff run signoff/niihau_cdr.toml -D
flow=build/flow -j 8`, then the floorplan check, the own checks, the
gate-level checks and the hand-off views, each even when an earlier one
failed. The sign-off ended:

    SIGNOFF FAIL niihau_cdr (not signed off): 20 passed; failed: crossings, routing, antenna, drc, lvs, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Routing, antenna, DRC and LVS failed only because their pending rows, which
held route-n's misses, no longer matched anything ("nothing fails under the
pending row"); the rows are gone. Crossings failed on two patterns of the FIFO
entries that match no crossing since every SRAM input is registered; they are
gone too (commit 113f455), and the crossings check passes without them. The
record check compared the run with route-n's figures in `runs/signoff.csv`.
A second run on the same database with the new pending rows and `--record`
wrote route-af's figures (section "Release 1.0").

| check | result on route-af |
|---|---|
| design, size, structure, placement, equiv, grid, bench, parasitics, corners, constrained, exceptions, sdc, coverage, power, macros, ir, gatesim, rtl, mutants, goals | pass (20); coverage 100% of lines and branches; mutants 90% overall, 85% in control logic; IR drop 0.514%; power 110.4 mW on the workload |
| routing | 6 of 7 items pass, 0 router violations; the failing item was the stale pending row |
| antenna | no net over the ratio; the failing item was the stale pending row |
| drc | no marker; the kit's extra rules are not run for a design of this size; the failing item was the stale pending row |
| lvs | 24 of 25 items pass, no short or open; the failing item was the stale pending row |
| crossings | 12 of 14 items pass; two stale patterns, removed since |
| slack | open, 16 of 57 items miss: setup -0.893 ns at slow in func, -1.492 ns at slow and -0.973 ns at typical in memtest; output setup -0.564 ns at slow; hold -0.248 ns slow, -0.276 ns typical, -0.274 ns fast in func and memtest, -0.806 ns slow in shift; recovery -0.004 ns in memtest |
| electrical | open, 12 of 28 items miss: 184 pins over slew at slow (worst 3.97 ns against 2.507), 68 over capacitance (worst 547 fF against 300) |
| clocks | open, 7 of 27 items miss: `out_clk` port skew 0.718 ns at slow and 0.579 ns at typical in func (0.774 and 0.596 ns in memtest) against 0.5; clock-pin slew at typical 284 ps against 150 at 4 pins |
| record | compared with route-n's figures; rewritten from route-af by the second run |

The project's own checks on the same database:

| own check | result |
|---|---|
| floorplan and scan check | pass (134 nets round a macro row's end, 140 allowed) |
| insertion delay from each clock pad, every mode and corner | fail at slow: `out_clk` 4.300 ns, `core_clk` 3.621 ns at 4 sinks, against 3.5 ns; pass at fast |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (the sign-off clocks check judges 150 ps at the typical corner, above) |
| spares, decap (`layout-targets`) | spares fail: 4 of 160 grid points in the lane channels have no group within one step (2.41%, 134 groups, 86.9 um grid); decap passes |
| memory test through the ring on the final netlist | pass; one macro output bit held at 0 sets that macro's fail bit alone |
| scan shift through all chains on the final database | pass, 8 of 8 chains, 8,092 flops |
| four-state reset check (Icarus) on the final netlist | pass, no control output unknown after reset |
| standard-cell power disarmed against peak | pass, 4.7% (3.855 mW against 82.688 mW at the typical corner), activity on 100% of 171,511 pins |

## Open items

- Timing at sign-off (route-af). Setup misses by 0.893 ns in func, where
  `buf_1` buffers from the placement's electrical repair drive long nets
  under the slew limit, so neither the driver buffers nor the setup repair at
  global route reached them, and by 1.492 ns in memtest, from FIFO port B's
  registered macro enable into the serializer's scan inputs. Global routing
  read -0.549 ns after its repair, short of the 0.3 ns the flow aims at
  before detailed routing.
- Hold misses by up to 0.274 ns in func (scan inputs of SRAM edge registers
  fed across clock branches) and 0.806 ns in shift. One ECO round on a copy
  of route-af's routed database (run route-ag) rerouted 343 nets in 20
  minutes with no router violation, met func hold and took func setup to
  -0.573 ns, but left shift hold at -0.799 ns (1 endpoint), memtest hold at
  -0.159 ns and 5 antenna nets, since it repairs the functional mode only
  and has no antenna pass (record "Closure of the routed chip"). It is off
  in `make signoff` (`ECO_REPAIR` 0) until it does both.
- Output setup -0.564 ns and `out_clk` port skew 0.718 ns, from the late
  serial tree (seven root buffers for `out_ready`), which also puts `out_clk`
  at 4.300 ns of insertion against 3.5.
- 184 pins over the slew limit and 68 over capacitance: no electrical repair
  runs on routed parasitics.
- Spares: four grid points in the lane channels lie in the register rows at
  the SRAM pin edges, where no spare group fits.
- 1,307 SRAM pin nets under 50 um and 635 longer ones carry no diode: the
  pin edges have no free site within 50 um of the pin. The sign-off antenna
  check does not see the SRAMs' inputs, and the stricter copy of the kit's
  antenna deck has not been run on route-af's GDS.
- A core reset just after a FIFO write's macro edge can change port A's
  inputs inside the macro's hold window while the read side still reads that
  row (design review, case W5). Port A's wrapper registers still take the
  core reset; no simulation shows the race.
- The SDF simulations run only with `GATE_SDF=1` and were not run on
  route-af. On route-n they failed on the scan shift and memory test, matching
  the hold misses that static timing reports; Icarus applies the kit's delays
  but none of its timing checks, and Verilator ignores SDF.
- The arming run's clear-pass disarm lands at the same cycle for every seed.
- The extra rules of the kit's DRC deck are left out of the sign-off run
  (`[decks] extra_rules = false`); they took about two hours on the unrouted
  layout.
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.
- The repair sessions leave out the hold of the ports timed against
  `out_fwd` and the setup of the output bus (`flow/forwarded_hold.tcl`),
  because with both corners loaded the forwarded clock's latency mixes them;
  sign-off and the flow's one-corner timing sessions judge them.

Mutants that survive, with the reason no port shows them (run of `make ci`
at commit a7cbdea, `mutants.csv`): of the 30 drawn over all modules, the
comparator in lane 0's picker whose mutated bit only chooses between two equal
sums (proved equivalent by `make ci-proof`, which the sign-off tool's own
proof did not finish), the scan tap's tie cell stuck at 0, which it drives
anyway, and the frame clock gate's test enable stuck at 1, which changes only
clock gating. Of the 20 in control logic, the flush request without reset,
visible only if a reset hits the few-cycle flush window with the clock
stopped, the output-side `armed` synchronizer stuck at 0, and the FIFO read
side's `running` flag stuck at 1, which matters only if the serial clock runs
during an output reset.

## Hand-off

`make views` writes the hand-off views from the final database into
`$(FLOW_DIR)/views/` and reads each back with its consumer; `make signoff`
calls it. The views are the GDS that sign-off judged, a LEF abstract, Liberty
models at slow, typical and fast (each written in a session with only that
corner loaded, from the functional constraints without a driving cell), the
netlist with and without supply pins, SPEF at each corner, the constraints of
each mode as the timer holds them after the tree, and SDF at slow and fast.
On route-af's database all 15 read back (`read-back: 15 passed, 0 failed`).

`doc/pads.rst` is the pad list, generated by `scripts/pad_list.py` (`make
pad-list`, checked by `make check-pads`, both pass on route-af's final
database), and `doc/integration.rst` holds the integration notes with
route-af's figures.

The gate-level checks run on route-af's final netlist, the one that sign-off
judged: the scan shift through all 8 chains, the memory test through the
ring (clean and with a damaged macro output) and the four-state reset check
pass at zero delay (`gate-checks`, 4 of 4). The SDF runs (targets
`scan-sim-sdf-slow`, `scan-sim-sdf-fast`, `memtest-sim-sdf-slow` and
`memtest-sim-sdf-fast`, or `make gate-checks GATE_SDF=1`, about 75 minutes)
were not run on route-af: Icarus applies the kit's delays but none of its
timing checks, so these runs cannot judge the hold misses that static timing
reports, and Verilator ignores SDF. On route-n they failed in the scan shift
and memory test, as its hold misses predicted.

## Release 1.0

The release was made in a clean clone of the repository. `make signoff`
built route-af there from synthesis on; the clone was fast-forwarded between
stages and stood at commit 526e243 for the last of them, and every stage's
record matches that commit's files. Its own checks, gate-level checks and
views ran while the clone was fast-forwarded to commit d078049, which changed
only the open items and records. It ended with `signoff: 3 passed, 2 failed` (the sign-off
run and the own checks failed; the floorplan check, the gate-level checks and
the views passed). Its sign-off run, with route-n's open items still listed,
ended:

    SIGNOFF FAIL niihau_cdr (not signed off): 20 passed; failed: crossings, routing, antenna, drc, lvs, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The clone was then fast-forwarded to commit 3b4528e, which keeps 526e243's
flow and changes the sign-off configuration's crossing entries and open
items, the records and the documents. With route-af's open items and the
crossing entries corrected, `signoff run signoff/niihau_cdr.toml -D
flow=build/flow --record` on the same database wrote `runs/signoff.csv` and
ended:

    SIGNOFF OPEN niihau_cdr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Then `signoff run signoff/niihau_cdr.toml --release` in the same clone ended:

    SIGNOFF FAIL niihau_cdr (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The release bars count an open item as a failure, so slack, clocks and
electrical fail there; the record check passes against route-af's figures.
Release 1.0 is therefore **not signed off**. Every miss stands in
`signoff/pending` with its figure, and the figure and run of every target
are in the table under "Status" (all route-af, commit 526e243). The hand-off
views, the pad list and the integration notes come from the same database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; chip top `niihau_cdr`, core `cdr_core` |
| `tb/` | self-checking top-level testbench `niihau_cdr_tb` |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, design review tables, integration notes, pad list |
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
model tests, the picker mutant's equivalence proof, the flow from synthesis
through detailed placement with the floorplan check, and the early sign-off on
the placed database, and ends with a line `ci: N passed, N failed`.

    make signoff

builds the chip from the checkout to the final GDS (clock trees, global and
detailed routing, the ECO stage, seal ring and fill) and then runs `signoff
run signoff/niihau_cdr.toml`, the floorplan check, the project's own checks,
the gate-level checks and the hand-off views, each even when an earlier one
fails. Every extracted stage is also timed in each mode and corner as sign-off
times it (`$(FLOW_DIR)/reports/*_timing_signoff_view.txt`). Each stage reruns only when the content of its inputs
changes; `FLOW_DIR` picks the stage folder (default `build/flow`), and the
back-end stages keep to eight threads, at which runs repeat exactly.
`make signoff SIGNOFF_RECORD=--record` also writes the run's figures to
`runs/signoff.csv`, which later runs' record check compares against; commit
it after a change that moves them. `make power-sources` prints the supply
feed points for `signoff/niihau_cdr.toml` from the final database. The ECO
round on the routed database runs with `ECO_REPAIR=1` (`ECO_ROUND` timing or
drive).
