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

The chip is **not signed off**. Run route-n (commit 6705ec2) is still the
only chip that `make signoff` has built and judged, with **SIGNOFF OPEN** and
every miss in `signoff/pending` (section "Sign-off of run route-n").

Since then the RTL drives every SRAM input from a register in the macro's
wrapper and takes every read straight into one (specification, section "SRAM
wrappers"), because route-n's worst path ran from logic into an SRAM pin over
a detoured wire. The flow at HEAD times every extracted stage as sign-off
does, places those registers and the delay cells for the macros' late input
hold at each macro's pin edge, clocks each SRAM on its own registers' leaf,
splits clock leaves that reach across a macro row, repairs after the tree in
all three modes, and routes antennas again after detailed routing. Run route-w
took the new RTL through global routing: placement met timing, but global
routing ended with 38,324 overflows and 7.0 m of wire against route-n's 60
and 4.3 m, so no chip of the new RTL has been routed in detail yet (records
"Closure of the routed chip" and the runs table). With the 20 um halo back
(route-x) the placer ran out of room, and without the registers fixed at the
pins (route-y) global routing overflowed more (63,585).

Figures below are route-n's unless a row says otherwise.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup -6.137 ns at slow (340 endpoints in func), -0.359 ns at typical; recovery -0.780 ns (46 endpoints); the flow's extraction with both corners loaded: -5.008 ns, TNS -210.3 ns, 253 endpoints. Worst path: `armed_reg` to the SRAMs' `A_MEN` through an `inv_1` into 1.234 pF of wire that detours round the macro rows | route-n | 6705ec2 |
| the same, current RTL and flow at HEAD | placement met (0.000 ns); after the tree -3.757 ns, TNS -194.2 ns (flow session, both corners); global route -31.237 ns with 38,324 overflows, not routed further | route-w | 1de86de |
| hold | sign-off -0.874 ns slow, -0.812 ns fast (BIST scan inputs across clock branches, up to 421 endpoints) | route-n | 6705ec2 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | sign-off: output setup +0.570 ns at slow (`out_data[0]`), output hold +1.024 ns at fast; `out_clk` port skew 0.352 ns in func, 0.501 ns against 0.5 in memtest; `out_ready` read -0.842 ns after the tree on route-l, one corner at a time | route-n, route-l | 6705ec2, 0722969 |
| about 33,000 standard cells | 33,349 logic cells at sign-off, 43,109 synthesized with synthesis buffers; 47,278 placed cells with tree, spares, diodes and decap | route-n | 6705ec2 |
| the same, current RTL | 34,873 logic cells at synthesis (634,614 um2), 1,105 more flops than route-n's RTL for the SRAM wrapper registers | route-w | 1de86de |
| starting core utilization 55% | core 1,428.48 x 1,428.84 um (2.041 mm2), die 2,110 um square; 66.5% after the tree, spares, diodes and decap | route-n | 6705ec2 |
| the same, current RTL in the frozen outline | 57.7% at the floorplan, 68.5% after placement (with 1,960 hold cells at the SRAM pins) | route-w | 1de86de |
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
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass, 100% of lines and branches | `make ci-function` |
| mutants (`signoff run --only mutants`) | pass: 27 of 30 caught overall (bar 26), 17 of 20 in control logic (bar 14) | `make ci-function` |
| equivalence of the surviving picker mutant (`tb/picker_tie_proof.sh`, Yosys) | proved; the control mutation on the other comparator input does not prove, as it must not | `make ci-proof` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass at HEAD (104 nets round a macro row's end, 110 allowed); fails on damaged copies and on route-n's placement (record "Floorplan check on a bad database") | `make check-floorplan` |
| pad list against the specification's pad plan (`scripts/pad_list.py`) | pass on route-n's database; fails on a copy with two pads swapped and on one with a pad removed | `make check-pads` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 5 passed, 0 failed`, exit 0, at commit 8312e49 (later commits change only `README.md` and `runs/`) | `make ci` |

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
| routing | 3 of 6 items miss: 14 checker markers, all Metal4 shorts to `VSS` over lane 1's odd bank; 4 shorts in the trace; the 52 chip ports on the bond pads' TopMetal2 above the Metal5 top layer (listed then as a misfit of the locked limit; the flow at HEAD puts the ports on the pad cells' Metal5 pad pin, which passes on a copy of route-n, and the row is gone) |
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

- No chip of the current RTL has been routed in detail. With the registers
  and hold cells at the SRAM pin edges and a 12 um halo, global routing of
  route-w overflowed 38,324 times with 63% more wire than route-n, and
  setup read -31 ns on the global routes; the placer there ran at 0.84 of
  its free area. With the 20 um halo the placer ran at 0.92 and the tree
  stage's legaliser found no room (route-v). Where the extra wire comes from
  (the register rows along each macro's full width, the crowded pin edges,
  or the clock splits) has not been measured.
- After the tree, route-w still missed setup by 3.757 ns at slow: the
  window sums of lane 1's histogram read the two state banks' registers,
  which now stand along the full 784 um width of each bank, through weak
  gates with long wires. Most of that came from legalising every cell after
  the repair; with the tree's buffers legalised first and the unchanged cells
  locked, the same database reads -2.667 ns (route-z).
- Signal nets that go round a macro row's end: 104 on route-w (the check
  allows 110). Region groups for the global placer and a script that moves
  cells across were tried and did not help (record "Closure of the routed
  chip"); the FIFO read side and the serializer still spill into the lane
  channels.
- route-n's sign-off misses (slack, electrical, clocks, routing, antenna, drc,
  lvs) stand in `signoff/pending` with their figures. Fixes at HEAD that have
  not yet been judged on a routed chip of `make signoff`: the clock leaf
  splits (route-n's 1,269 ps leaves), antenna repair after detailed routing,
  decap ahead of fill, the fill that meets every density rule (0 DRC
  violations on a copy of route-n's GDS), the chip ports on the pads'
  Metal5 pad pin (routing top layer and LVS ports pass on a copy of
  route-n), and the north and south supply pads joined to the core ring
  (drop 0.41% on that copy).
- Metal4 is left open over the SRAMs (closing it made routing worse on
  route-q); route-n's 14 Metal4 shorts were over lane 1's odd bank.
- The routed-database ECO round keeps unchanged fillers in place now, but has
  not run since; `ECO_REPAIR` is 0.
- A core reset just after a FIFO write's macro edge can change port A's
  inputs inside the macro's hold window while the read side still reads that
  row (design review, case W5). Port A's wrapper registers still take the
  core reset; no simulation shows the race.
- The SDF simulations on route-n's netlist fail: the scan shift on 7 of 8
  chains, matching shift-mode hold misses that static timing also reports,
  and the memory test, consistent with memtest-mode hold misses. Icarus
  applies the kit's delays but none of its timing checks; Verilator ignores
  SDF. The zero-delay runs pass.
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
- No release run has been made.
- Global routing of the current RTL overflows with or without the registers
  fixed at the SRAM pins (route-y, 63,585 overflows without them), so the
  added registers and hold cells, the narrower halo or both exhaust the
  routing near the macros; which of them, and by how much, is the next
  question for the floorplan.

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
On route-n's database all 15 read back. `doc/pads.rst` is the pad list,
generated by `scripts/pad_list.py` (`make pad-list`, checked by `make
check-pads`), and `doc/integration.rst` holds the integration notes. The
gate-level simulations run on the final netlist at zero delay in
`gate-checks`; the SDF runs are the targets `scan-sim-sdf-slow`,
`scan-sim-sdf-fast`, `memtest-sim-sdf-slow` and `memtest-sim-sdf-fast`, or
`make gate-checks GATE_SDF=1` (about 75 minutes).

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
