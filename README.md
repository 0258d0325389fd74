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

<img src="runs/macro-bands/placed_small.png" width="360" alt="placed chip">

The placed chip of run cts-route-f: each lane's even bank and epoch store in
a band along the north or south rows, the odd banks facing them, and the FIFO
pair back to back with the odd banks across the middle of the core.

## Status

The RTL is frozen (see below). The flow runs from synthesis through scan,
floorplan, power grid, placement, clock trees, global and detailed routing, a
timing ECO on the routed database and the GDS with seal ring and fill. The
chip is **not signed off**: the figures below and the open items say where it
stands.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 137.5 MHz, slow corner, 5% OCV, 3% uncertainty | after the tree, one corner per session: every core path met | cts-route-f | 31c96a0 |
| output clock 100 MHz, forwarded clock, ring 20 MHz | after the tree: `out_ready` setup -1.376 ns at the slow corner (69 serializer registers), every other port met | cts-route-f | 31c96a0 |
| about 33,000 standard cells | 33,367 without synthesis buffers (43,057 with them), one control register per lane kept apart | macro bands | 14eae11 |
| starting core utilization 55% | 54.96%, core 1,428.48 x 1,428.84 um, die 2,110 um square | cts-route-f | 31c96a0 |
| throughput 100% of all 32 pins at full rate | `FIGURE throughput_pct` 100.000, 0 lost bits | bench, run test=workload | 5933346 |
| insertion delay at most 3.5 ns | `core_clk` latest register 2.93 ns after the port at the slow corner (placement parasitics) | cts-route-f | 31c96a0 |
| static IR drop 2% per rail at 1.25 x peak | see the sign-off figures | | |
| disarmed power at most 15% of peak | 5.5% (3.826 of 69.382 mW, typical corner, placement parasitics, an estimate) on the first clock-tree database | gate-level checks | 7afa0f0 |
| spare cells 2% of cell area, decap in free rows | decap and fill in every free row before detailed routing; spare cells not in the landed chip (see open items) | | |
| antenna, DRC and LVS clean with seal ring and fill | see the sign-off figures | | |

## Verification

| check | result | where |
|---|---|---|
| reference model (`model/`), 24 tests | pass | `python3 -m pytest -q model` |
| top-level testbench, 11 runs, `signoff run --only lock,design,bench` | bench 16 of 16 items, every run BENCH PASS | `make ci-function` |
| coverage (`signoff run --only coverage`), held in CI | 3 of 3 items pass (90% of lines and branches or more; 99.47% and 98.73% at the trial netlist) | `make ci-function` |
| mutants (`signoff run --only mutants`) | 26 of 30 caught overall (bar 26), 16 of 20 in control logic (bar 14) | `make ci-function` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| floorplan and scan check on the placed database | pass; fails on a damaged copy | `make check-floorplan` |
| scan shift through all eight chains (own script) | 8 of 8 chains, 6,935 flops, on the placed chip and on a clock-tree database; fails on a damaged copy | `make scan-sim`, `make scan-sim-final` |
| four-state reset check in Icarus (own script) | control outputs known after reset on the synthesized, placed and clock-tree netlists; fails on a damaged copy | `make xcheck`, `make xcheck-final` |
| memory test through the register ring on a gate netlist (own script) | all eight macros pass; one macro output bit held at 0 sets that macro's fail bit alone | `make memtest-sim` |
| standard-cell power disarmed against the peak workload (own script) | 5.5% on the first clock-tree database, placement parasitics; fails above 15% | `make idle-power` |
| insertion delay, clock-pin slew, spares and decap (own scripts) | written and seen to fail on bad inputs (runs record "Own checks"); not yet run on a routed database | `make own-checks` |

The own checks on the final database (`make own-checks gate-checks`) and the
full sign-off (`make signoff`) need the routed chip, see the open items.

## RTL freeze

The RTL is frozen from commit f9b9084. The last change kept each lane's
control registers apart, after flat synthesis had merged them across the
lanes and the shared register missed setup by 0.818 ns after the clock tree
(runs record "Macro bands against global-route overflow"). A later change to
`rtl/` needs a reason from a report, a review finding or a failing test.

## Open items

- Detailed routing, the timing ECO on the routed database, the GDS and the
  full sign-off in all modes and corners have not completed on the landed
  floorplan. Global routing of run cts-route-i (the landed flow) ended with
  236 overflows, which the flow leaves to the detailed router
  (`ROUTE_ALLOW_CONGESTION` = 1). Until a routed database exists, every
  layout, power, IR, DRC, LVS and extracted-timing check of `make signoff`
  is open, and `signoff/pending` holds no row because nothing was judged.
- `out_ready` misses setup by 1.38 ns at the slow corner after the tree: the
  forwarded clock leaves its pad 4.64 ns after the `out_clk` edge, which
  leaves about 2.4 ns for the input pad, the wire and the logic in front of
  69 serializer registers that are spread towards the FIFO read data. A
  placer fence for the serializer crashed the timing-driven placer
  (RSZ-2008) and the legaliser, and moving the registers by script made the
  routing and the path worse (runs record "Macro bands against global-route
  overflow").
- Spare cells are not in the landed chip (`SPARE_AREA_PCT` = 0). Dropped in
  after the clock tree they scattered and added 11% of wire length; placed
  FIRM before global placement, as `flow/spares.py` allows (runs record
  "Spare cells, seal ring and fill"), they kept tie nets under 26 um on the
  first floorplan, but that has not run on the landed floorplan. The spare
  check of `make layout-targets` therefore fails.
- Setup read -3.41 ns with both corners loaded at global route; the figure
  mixes the corners and global-route parasitics and is to be judged one
  corner at a time after extraction.
- The seal ring and fill were measured only on an unrouted layout (kit
  density deck passes); the kit's main deck there showed markers only in
  unfilled one-site row gaps, between the kit's bond pad and pad cell
  (Pad.fR, which sign-off notes and does not count) and inside the kit's
  SRAM and pad layouts.
- The extra rules of the kit's DRC deck are left out of the sign-off run
  (`[decks] extra_rules = false`), as a release of this size does; they took
  about two hours on the unrouted layout.
- The north and south core supply pads reach the core ring only through the
  pad ring's own bus. The drop this causes is not analysed.
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.
- The directed chip-level test of an overflow in each cycle between choice
  and take runs only at random at the ports (`+test=backpressure`).

Mutants that survive, with the reason no port shows them (listed as
weaknesses of the testbench, not answered by design changes):

- a tie-break comparator in lane 0's picker whose two inputs are equal on a
  tie, so its output never changes;
- the epoch store's read register without reset, read only after a real read;
- the scan tap's tie cell stuck at 0, which it drives anyway;
- the frame clock gate's test enable stuck at 1, and the output-side `armed`
  synchronizer stuck at 0: both change only clock gating, and no check of the
  bench sees the gated clocks;
- the flush request without reset, visible only if a reset hits the few-cycle
  flush window with the clock stopped;
- the end-of-row test of the upper FIFO collar inverted: the March then
  covers fewer addresses but still passes on a fault-free memory model, and
  the bench cannot inject memory faults;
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
