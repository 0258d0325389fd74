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

<img src="runs/closure/route-al-routed.png" width="360" alt="routed chip">

The routed chip of run route-al, with seal ring space, pad ring and the eight
SRAM macros in their bands (record "Closure of the routed chip").

## Status

The chip is **not signed off**. Run route-al is the newest judged chip,
built in a clean clone of the repository at commit ff8692d, the flow at this
commit. `make signoff SIGNOFF_RECORD=--record` there reused the stages of run
route-ai up to detailed routing (their records match; route-ai's placement is
route-af's to the byte) and ran the ECO stage's two rounds, the final
timing, and the GDS. Its sign-off run was stopped when it had begun, the
pending rows were set to route-al's expected misses (commit a657479), and
`make signoff-run SIGNOFF_RECORD=--record` ran it again; the floorplan
check, the own checks, the gate-level checks and the views ran as their own
`make` targets in the same clone, on the same database. The sign-off run
ended:

    SIGNOFF OPEN niihau_cdr (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

With route-al's figures committed as the record (commit 6dd835f), `make
signoff-run` on the same database in the same clone then ended:

    SIGNOFF OPEN niihau_cdr (not signed off): 27 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

It routes with no router violation, and sign-off finds no DRC, LVS, antenna
or routing error and no pin over a slew, capacitance or fanout limit. Every
hold check in every mode and corner passes, and so do the output bus,
recovery and removal. What stays open, each in `signoff/pending` with its
figure:

- setup -0.590 ns at the slow corner in `func` and `memtest`, 19 endpoints,
  all on `out_ready`'s paths from its pad at the east edge to the
  serializer's registers at the west (+1.327 ns at typical);
- `out_clk` port skew 0.563 ns in `memtest` against 0.5 (0.495 ns in `func`).

The own checks miss the 3.5 ns insertion delay (4.052 ns for `out_clk`,
whose serial tree starts late for `out_ready`, and 3.641 ns for `core_clk`)
and four spare-grid points in the lane channels.

What changed since route-af (record "Closure of the routed chip", sections
"ECO round in every mode" to "Route-aj"):

- The ECO stage is on in `make signoff`. It times `func`, `shift` and
  `memtest` at both corners at once as the timer's scenes, which read
  route-af's figures exactly as sign-off does, and repairs electrical
  limits, setup and hold in all of them, then routes the changed nets
  incrementally and runs antenna passes.
- The driver buffers at global route and in the ECO had skipped every pin
  and net whose name holds a bus index (105 of 300 violating pins on
  route-af).
- The output bus's registers get a clock branch of their own, timed to the
  mean of the registers that take `out_ready` (output setup -0.564 to
  +0.169 ns).
- The memory test bounds the scan hops between FIFO port B's registers and
  the `out_clk` registers like port B's other crossings (13 of route-af's
  memory-test setup misses).
- Register clock pins over 0.16 ns of slew at slow get a leaf buffer in the
  ECO (clock-pin slew 284 to 100 ps at typical).
- The ECO stage runs two rounds, the second on the first's extracted
  parasitics (commit ff8692d; route-ai, at ec6115c, ran one): it cleared
  route-ai's five electrical pins and its three framer paths.

Figures are route-al's (commit ff8692d) unless a row says otherwise.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup -0.590 ns at slow in `func` and `memtest` (19 endpoints, all from `out_ready`); every path from register to register meets at every corner; +1.327 ns at typical, +2.348 ns at fast. The flow's one-corner sessions read the same figures | route-al | ff8692d |
| hold | met in every mode and corner, worst +0.050 ns (func, fast) | route-al | ff8692d |
| output clock 100 MHz, forwarded clock, ring 20 MHz | output setup +0.170 ns at slow, output hold +1.009 ns at fast; `out_ready` setup -0.590 ns; `out_clk` port skew 0.495 ns in `func`, 0.563 ns in `memtest` against 0.5; ring clock meets | route-al | ff8692d |
| slew, capacitance, fanout | sign-off electrical 28 of 28 items pass | route-al | ff8692d |
| about 33,000 standard cells | 34,855 logic cells at sign-off, 44,649 synthesized with synthesis buffers; 50,293 placed cells with tree, spares, diodes and repair | route-al | ff8692d |
| starting core utilization 55% | core 1,428.48 x 1,428.84 um (2.041 mm2), die 2,110 um square; 57.7% at the floorplan, 68.7% after placement, 72.3% at sign-off | route-al | ff8692d |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload | ff8692d |
| insertion delay at most 3.5 ns | own check fails at slow: `out_clk` 4.052 ns at 171 of 281 sinks (the serial tree starts seven buffers late for `out_ready`), `core_clk` 3.641 ns at 94 of 7,826 sinks; fast corner passes | route-al | ff8692d |
| static IR drop at most 1.6% (sign-off limit) | 0.512% (6.1 mV), fed at the ring-to-pad stubs of all four supply pairs | route-al | ff8692d |
| disarmed power at most 15% of peak | 4.7%: standard cells 3.871 mW idle against 83.070 mW peak; sign-off power 110.7 mW on the workload | route-al | ff8692d |
| spare cells 2% of cell area on a regular grid | 2.39% (22,368 um2), 134 groups on an 86.9 um grid; 4 of 160 grid points in the lane channels have no group within one step, so the own check fails | route-al | ff8692d |
| decap in the free rows | 21,055 decap cells (217,779 um2); no row stretch over 20 um without logic or decap | route-al | ff8692d |
| routing on Metal1 to Metal5, antennas, DRC and LVS clean with seal ring and fill | signal routing on Metal2 to Metal5, 3.29 m of wire; 0 router violations; sign-off routing, antenna, DRC and LVS pass | route-al | ff8692d |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 12 runs, `signoff run --only lock,design,bench` | bench 17 of 17 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass, 100% of lines and branches | `make ci-function` |
| mutants (`signoff run --only mutants`) | pass: 27 of 30 caught overall (bar 26), 17 of 20 in control logic (bar 14) | `make ci-function` |
| equivalence of the surviving picker mutant (`tb/picker_tie_proof.sh`, Yosys) | proved; the control mutation on the other comparator input does not prove, as it must not | `make ci-proof` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass on route-af and route-ai, one placement (134 nets round a macro row's end, 140 allowed); fails on damaged copies and on route-n's placement (record "Floorplan check on a bad database") | `make check-floorplan` |
| pad list against the specification's pad plan (`scripts/pad_list.py`) | pass on route-ai's and route-al's final databases; fails on a copy with two pads swapped and on one with a pad removed | `make check-pads` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 5 passed, 0 failed`, exit 0, at commit 6dd835f (later commits change only `README.md`) | `make ci` |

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

## Sign-off of run route-ai

`make signoff` on route-ai ran `signoff run signoff/niihau_cdr.toml -D
flow=build/flow -j 8`, then the floorplan check, the own checks, the
gate-level checks and the hand-off views, each even when an earlier one
failed, and ended with `signoff: 3 passed, 2 failed` (the sign-off run and
the own checks failed). The sign-off run ended:

    SIGNOFF FAIL niihau_cdr (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record check failed because the figures moved beyond its tolerances
from route-af's record: setup -1.492 to -1.015 ns, hold -0.806 to
+0.033 ns, and 1,934 excepted endpoints against 1,902 (the memory-test scan
hops, bounded since). `signoff run signoff/niihau_cdr.toml -D flow=build/flow
--record --out build/signoff_record` on the same database, with route-ai's
misses in `signoff/pending`, then wrote `runs/signoff.csv` and ended:

    SIGNOFF OPEN niihau_cdr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

| check | result on route-ai |
|---|---|
| design, size, structure, placement, bench, antenna, equiv, grid, crossings, coverage, parasitics, corners, routing, power, constrained, sdc, exceptions, macros, ir, gatesim, rtl, drc, lvs, mutants, goals | pass (25); coverage 100% of lines and branches; mutants 90% overall, 85% in control logic; IR drop 0.513%; power 110.7 mW on the workload; 0 router violations, no DRC marker, LVS clean |
| slack | open, 2 of 57 items miss: setup -1.015 ns at slow in func and memtest (21 endpoints, 18 from `out_ready`, 3 in the framer); every hold, output, recovery and removal item passes |
| electrical | open, 12 of 28 items miss: 4 pins over slew at slow (worst 2.772 ns against 2.507) and 1 pin over capacitance at every corner (`rest[17]_reg/Q`, 425.7 fF at slow against 300) |
| clocks | open, 1 of 27 items misses: `out_clk` port skew 0.562 ns at slow in memtest against 0.5 (0.494 ns in func); clock-pin slew 100 ps at typical |
| record | failed against route-af's figures; rewritten from route-ai by the record run |

The project's own checks on the same database:

| own check | result |
|---|---|
| floorplan and scan check | pass (the placement is route-af's: 134 nets round a macro row's end, 140 allowed) |
| insertion delay from each clock pad, every mode and corner | fail at slow: `out_clk` 4.052 ns at 171 of 281 sinks, `core_clk` 3.641 ns at 94 of 7,826 sinks, against 3.5 ns; pass at fast |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (the sign-off clocks check judges 150 ps at the typical corner, above) |
| spares, decap (`layout-targets`) | spares fail: 4 of 160 grid points in the lane channels have no group within one step (2.39%, 134 groups, 86.9 um grid); decap passes |
| memory test through the ring on the final netlist | pass; one macro output bit held at 0 sets that macro's fail bit alone |
| scan shift through all chains on the final database | pass, 8 of 8 chains, 8,092 flops |
| four-state reset check (Icarus) on the final netlist | pass, no control output unknown after reset |
| standard-cell power disarmed against peak | pass, 4.7% (3.871 mW against 83.063 mW at the typical corner), activity on 100% of 172,070 pins |

## Run route-al

Route-al's first ECO round repeated route-ai's to the figure (-1.015 ns, 21
endpoints, in the flow's one-corner sessions); the second inserted one
driver buffer, 9 repair buffers and 11 hold cells and rerouted 51 nets in
12 minutes. Before its sign-off run the pending rows were set to its
expected misses and the electrical row removed, and the run was given
`--record`, since its figures had moved from route-ai's record; it wrote
`runs/signoff.csv` and ended `SIGNOFF OPEN` (above). With that record
committed, `make signoff-run` on the same database passed the record check
too (27 passed; open: slack, clocks). A whole `make signoff` of this commit
with the record in place, from synthesis on, has not been run.

| check | result on route-al |
|---|---|
| design, size, structure, placement, equiv, antenna, grid, bench, crossings, parasitics, electrical, corners, coverage, constrained, sdc, exceptions, power, routing, macros, rtl, gatesim, ir, mutants, drc, lvs, goals | pass (26); electrical 28 of 28 items; IR drop 0.512%; power 110.7 mW on the workload; mutants 90% overall, 85% in control logic; 0 router violations, no DRC marker, LVS clean |
| slack | open, 2 of 57 items miss: setup -0.590 ns at slow in func and memtest (19 endpoints, all from `out_ready`) |
| clocks | open, 1 of 27 items misses: `out_clk` port skew 0.563 ns at slow in memtest (0.495 ns in func); clock-pin slew 100 ps at typical |
| record | not applicable: the run wrote the record |

Own checks, gate-level checks and views on route-al's database: floorplan
check pass; insertion delay fails at slow (`out_clk` 4.052 ns, `core_clk`
3.641 ns); spares fail (4 of 160 grid points), decap passes; memory test
through the ring, scan shift (8 of 8 chains), four-state reset check and
disarmed power (4.7%) pass (`gate-checks: 4 passed, 0 failed`); 15 of 15
views read back. The own checks were started by hand beside the sign-off
run, with the same targets that `make signoff` calls.

## Open items

- `out_ready` setup (route-al -0.590 ns, 19 endpoints; route-ai -1.015 ns). Its pad stands at the
  east edge and its 56 loads, the serializer's `rest` registers, near the
  FIFO macros at the west, 1.2 mm away. The ECO round's scenes read the
  forwarded clock's latency 0.76 ns short of the one-corner sessions (the
  output pads' delay into the board load comes out 1.14 ns there against
  3.42 ns), so the round saw these paths at about -0.25 ns; a second round
  on extracted parasitics reached -0.590 ns (run route-ak). Attempts so far:
  the late serial tree (since route-n), the ECO's driver buffers and setup
  repair (route-ai), a second round (route-ak, then route-al in `make signoff`). A serializer placed near the
  east pads, or the scenes' port delays made to match sign-off's, are the
  next ones.
- The placement's repair still strings `buf_1` cells on long nets (the
  framer's `take_pin` fanout read -0.338 ns on route-ai before the second
  ECO round cleared it). Keeping `buf_1` out of repair (run route-aj) gave a
  worse placement and was not taken.
- `out_clk` port skew 0.563 ns in memtest, and the insertion delay: the late
  serial tree puts `out_clk` at 4.052 ns against 3.5, and `core_clk`'s
  latest sinks, framer buffers of lane 1, at 3.641 ns.
- Spares: four grid points in the lane channels lie in the register rows at
  the SRAM pin edges, where no spare group fits. Moving such groups to the
  nearest free place within a quarter pitch passes the own check on
  route-aj's floorplan, but needs a run from placement on (route-aj was
  stopped for its timing).
- 1,301 SRAM pin nets under 50 um and 653 longer ones carry no diode on
  route-ai and route-al: the pin edges have no free site within 50 um of the pin. The
  sign-off antenna check does not see the SRAMs' inputs, and the stricter
  copy of the kit's antenna deck has not been run on route-al's GDS.
- A core reset just after a FIFO write's macro edge can change port A's
  inputs inside the macro's hold window while the read side still reads that
  row (design review, case W5). Port A's wrapper registers still take the
  core reset; no simulation shows the race.
- The SDF simulations run only with `GATE_SDF=1` and were not run on
  route-ai or route-al. Icarus applies the kit's delays but none of its timing checks,
  and Verilator ignores SDF.
- The arming run's clear-pass disarm lands at the same cycle for every seed.
- The extra rules of the kit's DRC deck are left out of the sign-off run
  (`[decks] extra_rules = false`); they took about two hours on the unrouted
  layout.
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.
- The repair sessions leave out the hold of the ports timed against
  `out_fwd` and the setup of the output bus (`flow/forwarded_hold.tcl`):
  with both corners loaded, or as scenes, the forwarded clock's latency is
  read wrongly; sign-off and the flow's one-corner timing sessions judge
  them.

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
On route-ai's and route-al's databases all 15 read back (`read-back: 15 passed, 0 failed`).

`doc/pads.rst` is the pad list, generated by `scripts/pad_list.py` (`make
pad-list`, checked by `make check-pads`, which passes on route-al's final
database), and `doc/integration.rst` holds the integration notes with
route-al's figures.

The gate-level checks run on route-al's final netlist, the one that sign-off
judged: the scan shift through all 8 chains, the memory test through the
ring (clean and with a damaged macro output) and the four-state reset check
pass at zero delay (`gate-checks`, 4 of 4). The SDF runs (targets
`scan-sim-sdf-slow`, `scan-sim-sdf-fast`, `memtest-sim-sdf-slow` and
`memtest-sim-sdf-fast`, or `make gate-checks GATE_SDF=1`, about 75 minutes)
were not run on route-al: Icarus applies the kit's delays but none of its
timing checks, so these runs cannot judge hold, and Verilator ignores SDF.
On route-n they failed in the scan shift and memory test, as its hold misses
predicted.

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
Release 1.0 is therefore **not signed off**. At that release every miss
stood in `signoff/pending` with its figure, and the table under "Status"
gave route-af's figures (commit 526e243), as did the hand-off views, the pad
list and the integration notes. All of these now follow route-al.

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
stage on the routed database runs two rounds (`ECO_REPAIR=1`, the default;
`ECO_ROUND` timing or drive, `ECO_REPAIR=0` writes the routed database as it
is).
