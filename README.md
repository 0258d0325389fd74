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

<img src="runs/release-2.0/route-bm-final.png" width="360" alt="routed chip">

Release 2.0's routed chip, run route-bm, with seal ring space, pad ring and
the eight SRAM macros in their bands (record "Release 2.0: power recovery").

## Status

Release 2.0 (run route-bm, commit a65cbed) is **signed off** and is the chip
to hand on. It is `niihau_cdr` implemented again from its sources to recover
power: 32 leaf clock gates in the pins' elastic buffers and 8 over the SRAM
wrappers' memory-test registers sit below the root gates, and the `core_clk`
tree is grown per region and balanced. Its sources take in the W5 fix, the
locked testbench and the split supply stubs, and two RTL mends: the SRAM
wrappers' `BIST_EN` spacing assertions keep their history in a register that
`rst_n` clears, and FIFO port B masks the output reset while the memory test
runs it on `core_clk` (section "RTL changes", record "RTL mends").

The chip was built twice, each time in a clean clone beside the locked
limits at the pinned eight threads (record "Release 2.0: power recovery").
Run route-bl built it from an empty build folder at commit a3013fe in 54
minutes, and its `make signoff SIGNOFF_RECORD=--record` (at 28192c3, no
stage input changed) passed sign-off, and the release bars, but one own
check: the kit's antenna deck with strict diodes found 10 markers at one
gate, whose 410 um net the router's own check reads at 199.48 of 200.
Commit a65cbed makes the last ECO round put a diode beside every gate pin
within 10% of an antenna ratio. Run route-bm took a copy of route-bl's stage
folder into a clean clone at a65cbed. Every stage before the ECO stage
matched its record and was kept, and the ECO stage and all after it ran
again: its first two rounds came out byte for byte as route-bl's, and the
last put in 21 diodes and routed 25 nets again with no violation. `make
signoff SIGNOFF_RECORD=--record` there ended:

    SIGNOFF PASS niihau_cdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 7 passed, 0 failed

Its `drc` check ran the kit's whole deck with the extra rules (`[decks]
extra_rules = true`, 863 rules, no marker). Then `signoff run
signoff/niihau_cdr.toml --release` in the same clone, whose bars leave the
extra rules out above 10,000 cells, ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 meets every target of the plan but the `core_clk` skew that
`report_clock_skew` reads, which stays at 2.581 ns against 0.5 ns (open
items). Figures are route-bm's, at commit a65cbed:

| release 2.0 target | required | release 2.0 (route-bm) | release 1.3 |
|---|---|---|---|
| standard-cell power on the workload (sign-off `power_mw` less `macro_power_mw` and `pad_power_mw`) | at least 20% below release 1.3 | 42.101 mW, 35.8% below (clock 18.718, sequential 19.714, combinational 3.668); `power_mw` 85.012 | 65.581 mW; `power_mw` 108.49 |
| disarmed standard-cell power (own gate-level estimate, typical corner) | at most 15% of peak | 9.6%: 4.813 mW against 50.090 mW | 5.2%: 4.189 against 81.279 mW |
| setup at slow, every mode | at least +0.100 ns | +0.193 ns (`func` and `memtest`, `u_arm_ctrl.clear_reg` to a leaf gate's enable); `shift` +1.166 ns | +0.034 ns |
| hold, every corner | at least 0 | +0.052 ns (fast) | +0.044 ns |
| `core_clk` skew on timed paths (`report_clock_skew`, `func`) | at most 0.5 ns | **missed**: 2.581 ns setup and 1.895 ns hold at slow, 1.244 and 0.804 ns at fast, each from `u_arm_ctrl.lane_enable_reg` to the lane root gate's clock pin; register arrival spread 0.707 ns at slow | about 1.0 ns; spread 1.48 ns |
| insertion delay from each clock pad, slow | at most 3.5 ns | `core_clk` 1.926 to 2.836 ns, `out_clk` 1.362 to 3.073 ns, `ring_clk` 1.202 to 1.590 ns | 3.274 ns |
| kit's whole DRC deck with its extra rules | no marker | no marker: 863 rules in `make signoff`'s `drc` check; the release bars' 591 rules, no marker | no marker |
| locked limits, locked testbench, scan and memory-test runs on the final netlist | pass | sign-off as above; gate-level checks pass (scan shift 8 of 8 chains, 8,060 flops; memory test clean and damaged; four-state reset check; SDF runs at slow and fast) | pass |

Release 1.3 (commit 46cce88) stays signed off as it was (section "Release
1.3"), and releases 1.1 to 1.3 are rebuilt from their own commits (section
"Rebuilding releases 1.1 to 1.3").

### Releases 1.1 to 1.3

Release 1.3 is release 1.2's chip with the ring-to-pad stubs of the north
and south supply pads redrawn by a metal-only ECO, so that the kit's whole
DRC deck, its extra rules included, finds no marker on the final GDS. Run
route-at's `make signoff`, in a clean clone beside the locked limits,
rebuilt the three levels and ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS niihau_cdr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS niihau_cdr_pad_stub: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 16 passed, 0 failed

The third line is release 1.3's own sign-off, whose `drc` check ran the
kit's whole deck (863 rules) with no marker (section "Release 1.3"). Its
hand-off views were written from its database (`build/stub/flow/views` of
its build folder).
Releases 1.1 and 1.2 stay signed off as they were, and their GDS files carry
the deck's four `Slt.c` markers.

Release 1.1 (commit db8ae1f) was the first release signed off:
`make signoff` in a clean clone beside the locked limits, with an empty build
folder, built run route-ap from synthesis to the GDS and ended

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 5 passed, 0 failed

and the release bars pass on its database (section "Release 1.1"). Route-ap's
final DEF and netlist are byte for byte those of runs route-ao and route-an,
and every sign-off figure equals route-an's, which was the first run signed
off: route-an was built in a clean clone with a copy of route-al's stage
folder (synthesis, floorplan and scan insertion reused since their records
matched), its ECO stage's second and third rounds ran by hand with the recipe
of commit d96b3f4, and `make signoff-run SIGNOFF_RECORD=--record` on its
database wrote `runs/signoff.csv` (commit 6b8a620) and ended `SIGNOFF PASS
niihau_cdr: 28 passed`. Run route-ao repeated it from nothing with `make
signoff` at 6b8a620 (`29 passed`, the lock check not applicable in a clone
without the locked files beside it). Route-at's chip level is route-ap's
again, with the same final DEF and the same figures.

Release 1.2 (commit 8b81f72) is release 1.1 with a metal-only ECO for design
review case W5: run route-ar's `make signoff` ended `SIGNOFF PASS
niihau_cdr_eco: 30 passed` with `frozen`, `equiv` and `rtl` passing, no cell
added or moved, and `signoff: 10 passed, 0 failed` (section "Release 1.2").

What closed the last misses of route-al (record "Closure of the routed chip",
section "The out_ready registers at its pad"):

- The registers that take `out_ready` (the serializer's byte shift register,
  its count, `out_valid`, `next_valid` and the prefetch register) stand in a
  block beside `out_ready`'s pad, fixed before placement
  (`flow/port_registers.py`). On route-al they stood at the FIFO macros,
  1.3 mm away, and `out_ready` missed setup by 0.590 ns; on route-an it meets
  with 0.316 ns to spare. The serial tree needs no late start, and the
  `out_clk` port registers lie within 0.116 ns of their mean (0.563 ns on
  route-al).
- The `core_clk` pad drives the frame and lane gates beside it without the
  tree builder's buffers between, and the edge rows' clock feeds get a
  repeater every 300 um: insertion delay 3.274 ns for `core_clk` and
  2.990 ns for `out_clk` at slow, against 3.5.
- Setup repair after the tree keeps a margin of 0.2 ns, and the ECO stage
  runs a third round on the second's extracted parasitics (the second had
  left one `buf_1` on 2.7 mm of routed wire).
- Spare groups move off taken grid points within a quarter pitch: every grid
  point has a group within one step.

Figures are release 1.1's, run route-ap (`make signoff` at commit db8ae1f
from an empty build folder), unless a row says otherwise. Each equals
route-an's to the last digit. The released chip's figures are in the table
of section "Release 1.3"; they differ from these only where the two ECOs
moved them.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | sign-off: setup met in every mode and corner, worst +0.033 ns at slow (lane 1 histogram window), +2.083 ns at typical, +2.919 ns at fast | route-ap | db8ae1f |
| hold | met in every mode and corner, worst +0.049 ns (fast) | route-ap | db8ae1f |
| output clock 100 MHz, forwarded clock, ring 20 MHz | output setup +1.124 ns at slow, output hold +0.699 ns at fast; `out_ready` setup +0.316 ns; `out_clk` port skew 0.116 ns in `func`, 0.104 ns in `memtest` against 0.5; ring clock meets | route-ap | db8ae1f |
| slew, capacitance, fanout | sign-off electrical 28 of 28 items pass | route-ap | db8ae1f |
| about 33,000 standard cells | 44,649 synthesized with synthesis buffers; 936,770 um2 of cells at sign-off | route-ap | db8ae1f |
| starting core utilization 55% | core 1,428.48 x 1,428.84 um (2.041 mm2), die 2,110 um square; 57.7% at the floorplan, 72.2% at sign-off | route-ap | db8ae1f |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload (route-ap) | db8ae1f |
| insertion delay at most 3.5 ns | own check passes: at slow `core_clk` 1.795 to 3.274 ns, `out_clk` 2.364 to 2.990 ns, `ring_clk` 0.902 to 1.255 ns from the pads' core side; fast passes | route-ap | db8ae1f |
| static IR drop at most 1.6% (sign-off limit) | 0.448% (5.4 mV) on `VDD`, 0.336% on `VSS`, fed at the ring-to-pad stubs of all four supply pairs | route-ap | db8ae1f |
| disarmed power at most 15% of peak | 5.2%: standard cells 4.189 mW idle against 81.279 mW peak; sign-off power 108.5 mW on the workload | route-ap | db8ae1f |
| spare cells 2% of cell area on a regular grid | 2.33% (21,700 um2), 130 groups on a 93.9 um grid; every one of 131 grid points over free core has a group within one step | route-ap | db8ae1f |
| decap in the free rows | 21,383 decap cells (221,792 um2); no row stretch over 20 um without logic or decap | route-ap | db8ae1f |
| routing on Metal1 to Metal5, antennas, DRC and LVS clean with seal ring and fill | signal routing on Metal2 to Metal5, 3.23 m of wire; 0 router violations; sign-off routing, antenna, DRC and LVS pass; the deck's extra rules, which sign-off leaves out at this size, find four `Slt.c` markers on the supply stubs of this GDS (release 1.3 removes them) | route-ap | db8ae1f |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 12 runs, `signoff run --only lock,design,bench` | bench 17 of 17 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass, 100% of lines and branches | `make ci-function` |
| mutants (`signoff run --only mutants`) | pass: 27 of 30 caught overall (bar 26), 17 of 20 in control logic (bar 14) | `make ci-function` |
| W5: core resets loaded just after core clock edges while records stream, with the FIFO macro model's port A hold check (the testbench's resets run, locked since release 2.0) | release 1.2's CI passed lock, design, bench 17 of 17 and coverage on its patched copy of the sources, and the resets run failed on release 1.1's RTL through the check (`A_ADDR changed at 2315648.432 ns, inside the 1.381 ns hold window`), as it must. The RTL on main has the fix and passes the resets run, while a copy with the fix undone fails it through the check at the same edge as release 1.1's RTL (327 s from empty at two jobs, 176 s of it for the RTL's own build and run) | `make ci-function`, `make w5-fault` (CI step `ci-w5-fault`) |
| clear-pass disarm at pass cycles 0, 128 and 255 (`flow/arming.mk`: seeds 233, 161 and 144 of the arming run in an RTL build whose pass monitor reads the arm controller by name) | pass at db8ae1f: each cut lands on its drawn cycle and the run passes; the negative run (load edge one core cycle late at cycle 255, so the pass ends first) fails on the monitor as it must | `make arming-seeds` (CI step `ci-arming`) |
| SRAM wrappers' `bist_enable_after` after a power-up from random state: 64 power-ups with all three clocks running before `rst_n`, then 0x080 and 0x081 (`tests/bist_history_tb.sv`) | pass on the RTL: 52 power-ups pass with the clear pass done, 9 of them with a stale `bist_en` history, 12 left out (a reset net still low when `rst_n` falls, which a two-state model cannot clear); the copy with the old `$past` form fires in exactly the 9 stale power-ups, as it must; commit 5392f19's RTL failed 9 power-ups (record "RTL mends") | `make bist-history` (CI step `ci-bist-history`) |
| `out_reset` during a memory test, in port B's half and in port A's half, status read through the ring (`tests/port_b_reset_tb.sv`) | pass on the RTL: `test_done` 1, every fail bit 0 in both runs; the copy with port B's registers back on the output reset ends with F0 and F1 set, as it must, as commit 5392f19's RTL did | `make port-b-reset` (CI step `ci-port-b-reset`) |
| equivalence of the surviving picker mutant (`tb/picker_tie_proof.sh`, Yosys) | proved; the control mutation on the other comparator input does not prove, as it must not | `make ci-proof` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass on route-an (116 nets round a macro row's end, 140 allowed then) and on route-af; on release 2.0's route-bg 146 nets, 150 allowed since commit bb7ec0a (its west passages take no logic, and it routed with no overflow and no router violation); fails on damaged copies and on route-n's placement (record "Floorplan check on a bad database") | `make check-floorplan` |
| pad list against the specification's pad plan (`scripts/pad_list.py`) | pass on route-an's final database (64 pads as planned); fails on a copy with two pads swapped and on one with a pad removed | `make check-pads` |
| strict antenna deck on the final GDS (`scripts/antenna_strict.sh`: the kit's antenna deck with the diode edits of the sign-off help, generated at run time) | pass on route-an's GDS, no marker in 31 rules (26 minutes at four threads); no marker either on route-al's GDS (run by hand with the same edits before the target existed); fails on `tests/antenna_bad.py`'s gate under a 100 um Metal1 plate (7 markers) | `make antenna-strict` |
| CI from a clean clone with an empty HOME (`.ci/run`) | `ci: 14 passed, 0 failed`, exit 0, in 453 s at commit 4c3a9bf, alone on the machine (flow group 304 s and the early sign-off 48 s, sign-off checks 365 s and the W5 run 85 s, the third group 403 s in turn), and in 421 s at commit 28192c3 beside a sign-off run; before the two mends' checks, `ci: 12 passed, 0 failed` in 1,317 s at commit dd45c64 (with a detailed route of eight threads running beside it for the whole run); in 959 s at commit 21cbdb2 (with an ECO stage of eight threads and a sign-off drop analysis beside it); in 1,037 s at commit 45e7df3 (with an ECO round of eight threads beside it); before, in 1,052 s (17.5 minutes) at commit 69424fc, alone on the machine, with its three groups side by side: flow group 722 s and the early sign-off after it (104 s), sign-off checks 722 s and the W5 negative run after them (322 s), the third group (model, proof, arming seeds, leaf gate checks) 918 s in turn. At 5b5ffd4, with the W5 run in the third group, it passed in 1,168 s, and the same steps took about a third longer than at d23e079 (880 s) and 77ffb0a (776 s); the flow's steps that CI runs did not change between them. Release 1.3's CI (46cce88) took 781 s | `make ci` |

The testbench's runs are `workload`, `tracking`, `wrap`, `threshold`,
`ring`, `arming` (disarm, re-arm, and a disarm during the 256-cycle clear
pass at a pass cycle drawn from the seed: cycle 158 for the sign-off bench's
seed 1), `overflow` (random backpressure, then an overflow directed at each of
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
(open in release 1.1, fixed in release 1.2 by a metal-only ECO with a test
that fails on the frozen RTL).

Release 2.0's RTL adds the leaf clock gates (section "Release 2.0") and two
mends (record "RTL mends"). The SRAM wrappers' `bist_enable_after`
assertions took `$past` on their gated clocks, whose history `disable iff`
does not clear, so after a power-up from random state they compared the first
lane edges of the clear pass with samples from before `rst_n`. The history is
now a register that the reset clears, which synthesis removes. FIFO port B's
registers took the output reset while the memory test runs them on
`core_clk`, so an `out_reset` in port B's half of a test failed both FIFO
macros. The output reset now reaches them through `u_core.u_port_b_reset`,
an OR with the port B clock select, which masks it for the test.

## Sign-off of run route-an

Route-an's sign-off ran in its clean clone as `make signoff-run
SIGNOFF_RECORD=--record`, that is `signoff run signoff/niihau_cdr.toml -D
flow=build/flow -j 8 --record`, with no pending row. It wrote
`runs/signoff.csv` and ended `SIGNOFF PASS niihau_cdr: 28 passed` (above);
the record check does not apply to the run that writes the record.

| check | result on route-an |
|---|---|
| design, size, placement, structure, antenna, crossings, equiv, coverage, bench, grid, electrical, parasitics, slack, corners, constrained, clocks, sdc, exceptions, routing, macros, power, ir, rtl, gatesim, drc, mutants, lvs, goals | pass (28) |
| slack | 57 of 57 items: setup +0.033 ns at slow (`func`, `memtest`), +2.311 ns in `shift`; hold +0.049 ns at fast; output setup +1.124 ns, output hold +0.699 ns; recovery +0.635 ns, removal +0.836 ns |
| clocks | `out_clk` port skew 0.116 ns at slow (69 port registers, limit 0.5), ring 0.185 ns, `core_clk` scan ports 0.872 ns in `shift` (limit 1.5); clock-pin slew 105 ps at typical (limit 150) |
| electrical | 28 of 28 items, no pin over slew, capacitance or fanout apart from the 11 pad pins that face the board |
| ir, power | IR drop 0.448% on `VDD`, 0.336% on `VSS`; 108.5 mW on the workload |
| mutants | 90% overall, 85% in control logic |
| drc, lvs, routing, antenna | no DRC marker outside the kit's cells (the deck's extra rules not run), LVS clean, 0 router violations, no antenna violation |

The project's own checks on the same database, each as its own `make` target
in the same clone:

| own check | result on route-an |
|---|---|
| floorplan and scan check | pass (116 nets round a macro row's end, 140 allowed) |
| insertion delay from each clock pad, every mode and corner | pass: at slow `core_clk` 3.274 ns, `out_clk` 2.990 ns, `ring_clk` 1.255 ns at most; at fast 1.468, 1.305 and 0.514 ns |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (the sign-off clocks check judges 150 ps at the typical corner, above) |
| spares, decap (`layout-targets`) | pass: 2.33%, 130 groups on a 93.9 um grid, 0 of 131 grid points without a group within one step; no row stretch over 20 um without logic or decap |
| memory test through the ring on the final netlist | pass; one macro output bit held at 0 sets that macro's fail bit alone |
| scan shift through all chains on the final database | pass, 8 of 8 chains, 8,092 flops |
| four-state reset check (Icarus) on the final netlist | pass, no control output unknown after reset |
| standard-cell power disarmed against peak | pass, 5.2% (4.189 mW against 81.279 mW at the typical corner), activity on 100% of 172,138 pins |
| pad list | pass, 64 pads as planned |
| hand-off views | 15 of 15 read back |

The flow's own one-corner sessions read route-an's final database as
sign-off does: every setup and hold check met in every mode and corner, and
no internal pin over a limit.

Before route-an, route-ai (commit ec6115c) and route-al (ff8692d) were judged
`SIGNOFF OPEN` with `out_ready`'s setup (-1.015 and -0.590 ns) and the
memory-test `out_clk` port skew (0.562 and 0.563 ns) open; their sign-off
tables are in the record "Closure of the routed chip".

## Open items

Release 2.0 (route-bm) passes sign-off and every own check of `make
signoff`. What remains open, weak or unmeasured:

- `report_clock_skew` for `core_clk` is 2.581 ns (setup) and 1.895 ns (hold)
  at slow on route-bm, against release 2.0's target of 0.5 ns, from
  `u_arm_ctrl.lane_enable_reg` to the lane root gate's clock pin; `make
  clock-stages` fails on it. A clock gate's enable check is timed against
  the gate's own clock, so while the root gates stand beside the pad this
  figure stays near the root branches' insertion delay (2.482 ns at the
  tree stage). Three tree structures (the builder's tree below the leaf
  gates, trees per band, trees per region) brought the register spread down
  but not this hop. A copy of each root gate at the foot of its tree, next
  to the registers it gates, with the same enable (gate cloning), would put
  the gate's clock pin within a leaf stage of its enable register; that
  changes the netlist below the root gates and has not been tried. The
  register arrival spread is 0.707 ns at slow, from the framer's `take_pin`
  registers, which are clocked early on purpose, to the latest buffer bits,
  and the own check fails on it too against 0.5 ns.
- The setup margin (+0.193 ns at slow) is set by a clock gate's enable,
  `u_arm_ctrl.clear_reg` to lane 1's pin 6 leaf gate, which loses 1.2 ns to
  the tree below the gate and passes `buf_1` repeaters of the placement's
  repair. The ECO rounds stop at zero slack.
- The power-up check (`make bist-history`) leaves out the power-ups in
  which a reset net is still low when `rst_n` falls (12 of 64), since a
  two-state model clears no flop behind a stopped clock there, and it
  reaches a stale `bist_en` history only in power-ups with one lane edge
  before `rst_n`. Neither check reaches the FIFO wrappers' histories. The
  port A run of `make port-b-reset` passes on the unmended RTL too. A core
  reset during a memory test with `out_reset` held was not simulated.
- An ECO round of over 1,000 changed nets is routed whole
  (`ECO_FULL_ROUTE_NETS`). No database has needed it yet; on a trial round
  of route-bh (3,724 nets) that whole route stood at 41 to 146 violations
  over its fifth to seventeenth passes and was stopped.
- The ECO rounds estimate the nets that they change from placement, so a
  repair's cell whose routed wire detours reads better than it is. The
  rounds' electrical and setup repairs use no `buf_1`, `buf_2` or delay
  cell; the estimate itself is unchanged.
- The tree stage and the global route repeat exactly (two builds of
  route-bi), and so do the first two ECO rounds (route-bl and route-bm);
  the detailed route was not built twice.
- The last ECO round's diode scan reads the router's antenna check net by
  net (781 s), and its 10% margin rests on one net: the strict deck read
  200.05 where the router read 199.48 of 200. The strict deck passes on
  route-bm, but a net whose two readings differ by more than 10% would pass
  the scan unseen.
- Route-bm's build folder was not empty: it kept route-bl's stages before
  the ECO stage, whose records matched. Route-bl built those stages from an
  empty folder.
- The memory-test gates' own checks were written with their RTL, not apart
  from it as the buffer gates' were.

- Release 1.3's setup margin: its worst path (a lane 1 histogram window
  register) has 33 ps at the slow corner beyond the specification's
  uncertainty and derate.
- The global route's repair leaves nets that run round a macro row's end
  (the framer's `take_pin` paths read -3.473 ns there on route-an); the ECO
  rounds buffer them after detailed routing. The floorplan check allows 140
  such nets and counts 116.
- The repair sessions leave out the hold of the ports timed against
  `out_fwd` and the setup of the output bus (`flow/forwarded_hold.tcl`):
  with both corners loaded, or as scenes, the forwarded clock's latency is
  read wrongly (the ECO's scenes read it 0.76 ns short); sign-off and the
  flow's one-corner timing sessions judge them, and on route-an they meet
  with 0.316 ns (`out_ready`) and 1.124 ns (output bus) to spare.
- The placement's repair still strings `buf_1` cells on long nets. Keeping
  `buf_1` out of repair (run route-aj) gave a worse placement and was not
  taken.
- The sign-off antenna check leaves out the inputs of the bond pads and the
  output pads, whose LEF gives no gate area. The stricter deck (`make
  antenna-strict`), part of `make signoff` since release 2.0, finds no
  marker on route-bm's GDS, nor on route-an's, route-al's or route-ap's; on
  route-bl it found 10 at one gate, before the last ECO round's diodes.
- Release 1.1 keeps design review case W5: a core reset just after a FIFO
  write's macro edge can change port A's inputs inside the macro's hold
  window while the read side still reads that row. Release 1.2 fixes it by
  the ECO.
- The functional ECO takes 0.47 ns of recovery margin at the slow corner
  (+0.168 ns left on route-ar, +0.185 ns on route-at's rebuild, at the port
  A registers behind the FIFO reset's tree and the spare buffers) and 5 ps of hold margin at the fast corner (+0.044 ns, a scan
  connection in lane 1's odd state wrapper).
- Through the port A registers' clear arcs, the FIFO reset reaches
  `A_MEN` 2.676 ns after the next edge's setup time at the slow corner
  (release 1.2's `flow/eco_paths.tcl` reports it and does not hold it to
  zero). That happens only when the FIFO reset falls with the frame clock
  running (an output reset), and the FIFO is empty after that reset, so a
  row written on that edge is written again before it is read. Sign-off does not time clear
  arcs.
- The W5 test is a zero-delay check in the testbench's macro model: it
  watches `A_MEN`, `A_WEN`, `A_ADDR` and `A_DIN` at access edges only, not
  port B (which the output reset discards anyway) nor the BIST pins. On
  release 1.1's RTL a run fails unless no reset of the 57 near an edge lands
  after a write, a chance of about 0.7% per seed. `make w5-fault` (CI step
  `ci-w5-fault`) runs seed 1 on a copy of the RTL with port A's registers
  back on the core reset, which must stop on the check, and on the RTL,
  which must pass. It runs that one seed only, so a change that moves the
  resets off the writes makes the target fail, not pass unseen.
- Release 1.2 was built from a copy of release 1.1's stage folder, not an
  empty one; the stage records of the frozen design matched and nothing of
  it was rebuilt. The ECO's own steps all ran. Release 1.3's stage folder was
  built from empty, in its clone at commit a0a61f4 before the fast-forward to
  the release commit, and one stage record was put back after a stopped
  first start (section "Release 1.3").
- Release 1.3's GDS finish draws the fill of the whole die again. Its fill
  on Metal2 to Metal5 differs from release 1.2's in 348 polygons of the XOR,
  away from the stubs, although the metal under it did not change, so the
  ECO as made changes four fill masks more than it needs to. The cause was
  not traced; the same finish of the same stream repeats exactly.
- The feed currents of the stubs are the drop analysis's shares with ideal
  sources on a square of each stub, not a measured split between the pads,
  and the current through the `VSS` stubs' cut arrays was not read on its
  own. Current density is no sign-off check; the record's table is the only
  look at it.
- In release 1.2's run the own spare check counted spare cells by name, so
  the 14 buffers in use were among its 2.33%. Since release 1.3 the check
  counts a spare only while its inputs are tied off and its outputs have no
  load (2.31% on release 1.2's and release 1.3's databases). It does not look
  at a spare's clock pin, so a spare flop whose clock alone was taken into
  use would still count, and a spare whose input floats counts as used.
- The GDS files of releases 1.1 and 1.2 carry four `Slt.c` markers of the
  kit's extra DRC rules (no top metal wider than 30 um without a slit), on
  the 40 um ring-to-pad stubs of the north and south supply pads. Release 1.3
  redraws those stubs and its sign-off runs the whole deck.
- The functional ECO's script (`flow/fifo_reset_eco.tcl`, release 1.2) does
  not repeat exactly: it orders the port A registers by their x position,
  and registers with the same x keep the order of their database handles,
  which follow memory addresses. Rebuilt in release 1.3's run, it put other
  registers into some runs of seven (the same 14 spare buffers and 73 nets),
  so release 1.3 stands on a database that differs from route-ar's in a few
  of the ECO's wires. The script stays as it is in release 1.2's commit.
- Release 1.1's testbench has two faults that the W5 sequence exposed and
  that only release 1.2's patched bench mends: a core clock that the bench
  stops comes back half a period off its grid of rising edges, so phase
  placements after a stop count from falling edges, and the resets run plans
  its ring load edges a ring period earlier than the ring host can place
  them (18 of its loads came 0.9 to 22 ns late and printed the wrong phase).
- The SDF runs reduce each cell's conditional arcs to its plain arc, since
  Icarus reads no `COND`, and apply no timing check, so a path that misses
  shows only as a wrong bit. `make signoff` runs them (`GATE_SDF=1`, about
  40 minutes in four jobs).
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.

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
The views to hand on are release 2.0's, written from route-bm's final
database into `build/flow/views` by its `make signoff`, where all 15 read
back (`read-back: 15 passed, 0 failed`), as on release 1.3's, route-ap's and
route-an's.

`doc/pads.rst` is the pad list, generated by `scripts/pad_list.py` (`make
pad-list`, checked by `make check-pads`, which passes on route-bm's final
database: 64 pads as planned), and `doc/integration.rst` holds the
integration notes with route-an's figures, which route-ap gives again.

The gate-level checks run on the final netlist, the one that sign-off
judged: the scan shift through all 8 chains, the memory test through the
ring (clean and with a damaged macro output), the four-state reset check and
the disarmed power estimate pass at zero delay (`gate-checks`, on route-bm
and, without the power estimate, on route-ap). The SDF runs
(targets `scan-sim-sdf-slow`, `scan-sim-sdf-fast`, `memtest-sim-sdf-slow` and
`memtest-sim-sdf-fast`, or `make gate-checks GATE_SDF=1`) pass on route-bm's
database and views, and on route-ap's since commit bba920f (section "Release
1.1"). Icarus
applies the kit's delays but none of its timing checks, so these runs cannot
judge hold, and Verilator ignores SDF. On route-n they failed in the scan
shift and the memory test; the record of that run reads the failures as its
hold misses, and whether the SDF errors found on route-ap also stood behind
them was not checked.

## Release 2.0

Release 2.0 recovers power: every register under a root gate of release 1.3
is clocked in every cycle, while most of them load far less often. The
reason for each change is the power table of release 1.3's sign-off run
(record "Release 1.3 power by unit and register group"): of 65.581 mW of
standard-cell power on the workload, 44.2% is clock tree and 50.1% registers,
the pins' elastic buffers are the largest group (10.90 mW, plus 6.23 mW in
their leaf clock buffers) and are written in one cycle of 16, and the 834
memory-test registers (3.55 mW) never toggle on the workload.

What changed (specification, sections "Leaf clock gates" and "Clock trees"):

| change | result | run |
|---|---|---|
| a leaf gate in each pin's elastic buffer (32), enable `write \| take \| clear \| disarm`, test enable `scan_en`, assertion `closed_gate_holds` | locked bench 12 of 12 runs, throughput 100%, 0 lost bits; duty 7.48% to 7.99% against 8.33% planned on the workload; the assertion fires on a copy without the take term (review case P1) | gating-checks |
| a leaf gate over each SRAM wrapper's memory-test registers (8), enable `bist_active \| test_start` | closed over the whole workload, open in the memory test while its collar is busy plus two edges; assertions `closed_gate_holds` and `idle_holds` fire on their fault copies | gating-checks |
| `core_clk` trees per region between and beside the macro rows, fed from hubs in the east column, balanced by `sg13g2_buf_4` chains; windows legalised by the flow's own row-shift legaliser | tree stage and global route repeat byte for byte (two builds of route-bi) | route-bi |
| 8% of each lane channel's rows held free during global placement; ECO repairs without `buf_1`, `buf_2` or delay cells outside the hold repair | route-bj's, route-bl's and route-bm's ECO rounds converge with no router violation | route-bj, route-bm |
| W5 fix in the RTL, locked testbench in `tb/` | the resets run passes on the RTL and stops on the hold check on a copy without the fix (`make w5-fault`) | w5-fault |
| split supply stubs drawn by `flow/pdn.tcl` | on release 1.3's macro database the stubs and their cut arrays equal release 1.3's released ones shape for shape; route-bm's whole-deck DRC below | route-bm |
| the SRAM wrappers' `bist_en` history in a register, FIFO port B's output reset masked in the memory test | `make bist-history` and `make port-b-reset` pass, and fail on commit 5392f19's RTL and on the fault copies | record "RTL mends" |

### The release runs

Route-bl's stages from an empty build folder at the pinned eight threads,
slow corner, `func`; route-bm ran the ECO stage again (record "Release 2.0:
power recovery"):

| stage | result |
|---|---|
| synthesis | 44,477 standard cells with synthesis buffers, 8,201 flip-flops |
| placement, clock tree | setup and hold met |
| global route | -0.185 ns on 13 endpoints after the driver buffers, met after the repair; no overflow; 4.269 m |
| detailed route (1,335 s) | no violation; extracted, setup -0.362 ns on one endpoint, hold -0.093 ns in `shift` at fast |
| ECO rounds 1 and 2 | 99 and 32 nets routed again, each with no violation; setup and hold met after the first; byte for byte the same in route-bl and route-bm |
| ECO round 3 | route-bl: nothing to repair; route-bm: 21 diodes, 25 nets routed again, no violation after the fourth pass |

Sign-off (`make signoff`) on route-bm's final database:

| check | result on route-bm |
|---|---|
| lock, design, size, structure, placement, bench, antenna, crossings, grid, equiv, coverage, parasitics, electrical, corners, slack, routing, macros, power, constrained, clocks, sdc, exceptions, ir, gatesim, rtl, lvs, mutants, drc, goals | pass (29); `record` wrote `runs/signoff.csv` |
| slack | 57 of 57 items: setup +0.193 ns at slow (`func`, `memtest`), +1.166 ns in `shift`; hold +0.052 ns at fast |
| clocks | 27 of 27 items; `out_clk` port skew 0.363 ns (limit 0.5); clock-pin slew 78 ps at typical (limit 150) |
| power, ir | 85.012 mW on the workload, standard cells 42.101 mW; static drop 0.289% (3.47 mV) on `VDD`, 0.252% on `VSS` (limit 1.6%) |
| crossings | 14 of 14 items; in `memtest` no crossing runs from the output domain's reset into port B's registers |
| drc, lvs | the kit's whole deck, 863 rules with the extra rules, no marker outside the kit's cells (3,246 s); LVS clean |
| cells, wire | 943,112 um2 of cells, 3.175 m of wire, 44,529 synthesized cells |

Route-bl's sign-off read the same but for setup +0.198 ns, hold +0.050 ns,
942,955 um2 of cells and 3.174 m of wire, and ended `SIGNOFF PASS
niihau_cdr: 29 passed`, with the release bars' `SIGNOFF PASS niihau_cdr: 30
passed`.

The project's own checks in the same `make signoff`:

| own check | result on route-bm |
|---|---|
| floorplan and scan check | pass |
| insertion delay from each clock pad, every mode and corner | pass: at slow `core_clk` 2.836 ns, `out_clk` 3.073 ns, `ring_clk` 1.590 ns at most; at fast 1.238, 1.342 and 0.680 ns |
| clock-pin slew | nothing to judge: no SDC of any mode sets a clock-path transition limit (the sign-off clocks check judges 150 ps at the typical corner) |
| spares, decap (`layout-targets`) | pass |
| hand-off views | 15 of 15 read back |
| gate-level checks (`GATE_SDF=1`) | pass: scan shift 8 of 8 chains (8,060 flops), memory test through the ring clean and with F1's `B_DOUT[5]` held at 0 (fail bit 7 alone), four-state reset check, disarmed power 9.6% of peak, and the scan and memory-test SDF runs at slow and fast |
| spare check's fault run | fails on the copy as it must |
| strict antenna deck on the GDS | pass: 31 rules, no marker (on route-bl 10 markers at `_45807_/B1`, whose net the last round now gives a diode) |

`make clock-stages` on the final database with its extracted parasitics
(not part of `make signoff`) reads the register arrival spread and
`report_clock_skew`, and fails on both against 0.5 ns: `core_clk` spreads
0.707 ns at slow over 7,782 register clock pins (2.129 ns at
`u_framer.take_pin[2]_reg` to 2.836 ns at a buffer bit of lane 0's pin 11),
and `report_clock_skew` reads 2.581 ns (setup) from
`u_arm_ctrl.lane_enable_reg` to the lane root gate's clock pin. At the tree
stage, on the placement estimate, the same report reads 2.482 ns (setup) and
1.803 ns (hold) over a register spread of 0.564 ns.

How the flow got there, run by run from route-av, is in the record "Release
2.0 trials".

## Release 1.3

Release 1.3 is release 1.2's chip with a second late fix, made as a
metal-only ECO on the signed block. The kit's DRC deck with its extra rules,
which the sign-off run and the release bars leave out on a design of over
10,000 cells, found four `Slt.c` markers (no TopMetal1 or TopMetal2 wider
than 30 um without a slit) on release 1.1's GDS, one on each 40 um
ring-to-pad stub of the north and south supply pads. Release 1.1's and 1.2's
RTL and scripts stay as they are. `flow/pad_stub_eco.tcl` runs on release
1.2's final database, finds by query the supply stubs over a supply pad's pin
that are wider than 30 um, and redraws each as two stubs side by side over
the same pin at the layer's spacing, each with its own TopVia2 array onto the
ring where the stub had one. The GDS is streamed again with seal ring and
fill. `signoff/niihau_cdr_pad_stub.toml` (generated by `scripts/eco_config.py`
with the functional ECO's configuration) has the same locked limits, the
functional ECO's sources and synthesis, the new stubs' feed points, `[decks]
extra_rules = true`, a `[frozen]` table on release 1.2's final database that
also keeps `netlist` and `logic`, and goals of no cell added, removed, moved
or resized and at most two nets rerouted (`VDD` and `VSS`). The run record is
"Supply-stub ECO: the kit's whole deck on the final GDS".

Run route-at made the release in a clean clone beside the locked limits
(`LOCK PASS`) with the pinned thread counts. Its build folder started empty:
the clone was made at commit a0a61f4 and `make` built the chip and the
functional ECO there from synthesis on (the chip's stage records and final
DEF equal route-ap's). The clone was then fast-forwarded to the release
commit, whose stage inputs are the same, and `make signoff
PAD_STUB_RECORD=--record` built the chip's GDS and the supply-stub ECO and
ran every step of the three levels side by side. A first start at commit
2b7040d was stopped within a minute, in global placement, before it wrote any
stage: two new settings named `SPARE_FAULT_*` had changed the global
placement stage's record. They were renamed (46cce88), and the record file
was put back with its old content and date. The run ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS niihau_cdr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS niihau_cdr_pad_stub: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 16 passed, 0 failed

The three levels ran side by side once the stages were built; `make
signoff` took 8,479 s in all (2 hours 21 minutes), the chip's GDS finish and
the supply-stub ECO's stages included:

| level | steps (seconds) |
|---|---|
| chip | sign-off 4,179 (three jobs), floorplan check 10, own checks 215, gate-level checks 1,416, views 348 |
| functional ECO | configuration check 1, sign-off 4,201 (three jobs), own checks 221, views 285, gate-level checks 1,464 |
| supply-stub ECO | configuration check 1, sign-off 6,522 (eight jobs), own checks 278, views 169, gate-level checks 860, spare check's fault run 15 |

The supply-stub ECO's sign-off wrote its rows of `runs/signoff.csv` (copied
into the repository from that clone). Its `drc` check ran the kit's whole
deck:

    PASS  drc          3 of 3 items passed, 6504 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 863 KLayout rules, density

that is the 591 rules of the sign-off run without the extra rules and 272
more, with no marker outside the kit's cells. As in every run, the 725
markers where the kit's bond pads meet their I/O cells (`Pad.fR`) lie inside
the kit's cells and are not counted.

The release bars leave the extra rules out above 10,000 cells, so the
`--release` run in the same clone (`signoff run
signoff/niihau_cdr_pad_stub.toml -D flow=build/flow -D eco=build/eco -D
stub=build/stub --release`) ran the 591 rules without them, and the whole
deck was judged by the `make signoff` run above. It ended (drc: `ran 591
KLayout rules, density`, with the note `the kit's extra rules were not run:
this is a release of over 10,000 cells`):

    SIGNOFF PASS niihau_cdr_pad_stub: 31 passed; not applicable: rebuilt, levels, faults

| ECO figure | route-at |
|---|---|
| stubs redrawn | 4: `VDD` on TopMetal2 (south, north), 40 um each as 2 x 19.00 um, 2.00 um apart; `VSS` on TopMetal1 (south, north), 40 um each as 2 x 19.18 um, 1.64 um apart, each piece with its own TopVia2 array onto the ring |
| `cells_added`, `cells_removed`, `cells_moved`, `cells_resized` | 0, 0, 0, 0 |
| `nets_rerouted` (sign-off) | 2 (`VDD`, `VSS`) |
| `frozen` | 9 of 9: base layers, placement, ports, pins, pin order, outline, clock tree, netlist and logic unchanged |
| GDS against release 1.2's (XOR of every layer, same run) | TopMetal1, TopVia2 and TopMetal2 differ at the four stubs only; the fill of Metal2 to Metal5 differs in 348 polygons of the XOR, spread over the die, because the finish draws the fill of the whole die again (run record, section "The fill"); 48 of 55 layers are equal |
| feed current at 1.25 times peak, densest stub | 11.17 mA, 0.59 mA per um (limit 16 on TopMetal2); 0.43 mA per um before |

The own spare check (`layout-targets`) now counts a spare only while every
input is tied off and no output has a load, so the 14 buffers that the
functional ECO took into use no longer count. It reads 1,690 spares free and
0 taken into use (2.33%) on the chip's database, and 1,676 free and 14 taken
into use (2.31%) on release 1.2's (route-ar's, and route-at's rebuild) and on
release 1.3's. The fault run of `make signoff` takes 60 more spares into use
in a copy of release 1.3's database and passes only because the check then
fails:

    spare-check-fault: after: 1616 spare cells free (spare_*, ties aside), 74 taken into use, 18590 um2 of 931869 um2 standard-cell area, 1.99 %
    spare-check-fault: after: FAIL spare area 1.99 % is under 2 %
    spare-check-fault: layout-targets fails on the spare area of the edited copy as it must

The released chip, release 1.3 on route-at's database (sign-off of
`niihau_cdr_pad_stub` unless a row says otherwise):

| target (specification) | measured | where the ECOs moved it |
|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | setup met in every mode and corner, worst +0.034 ns at slow (lane 1 histogram window) | +0.033 ns in release 1.1 |
| hold | met in every mode and corner, worst +0.044 ns (fast, a scan connection in lane 1's odd state wrapper) | +0.049 ns in release 1.1 |
| recovery and removal | recovery +0.185 ns at slow (core chip-reset synchronizer to `u_fifo_lo.macro_a_din_q[2]_reg`), removal +0.323 ns at fast | recovery +0.635 ns in release 1.1, +0.168 ns in release 1.2 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | clocks 27 of 27 and slack 57 of 57 items pass; output setup +1.124 ns at slow, output hold +0.699 ns at fast | unchanged |
| slew, capacitance, fanout | electrical 28 of 28 items pass | unchanged |
| about 33,000 standard cells | 44,649 synthesized; 936,773 um2 of cells, 72.2% of the core | unchanged |
| static IR drop at most 1.6% | 0.455% (5.45 mV) on `VDD`, 0.338% on `VSS`, fed at both stubs of each north and south pad | 0.448% and 0.336% with one stub a pad |
| power | 108.49 mW on the workload | unchanged |
| insertion delay at most 3.5 ns | own check passes, as in release 1.1 | unchanged |
| spares 2% of cell area on a grid | 2.31%: 1,676 spare cells free, 14 taken into use by the functional ECO; 130 groups, every one of 131 grid points covered | 2.33% in release 1.1 |
| routing, antennas, DRC, LVS clean with seal ring and fill | 0 router violations; sign-off routing, antenna and LVS pass; DRC passes on the kit's whole deck (863 rules, no marker); `make antenna-strict` on the GDS, run beside `make signoff`: 31 rules, 0 markers | the four `Slt.c` markers of releases 1.1 and 1.2 removed |
| gate-level checks, hand-off views | zero delay 4 of 4 on the final netlist (scan shift through 8 chains, memory test clean and with a damaged macro, four-state reset check, disarmed power); views 15 of 15 read back from `build/stub/flow/views`; the SDF runs were not run on this database | |

The functional ECO's level in route-at is a rebuild of release 1.2 by its
own script, which does not repeat exactly (section "Open items"): the same
14 spare buffers and 73 nets, with some registers in other runs of seven,
setup +0.034476 ns and hold +0.043878 ns against route-ar's +0.034492 and
+0.043882 ns.

## Release 1.2

Release 1.2 is release 1.1's chip with one late fix, made as a functional ECO
on the signed block (design review case W5). Each FIFO wrapper's port A
registers (`macro_a_men_q`, `macro_a_wen_q`, `macro_a_addr_q`,
`macro_a_din_q`) took the core reset, which a soft core reset asserts at any
point of the core cycle; just after a write's macro edge it changed port A's
inputs inside the macro's hold window while port B still read that row. They
now take the FIFO's core-side reset, which asserts on a core clock edge. The
frozen design's RTL and scripts stay as release 1.1 has them. The RTL and
bench change is a patch in `eco/`, which `make` applies to a copy of the
sources (`build/eco/src`); the ECO synthesises that copy for `equiv`, and the
layout change is `flow/fifo_reset_eco.tcl`, a metal-only script on the
frozen final database that drives the 84 reset pins from 14 spare buffers of
12 spare groups, untied from their tie cells, and reroutes only the nets it
touches. `signoff/niihau_cdr_eco.toml` (generated from
`signoff/niihau_cdr.toml` by `scripts/eco_config.py`) has the same locked
limits and settings, the patched copy's design description, a `[frozen]`
table on the frozen final database and the ECO's goals. The run record is
"Functional ECO: FIFO port A on the FIFO reset".

Run route-ar made the release in a clean clone of commit 8b81f72 beside the
locked limits, with the pinned thread counts. Its build folder was a copy of
release 1.1's (route-ap's) stage folder: every stage record of the frozen
design matched, so `make` rebuilt none of the frozen design, and `make
signoff FIFO_ECO_RECORD=--record` ran every step of both, the frozen
design's and then the ECO's (the patched copy, the ECO's synthesis, the
metal-only script, extraction, timing, GDS, the ECO's sign-off, own checks,
views and gate-level checks). The ECO's sign-off run wrote the new
configuration's rows of `runs/signoff.csv` (copied into the repository from
that clone). It ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS niihau_cdr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 10 passed, 0 failed

The first line is the frozen design's sign-off, the second the ECO's, whose
`frozen`, `equiv`, `rtl` and `goals` checks pass. Then, in the same clone,
`signoff run signoff/niihau_cdr_eco.toml -D flow=build/flow -D eco=build/eco
--release` ended:

    SIGNOFF PASS niihau_cdr_eco: 31 passed; not applicable: rebuilt, levels, faults

| ECO figure | route-ar |
|---|---|
| `cells_added`, `cells_removed`, `cells_moved`, `cells_resized` | 0, 0, 0, 0 |
| `nets_rerouted` (sign-off) | 79 (the script's count: 59 changed, 14 created) |
| spare cells used | 14 buffers (8 `buf_4`, 6 `buf_2`), untied from their tie cells |
| spare groups | 12 of 130 drawn on, 118 left whole |
| `frozen` | 7 of 7: base layers, placement, ports, pins, pin order, outline and clock tree unchanged |

The released chip, release 1.2 on route-ar's patched database (sign-off of
`niihau_cdr_eco` unless a row says otherwise):

| target (specification) | measured | where the ECO moved it |
|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | setup met in every mode and corner, worst +0.034 ns at slow (lane 1 histogram window) | +0.033 ns in release 1.1 |
| hold | met in every mode and corner, worst +0.044 ns (fast, a scan connection in lane 1's odd state wrapper) | +0.049 ns in release 1.1: the reroute moved that connection's wire or clock leaf |
| recovery and removal | recovery +0.168 ns at slow (core chip-reset synchronizer to `u_fifo_lo.macro_a_din_q[2]_reg`), removal +0.323 ns at fast | recovery +0.635 ns in release 1.1 |
| the ECO's own paths (`flow/eco_paths.tcl`) | removal at the 84 reset pins +0.876 ns and hold through their clear arcs to the macro pins +1.007 ns at fast; recovery +0.168 ns at slow | new |
| output clock 100 MHz, forwarded clock, ring 20 MHz | sign-off clocks 27 of 27 and slack 57 of 57 items pass | unchanged |
| slew, capacitance, fanout | electrical 28 of 28 items pass | unchanged |
| about 33,000 standard cells | 44,649 synthesized; 936,773 um2 of cells | unchanged |
| static IR drop at most 1.6% | 0.448% on `VDD` | unchanged |
| power | 108.49 mW on the workload; disarmed power 5.2% (4.189 mW against 81.279 mW) | unchanged |
| insertion delay at most 3.5 ns | own check passes, as in release 1.1 | unchanged |
| spares 2% of cell area on a grid | 2.33% by name in the release run; 2.31% (1,676 free cells) once the own check leaves out the 14 in use; 130 groups, every grid point covered | 14 buffers in use |
| routing, antennas, DRC, LVS | 0 router violations; sign-off routing, antenna, DRC and LVS pass; `make antenna-strict` on the patched GDS: 31 rules, 0 markers. The GDS carries release 1.1's four `Slt.c` markers of the deck's extra rules on the supply stubs, which the ECO did not touch (the kit's deck run by hand on windows round the stubs of route-ar's GDS) | 3.236 m of wire (3.234 m) |
| gate-level checks | zero delay 4 of 4 on the patched netlist: scan shift through 8 chains (8,092 flops), memory test clean and with a damaged macro, four-state reset check, disarmed power; the SDF runs (scan shift and memory test, slow and fast) pass on the patched database and its views, run from the main checkout at commit bba920f, since route-ar's clone (8b81f72) predates the SDF conversion fix | |
| hand-off views | 15 of 15 read back from the patched database (`build/eco/flow/views`) | the release's views |


## Release 1.1

Release 1.1 is commit db8ae1f, the signed-off chip with three changes to
records, tests and reproducibility: the ECO stage's rounds and commands moved
into `flow/eco.mk`, which the stage's record holds; the arming run's
clear-pass disarm at a cycle drawn from the seed, with `make arming-seeds` in
CI; and the `drc-extra` target. The chip itself did not change.

Run route-ap made it in a clean clone of main at db8ae1f, placed beside the
locked limits so that the lock check is judged (`signoff lock`: `LOCK
PASS`), with an empty build folder and the pinned eight threads. `make
signoff` built the chip from synthesis to the GDS in 97 minutes, ran every
step and ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 5 passed, 0 failed

The five steps were the sign-off run (lock and record judged and passing),
the floorplan check, the own checks (insertion delay, clock-pin slew, spares
and decap), the gate-level checks (4 of 4) and the hand-off views (15 of 15).
Then `signoff run signoff/niihau_cdr.toml --release` in the same clone ended:

    SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Route-ap's final DEF and netlist are byte for byte those of route-ao, and
every figure of its sign-off run equals route-an's record: setup +0.033451 ns,
hold +0.049177 ns, 108.49 mW, IR drop 0.448%, 3.234 m of wire, 936,773 um2 of
cells, 44,649 synthesized cells. No figure moved, so the flow repeats.

Beside `make signoff` and the release run, on route-ap's database:

| run | result |
|---|---|
| `make gate-checks GATE_SDF=1`'s SDF runs (scan shift and memory test with the slow and the fast SDF of the hand-off views, Icarus) | pass after a fix of the project's SDF conversion: scan shift 8 of 8 chains (8,092 flops) and the memory test, each with the slow (maximum) and the fast (minimum) delays. The first attempt, with the scripts of db8ae1f, failed all four on 3,855 SDF errors: the views' SDF gives conditional arcs (`COND B1 == 1'b0`), which Icarus cannot read. `scripts/xcheck.py` now keeps each arc's plain `IOPATH` and drops its `COND` entries (an arc with only conditional entries gets one plain entry with their extreme value); the rerun ran from the main checkout at the fix (commit bba920f) on route-ap's database and views. Icarus applies the delays but not the kit's timing checks (8,374 cells' checks not evaluated), so a path that misses shows only as a wrong bit, and state-dependent delays are reduced to each arc's plain value |
| the kit's DRC deck with its extra rules (`make drc-extra`'s commands) | `SIGNOFF FAIL niihau_cdr_drc_extra`, 3 of 5 items: four markers of rule `Slt.c` (no metal wider than 30 um without a slit), two on TopMetal1 and two on TopMetal2, each on a 40 um ring-to-pad stub of a supply pad; 86 minutes at four jobs. Release 1.1's GDS keeps them, as does release 1.2's; release 1.3 removes them by a metal-only ECO |
| `make antenna-strict` | pass: 31 rules, 0 markers |
| a changed round count reruns the ECO stage (scratch clone of db8ae1f with a copy of route-ap's stage folder) | shown: with the checkout unchanged, `make final` ran no step and left the ECO stage's record and database as they were; with the third round's lines taken out of `flow/eco.mk`, the stage's record changed and `make final` ran the stage again from its first step (extraction and timing of the routed stage, then the first repair round, where it was stopped) |

`make signoff` and the release bars leave the deck's extra rules out on a
design of this size (over 10,000 cells), and `[decks] extra_rules` stays
false in `signoff/niihau_cdr.toml`. Besides the run above, they ran once on
route-ao's GDS, the same database, with the same four markers.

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
list and the integration notes. All of these now follow route-an.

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
| `tests/` | benches of the own gate-level and RTL checks, their fault-copy generators and cell stand-ins |
| `signoff/` | sign-off configuration of the chip, the specification's locked limits, open items |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Building and testing

Tools needed: `signoff` (the project's sign-off, on the PATH), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs three groups side by side, at thread counts that add up to the
machine's 15 cores. The first runs the flow from synthesis through detailed
placement with the floorplan check and the early sign-off on the placed
database, at the flow's own eight threads. The second runs the sign-off
checks lock, design, bench, coverage and mutants in five jobs, then the W5
negative run (`make w5-fault`) at two. The third runs the model tests, the
picker mutant's equivalence proof, the clear-pass disarms of `make
arming-seeds`, the power-up and memory-test reset checks of
`flow/rtl_mends.mk` with their fault copies, and the assertion and duty
checks of the leaf clock gates in the elastic buffers and the SRAM wrappers
with their fault runs (`flow/gating.mk`) in turn, at two jobs. Each step's
output is in `build/ci/logs` and is printed at the end. The last line is
`ci: N passed, N failed`, and a step that did not run counts as failed.

    make signoff

builds the chip from the checkout to its final GDS (clock trees, global and
detailed routing, the ECO stage, seal ring and fill) and then runs two groups
side by side, each step even when an earlier one fails. One runs `signoff run
signoff/niihau_cdr.toml` in eight jobs. The other runs, in turn, the
floorplan check, the own checks, the hand-off views, the gate-level checks
with the SDF runs (`GATE_SDF=1`), the spare check's fault run on the final
database and the strict antenna deck on the GDS at four threads. The sign-off
configuration runs the kit's whole DRC deck, extra rules included, which takes
about two hours on this die, most of it in one thread. The steps'
logs are in `build/signoff_steps`, and the last line is `signoff: N passed,
N failed`. Every extracted stage is also timed in each mode and corner as
sign-off times it (`$(FLOW_DIR)/reports/*_timing_signoff_view.txt`). Each
stage reruns only when the content of its inputs changes. `FLOW_DIR` picks
the stage folder (default `build/flow`), and the back-end stages keep to
eight threads, at which runs repeat exactly. `make signoff
SIGNOFF_RECORD=--record` also writes the chip's figures to
`runs/signoff.csv`, which later runs' record check compares against, and it
is committed after a change that moves them. `make power-sources` prints the
supply feed points for `signoff/niihau_cdr.toml` from the final database.
The ECO stage on the routed database runs three rounds, each on the one
before's extracted parasitics (`ECO_REPAIR=1`, the default; `ECO_ROUND`
timing or drive, `ECO_REPAIR=0` writes the routed database as it is). The
rounds and their commands are in `flow/eco.mk`, which the stage's record
holds, so a change of the rounds alone reruns the stage. The last round
also puts a diode beside every gate pin whose antenna ratio on some layer
is within `ECO_ANTENNA_MARGIN` (10%) of its limit, on nets of
`ECO_ANTENNA_MIN_WIRE` (50 um) or more, as the router's own check reads it
net by net (about 13 minutes).

    python3 scripts/eco_config.py OUTPUT [--functional] [--nets-rerouted N] [--check]

writes the sign-off configuration of a later ECO on the chip's final
database from `signoff/niihau_cdr.toml`. It names the ECO's database and GDS
in `build/eco/flow`, a `[frozen]` table on the chip's final database, and
goals of no cell added, removed, moved or resized. A metal-only ECO also
keeps the netlist and logic, and `--functional` reads the patched sources'
design description and synthesis from `build/eco` instead. `--check` fails
when OUTPUT differs from what the script would write.

    make drc-extra

runs the sign-off `drc` check alone on the final GDS, with the kit's whole
deck as the configuration sets it, into `build/drc_extra/run`. The release
bars (`--release`) leave the extra rules out on a design of over 10,000
cells, so the whole deck is judged by `make signoff`.

    make antenna-strict

runs the kit's antenna deck with the diode edits that the sign-off command's
help gives (`scripts/antenna_strict.sh`; the deck is written into the stage
folder from the installed kit at run time) on the final GDS and fails on any
marker; `make signoff` runs it at four threads (1,020 s on route-bm).
Its negative test: `$PYTHON_EXE tests/antenna_bad.py /tmp/bad.gds; make
antenna-strict ANTENNA_GDS=/tmp/bad.gds DESIGN=antenna_bad` must fail.

    make spare-check-fault FAULT_SPARES_DB=DATABASE

copies a database, takes spare cells into use in the copy until the free
spare area is under 2%, and passes only if the own spare check
(`layout-targets`) then fails on the spare area. `make signoff` runs it on
the chip's final database.

    make power-table POWER_SIGNOFF=FOLDER
    make power-estimate POWER_DB=DATABASE POWER_OUT=FOLDER

The first writes a sign-off run's power by unit and register group
(`scripts/power_table.py`, into `build/power_table`) and fails unless its
rows add up to the run's `power_mw` within 0.1%. `make power-table-fault`
must see it fail on a copy of the report with `power_mw` raised by 1%. The
second runs the idle-power estimate on any placed, clock-tree or routed
database, prints both windows' standard-cell power split into clock tree,
registers and combinational cells, and writes the same table for the peak
window (record "Release 1.3 power by unit and register group").

    make clock-stages [CLOCK_STAGES_DB=DATABASE] [CLOCK_STAGES_MODES="func shift memtest"]

reports the clock trees of a database after the tree (by default
`$(FLOW_DIR)/cts.odb`, estimated from placement as the flow estimates it),
one mode and corner a session at slow and fast: for each branch, named by
the gates and multiplexers above its sinks, the earliest and latest sink's
path cell by cell from the clock pad, then each clock's arrival spread over
its register clock pins, `report_clock_skew` with the pins it reads, and
setup and hold per path group. It fails where `core_clk`'s spread or skew
is over 0.5 ns. `make clock-stages-fault` delays one register's clock in a
copy of that database by a chain of buffers and passes only if the report
then fails on the spread at that register.

## Rebuilding releases 1.1 to 1.3

Main builds only the chip level and no longer holds the two ECOs, so each
of releases 1.1 to 1.3 is rebuilt from its own release commit, whose
Makefile builds its levels from the sources. The commands below start from a
clean clone with an empty build folder, where REPOSITORY stands for the
repository's address, and each commit's `make signoff` builds at the thread
counts pinned in that commit. They are those of the releases' own runs
without the `--record` settings, which would rewrite `runs/signoff.csv`, and
they have not been run again since.

Release 1.1 (commit db8ae1f, run route-ap) is the chip level `niihau_cdr`:

    git clone REPOSITORY niihau-1.1
    cd niihau-1.1
    git checkout db8ae1f
    make signoff
    signoff run signoff/niihau_cdr.toml --release

Release 1.2 (commit 8b81f72, run route-ar) adds the functional ECO
`niihau_cdr_eco` on the chip's database, and its `make signoff` builds and
signs off both levels:

    git clone REPOSITORY niihau-1.2
    cd niihau-1.2
    git checkout 8b81f72
    make signoff
    signoff run signoff/niihau_cdr_eco.toml -D flow=build/flow -D eco=build/eco --release

Release 1.3 (commit 46cce88, run route-at) adds the supply-stub ECO
`niihau_cdr_pad_stub` on release 1.2's database, and its `make signoff`
builds and signs off all three levels side by side:

    git clone REPOSITORY niihau-1.3
    cd niihau-1.3
    git checkout 46cce88
    make signoff
    signoff run signoff/niihau_cdr_pad_stub.toml -D flow=build/flow -D eco=build/eco -D stub=build/stub --release

The releases were signed off beside a lock that held only the
specification's limits. Today's lock also holds the testbench with the W5
checks, while all three commits carry release 1.1's bench, so in a clone
placed beside today's locked limits and testbench the `lock` check of every
level reports the two bench files in which release 1.1's bench lacks the W5
changes:

    fail files: 2 of 6 locked files are missing or changed: tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv, tb/niihau_cdr_tb.sv

Their sign-off runs then end `SIGNOFF FAIL` on that check. In a clone with
no lock beside it, the check is not applicable, as in run route-ao.
