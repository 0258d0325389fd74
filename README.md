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
| top-level testbench, 11 runs, `signoff run --only lock,design,bench` | bench 16 of 16 items, every run BENCH PASS, 16.6 s of simulation in all | `make ci-function` |
| mutants (`signoff run --only mutants`) | 26 of 30 caught overall (bar 26), 16 of 20 in control logic (bar 14) | `make ci-function` |
| coverage (not yet held in CI) | 99.47% of lines, 98.73% of branches | `signoff run --only coverage` |
| early sign-off on the placed database (lock, sdc, constrained, exceptions in every mode and corner) | SIGNOFF PARTIAL, no failure | `make ci-early` |
| scan shift through all eight chains (own script) | 8 of 8 chains, 6,935 flops, on the placed chip; fails on a damaged copy | `make scan-sim` |
| four-state reset check in Icarus (own script) | control outputs known after reset on the synthesized and placed netlists; fails on a damaged copy | `make xcheck` |
| floorplan and scan check on the placed database | pass; fails on a damaged copy (runs record "Floorplan check on a bad database") | `make check-floorplan` |

## Open items

- The landed flow ends at detailed placement. The clock-tree, global-route and
  detailed-route stages exist (`make cts global_route route`), and a first run
  built the trees (`core_clk` about 3.45 ns from its pad, inside 3.5 ns) but
  failed global routing with 27,026 overflows (run cts-route-a). Staggering
  the macro rows so that none spans the core did not help (31,110, run
  cts-route-b); the worst overflow lies in the pad-ring cells and in the
  centre band of the buffers and framer, which the next run must examine.
  Until global routing converges, the GDS, fill, seal ring and every layout,
  power, IR, DRC and LVS check of the sign-off are not built.
- After the tree, `out_ready` misses hold by up to 2.05 ns because the port
  budgets still count from the ideal clock edge, not from the mean arrival of
  the built tree (run cts-route-a).
- The north and south core supply pads reach the core ring only through the
  pad ring's own bus, because the grid joins the pads across east and west
  only. The drop this causes is not analysed.
- A few data inputs of lane 0's state banks show 0.62 to 0.69 ns of slew
  against the 0.6 ns limit after placement (run place-d).
- The phase picker holds 500 ppm as specified and recovers every bit up to
  about 1,000 ppm in the reference model; beyond about 1,100 ppm some pins
  slip. The wrap run therefore uses +-750 ppm.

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

Not covered by any run: a disarm during the 256-cycle clear pass, a memory
test that finds a fault, and the `test_mode` arms of the scan-out multiplexer
and the reset bypass. A core reset may release up to three records already
fetched by the output side; the runs saw at most two.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; chip top `niihau_cdr`, core `cdr_core` |
| `tb/` | self-checking top-level testbench `niihau_cdr_tb` |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, design review tables |
| `constraints/` | SDC for the modes `func`, `shift` and `memtest` |
| `flow/` | flow stages (Yosys, OpenROAD Tcl, Python on OpenDB) and settings |
| `scripts/` | own checks on the placed database |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Building and testing

Tools needed: `signoff` (the project's sign-off, on the PATH), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout and Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks lock, design, bench and mutants, the model tests, the flow
from synthesis through detailed placement with the floorplan check, and the
early sign-off on the placed database, and ends with a line `ci: N passed, N
failed`. From a clean checkout it took about 18 minutes at commit 0288ad7
(mutants 272 s, flow 7 minutes, early sign-off 68 s). `make place` alone rebuilds the placed chip in `build/flow/`, and each
stage reruns only when the content of its inputs changes.
