============================
Niihau-CDR integration notes
============================

Niihau-CDR is a 32-channel blind-oversampling data recovery receiver in IHP
SG13G2, delivered as one flat chip (``niihau_cdr``) on a 2,110 um square die
with 64 pads. It samples 32 asynchronous probe pins once per cycle of a
137.5 MHz core clock, recovers up to 17.1875 Mb/s on each pin and streams the
bits as 64-bit records on an 8-bit forwarded-clock port at 100 MHz. A register
ring on its own 20 MHz clock configures the part, reads its status and starts
the memory test, and several parts can share one ring on a board.

The measured figures below come from run route-bm (release 2.0), the release
run in a clean clone (runs record "Release 2.0: power recovery"), and each
names the check that read it. Route-bm was built from the stage folder of run
route-bl, whose stages ran from an empty build folder in a clean clone, by
running the ECO stage and every stage after it again, so its stages before
the ECO stage are route-bl's. Its last ECO round puts a diode beside each gate
pin within 10% of an antenna ratio (21 diodes, 25 nets routed again). Release
2.0 is the chip to integrate. It has the pads, outline, macros, clocks, modes
and port budgets of release 1.3, implemented again from its sources with leaf
clock gates below the root gates and a new ``core_clk`` tree. Its sources
hold the FIFO write-port reset that release 1.2 changed by a metal-only ECO
and the split supply stubs that release 1.3 drew by a second one. They also
hold two RTL mends. FIFO port B masks the output reset while the memory test
runs it on ``core_clk``, and the SRAM wrappers' ``BIST_EN`` spacing
assertions keep their history in a register that ``rst_n`` clears. The place
and cell of every pad are given in the pad list, which was checked against
route-bm's final database, and what is seen at the ports and in the ring
registers in the interface specification. Figures marked as from the
specification are targets and were not measured. What remains weak is listed
under `Known limits`_.

Supplies
========

The core runs from ``VDD`` and ``VSS`` at 1.2 V. The pad ring's I/O circuits
run from ``IOVDD`` and ``IOVSS`` at 3.3 V, and the kit's I/O libraries used
for timing take 3.0 V at the slow corner and 3.6 V at the fast. The core is
timed at 1.08 V and 125 C (slow), 1.2 V and 25 C (typical) and 1.32 V and
-40 C (fast).

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 14 28 10 48

   * - Supply
     - Pad cell
     - Pads
     - Sides
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 4
     - one on each side
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 4
     - one on each side
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2
     - north and east
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2
     - north and east

Every pad cell connects to all four supplies through the pad ring's buses,
so the signal pads on the west and south sides take their I/O supply along
the ring from the north and east pads. Each supply pad has an I/O filler on
both sides. The grid's TopMetal1 and TopMetal2 straps end on a core ring. On
the east and west sides the ring joins the pad ring's supply bus beside each
core supply pad, and the north and south core supply pads are joined to it
by stubs of their own onto their pins: ``VDD`` on TopMetal2, ``VSS`` on
TopMetal1 with TopVia2 cuts onto its ring. Each of these is two stubs side
by side, 19.00 um wide on TopMetal2 and 19.18 um on TopMetal1, at the
layer's spacing, since the kit's deck allows no top metal wider than 30 um
without a slit. The grid script draws them, and they are the same shapes
that release 1.3 drew by its ECO.

Static IR drop at the peak workload is 0.289% (3.47 mV) on ``VDD`` and
0.252% (3.02 mV) on ``VSS``, against the specification's 1.6% (2% at 1.25
times peak). The analysis feeds the core ring at the stubs beside the east
and west supply pads and at both stubs of each north and south pad, eight
points on ``VDD`` and nine on ``VSS`` (run route-bm, sign-off IR check). The
current density in the stubs was measured on release 1.3 only (run
route-at), where the densest stub carried 0.59 mA per um of width at 1.25
times peak against the kit's 16 mA per um. It was not measured again on
release 2.0.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 12 12 14 34

   * - Clock
     - Pad
     - Frequency
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - input, north
     - 137.5 MHz
     - 7.2727 ns
     - 0.218 ns
     - probe synchronizers, lanes, elastic buffers, framer, FIFO write,
       arm control, memory test
   * - ``out_clk``
     - input, east
     - 100 MHz
     - 10 ns
     - 0.30 ns
     - FIFO read, serializer
   * - ``ring_clk``
     - input, north
     - 20 MHz
     - 50 ns
     - 1.5 ns
     - register ring
   * - ``out_fwd``
     - output, east
     - 100 MHz
     - 10 ns
     - 0.30 ns
     - ``out_clk`` forwarded to the receiver, same polarity

The three input clocks are mutually asynchronous and can come from separate
sources. The constraints reserve a setup uncertainty of 3% of each period and
a hold uncertainty of 50 ps, which must cover the jitter of the board's clock
sources. The timing assumes a duty cycle of 50% on every clock.

``core_clk`` also sets the sampling rate. A probe bit spans eight samples, so
the probe bit rate scales with it, and the phase pickers track a probe that
stays within 500 ppm of ``core_clk`` / 8 (specification). At full probe rate
the output port is loaded to 91.7% (specification, section "Throughput"), so
``out_clk`` must keep its 100 MHz while ``core_clk`` runs at 137.5 MHz and
every pin carries data.

Port budgets
============

The budgets below hold in ``func`` and ``memtest``. They are the board's share
of each transfer, measured at the chip's pins. Outputs are timed into 5 pF
and inputs as driven by the equivalent of ``sg13g2_buf_4``. The output pads'
Liberty capacitance limit of 2.6 pF lies below that load, and the pads' delay
tables still cover it (interface specification, section "Ports").

.. list-table:: Board budgets
   :header-rows: 1
   :widths: 22 24 27 27

   * - Port
     - Reference
     - Maximum
     - Minimum
   * - ``probe[31:0]``
     - none
     - asynchronous, up to 17.1875 Mb/s
     - asynchronous
   * - ``out_data[7:0]``, ``out_valid``
     - rising ``out_fwd`` at its pin
     - output delay 4.5 ns
     - output delay 0
   * - ``out_ready``
     - rising ``out_fwd`` at its pin
     - input delay 5.0 ns
     - input delay 0
   * - ``ring_in``, ``ring_load``
     - rising ``ring_clk``
     - input delay 20 ns
     - input delay 0
   * - ``ring_out``
     - rising ``ring_clk``
     - output delay 22 ns
     - output delay 0
   * - ``rst_n``
     - none
     - asynchronous assert
     - low for 200 ns
   * - ``test_mode``, ``scan_en``
     - none
     - tied low in ``func`` and ``memtest``
     -

The timing of run route-bm, one mode and corner a session as sign-off reads
it, gave these margins at the ports, the same in ``func`` and ``memtest``:

.. list-table:: Port slack on run route-bm
   :header-rows: 1
   :widths: 34 33 33

   * - Path
     - Setup, slow corner
     - Hold, fast corner
   * - ``out_data``, ``out_valid`` against ``out_fwd``
     - +0.799 ns (``out_data[1]``)
     - +0.830 ns (``out_valid``)
   * - ``out_ready`` into the serializer
     - +0.374 ns (``rest[40]`` register)
     - not reported
   * - ``ring_in``, ``ring_load`` into the ring
     - +22.55 ns (``ring_load``)
     - +0.75 ns (``ring_in``)
   * - ``ring_out``
     - +19.47 ns (``ring_out`` at its pin 7.03 ns after ``ring_clk``)
     - +2.05 ns

The sign-off timing reports give the worst path of each register input only.
At every register behind ``out_ready`` and ``ring_load`` another path has less
hold margin, so the hold margins of these two inputs were not reported on
release 2.0.

In a chain of parts, ``ring_out`` of one part drives ``ring_in`` of the next.
Its 7.03 ns at the slow corner, plus the trace and any lead of the next
part's ``ring_clk``, must stay within that part's 20 ns input budget. At the
fast corner ``ring_out`` meets its hold with 2.05 ns to spare, so it changes
no sooner than 2.05 ns after ``ring_clk`` at its pin, and ``ring_clk`` must
not reach the next part later than this part by more than 2.05 ns plus the
``ring_out`` trace delay.

Resets
======

``rst_n`` asserts asynchronously in every domain and is released through a
two-flop synchronizer in each. The constraints bound its skew to those
synchronizers at 7 ns and leave its removal untimed, so the release can fall
anywhere in a clock cycle. The ring can also hold the core domain or the
output domain in reset on its own. The minimum lengths are the
specification's.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 14 30 38

   * - Source
     - Domains
     - Minimum length
     - Clocks needed
   * - ``rst_n``
     - all
     - 200 ns (four ``ring_clk`` periods)
     - ``core_clk`` and ``out_clk`` for the FIFO reset handshake
   * - ``core_reset`` (control bit 1)
     - core
     - one ring load to the next, at least 97 ``ring_clk`` periods (4.85 us)
     - ``core_clk`` and ``out_clk``
   * - ``out_reset`` (control bit 2)
     - output
     - one ring load to the next, at least 97 ``ring_clk`` periods (4.85 us)
     - ``core_clk`` and ``out_clk``

The start-up sequence is:

#. Run ``core_clk``, ``out_clk`` and ``ring_clk``.
#. Hold ``rst_n`` low for at least 200 ns, then release it.
#. Give at least four ``ring_clk`` edges before the first ring pass. The ring
   ignores the first two edges after ``rst_n`` rises and may act on the third.
#. The control register then holds 0x080 (margin 8, capture disarmed) and the
   FIFO is empty.

A domain leaves reset only when its own source is released and the FIFO reset
handshake has completed, so ``core_in_reset`` (status bit 77) or
``out_in_reset`` (bit 78) can stay 1 for a few cycles after the other domain's
reset ends. With ``core_clk`` stopped, ``out_in_reset`` stays 1 until the core
clock runs again. While a domain is in reset its ports accept nothing and
``out_valid`` stays low. A core reset alone lets the output side deliver the
records it has already taken from the FIFO, at most three, and discards the
rest. An ``out_reset`` during a memory test leaves the test running, because
FIFO port B's registers do not take the output reset while the test runs them
on ``core_clk``. The full behaviour at the ports is given in the interface
specification, section "Reset behaviour". In a four-state simulation of the
final netlist of run route-bm, ``ring_out``, ``out_valid`` and ``out_data``
held 0 during a 200 ns reset, and from 400 ns to 5.4 us none of them nor
``out_fwd`` was unknown and ``out_valid`` stayed low (gate-level four-state
check).

Register ring
=============

Each part holds a 96-bit shift register and a 10-bit control register. At a
rising ``ring_clk`` edge with ``ring_load`` low the register shifts by one
bit from ``ring_in`` towards ``ring_out``. At an edge with ``ring_load`` high
the control register takes bits 9 to 0 of the shift register, and the shift
register takes the 96 status bits.

For a chain of N parts the host shifts 96N bits with ``ring_load`` low and then
gives one edge with ``ring_load`` high. Bit 0 of each word goes first, and the
word of the part farthest from the host goes first. The status captured at
the load comes out on ``ring_out`` during the next pass in the same order, bit
0 first and the farthest part first. A pass for one part takes 97
``ring_clk`` periods (4.85 us at 20 MHz). Every control value then lasts at
least that long, so the core never misses a change. The bit fields are given
in the interface specification, section "Register ring".

.. list-table:: Control words in normal use (margin 8)
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Effect
   * - 0x080
     - capture disarmed, the value after ``rst_n``
   * - 0x081
     - capture armed
   * - 0x088
     - memory test requested, when the previous load had ``test_start`` at 0
   * - 0x082
     - core domain held in reset
   * - 0x084
     - output domain held in reset

The hysteresis margin of the phase pickers sits in bits 9 to 4 (0 to 63
edges). A new margin takes effect at the first epoch close after the core has
sampled it.

Arming
------

A load with ``arm`` at 1 takes the part through PENDING, which waits until no
complete record is left from an earlier capture, and CLEARING, which writes
every lane memory and buffer to 0 in 256 core cycles. Status bit
``arm_pending`` (65) is set during both, and ``armed`` (64) once capture runs.
With random data within 500 ppm, every pin's first record is taken within
2,048 core cycles (about 15 us) of the first armed cycle (specification,
section "Throughput figure"). A load with ``arm`` at 0 stops capture at
once. Records already complete are still delivered, and partial ones are
discarded.

Status
------

.. list-table:: Status fields read most often
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Name
     - Use
   * - 31:0
     - ``overflow``
     - a pin has discarded a record since the last arm
   * - 63:32
     - ``lock``
     - a pin's phase picker has locked
   * - 64, 65
     - ``armed``, ``arm_pending``
     - capture running, or on its way
   * - 77, 78
     - ``core_in_reset``, ``out_in_reset``
     - a domain is still in reset
   * - 79
     - ``fifo_empty``
     - the output FIFO is empty, as the output domain sees it

Each status bit crosses into ``ring_clk`` through its own synchronizer, so a
captured bit is two to three ``ring_clk`` periods old, and the bits of one
capture can come from different core or output cycles.

Output port
===========

``out_data`` and ``out_valid`` are registered on ``out_clk``, and ``out_fwd``
is ``out_clk`` passed through an output pad of the same type. The receiver
samples ``out_data`` and ``out_valid`` at the rising edge of ``out_fwd`` and
launches ``out_ready`` from the same edge. A byte moves at a rising edge where
``out_valid`` and ``out_ready`` are both 1. A record is eight bytes, most
significant first. ``out_valid`` rises with byte 0 and stays high until byte 7
has moved, and ``out_data`` holds its byte while ``out_ready`` is low. Records
follow each other without a gap when they are ready. The record fields and
the handshake rules are given in the interface specification, section
"Output port".

On run route-bm the data lines meet their 4.5 ns output delay with 0.799 ns
to spare at the slow corner and their hold with 0.830 ns to spare at the fast
corner, at the chip's pins and before any skew between ``out_fwd`` and the
data lines on the board. ``out_ready`` meets its 5.0 ns budget with 0.374 ns
to spare at the slow corner.

The port carries 12.5 million records per second against 11.46 million at
full probe rate. With ``out_ready`` low, the 256-record FIFO fills in 3,072
core cycles (22.3 us), and the reference model shows the first lost record
22.8 us after ``out_ready`` falls. A full FIFO drains in about 246 us once
``out_ready`` returns (specification, section "Throughput"). A loss sets the
``loss`` bit of the pin's next record and its ``overflow`` status bit.

Memory test
===========

The memory test runs March C- on all eight SRAM macros at once through their
BIST ports, on ``core_clk``. A start is accepted only while capture is
disarmed, the FIFO is empty, the serializer is idle and no complete record
waits. Otherwise it is refused and ``test_refused`` (status bit 68) is set.

#. Load 0x080, so that ``arm`` and ``test_start`` are 0.
#. Load 0x088. The rising ``test_start`` requests the test, and ``test_busy``
   (66) is set while it runs, about 5,120 core cycles (37 us, specification).
#. Read the status in later passes until ``test_done`` (67) is 1, with
   ``test_refused`` at 0. The fail bits are then valid.
#. Load 0x080 before the next request or the next arm. After a test the FIFO
   has been reset, and capture arms again only once ``arm`` has been seen 0
   after the test has ended.

An ``out_reset`` during the test leaves it running (see `Resets`_).

.. list-table:: Fail bits (valid with ``test_done``)
   :header-rows: 1
   :widths: 12 10 78

   * - Status bit
     - Macro
     - Function
   * - 69
     - E0
     - lane 0 even state bank, 64x64
   * - 70
     - O0
     - lane 0 odd state bank, 64x64
   * - 71
     - H0
     - lane 0 epoch store, 256x48
   * - 72
     - E1
     - lane 1 even state bank, 64x64
   * - 73
     - O1
     - lane 1 odd state bank, 64x64
   * - 74
     - H1
     - lane 1 epoch store, 256x48
   * - 75
     - F0
     - FIFO upper half, two-port 256x32
   * - 76
     - F1
     - FIFO lower half, two-port 256x32

The test through the ring passed on the final netlist of run route-bm, and
with one macro output bit held at 0 (``B_DOUT[5]`` of F1) it set that macro's
fail bit alone (run route-bm, gate-level memory-test check). That simulation
uses the kit's behavioural SRAM models without delays.

Scan test
=========

Scan has eight chains. Each chain is clocked by one clock only, so no chain
crosses a clock domain. Chain i enters at ``probe[i]`` and leaves at
``out_data[i]`` through a ``test_mode`` multiplexer ahead of the pad. The
chain lengths come from the scan stitch of run route-bm.

.. list-table:: Scan chains on run route-bm
   :header-rows: 1
   :widths: 12 18 20 22 28

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Flops
   * - 0 to 4
     - ``core_clk``
     - ``probe[0]`` to ``probe[4]``
     - ``out_data[0]`` to ``out_data[4]``
     - 1,268 each
   * - 5
     - ``core_clk``
     - ``probe[5]``
     - ``out_data[5]``
     - 1,264
   * - 6
     - ``out_clk``
     - ``probe[6]``
     - ``out_data[6]``
     - 266
   * - 7
     - ``ring_clk``
     - ``probe[7]``
     - ``out_data[7]``
     - 190
   * - total
     -
     -
     -
     - 8,060

In shift, ``test_mode`` and ``scan_en`` are held at 1 and ``rst_n`` at 1.
``test_mode`` bypasses the reset synchronizers, enables the root clock gates
and keeps the FIFO port B clock on ``out_clk``. ``scan_en`` opens the leaf
clock gates of the elastic buffers and of the SRAM wrappers' memory-test
registers. ``core_clk``, ``out_clk`` and ``ring_clk`` all run at 50 ns
(20 MHz), and the constraints give them the same waveform, rising together.
Scan inputs have an input delay of 20 ns and scan outputs an output delay of
22 ns, both with a minimum of 0, against the clock of their chain. Loading the
longest chain takes 1,268 shift cycles.

The shift simulation through all eight chains passed on the final database of
run route-bm (gate-level scan-shift check). The constraints define shift only,
so a capture cycle with ``scan_en`` low and ``test_mode`` high is not timed by
any mode.

Power
=====

The project's idle-power check takes the activity of the testbench's
sustained workload, simulated on the final netlist of run route-bm, and sums
the power at the typical corner (1.2 V, 25 C) with parasitics extracted from
the routed layout. The peak window has every pin toggling random data at full
rate with the output streaming. The disarmed window follows the disarm, with
all three clocks and the probes still running.

.. list-table:: Power on run route-bm (mW, typical corner)
   :header-rows: 1
   :widths: 22 20 18 18 22

   * - Window
     - Standard cells
     - Macros
     - Pads
     - Total
   * - peak (30.32 to 50.32 us)
     - 50.090
     - 31.256
     - 31.888
     - 113.235
   * - disarmed (128.92 to 148.92 us)
     - 4.813
     - 0.001
     - 11.152
     - 15.966

Disarmed standard-cell power is 9.6% of peak, within the specification's 15%.
The sign-off command's power check reads 85.012 mW over the whole workload on
the same chip (run route-bm). Of this, 42.101 mW is in the standard cells
(18.718 mW clock tree, 19.714 mW sequential and 3.668 mW combinational),
18.380 mW in the macros and 24.531 mW in the pads. The two totals come from
different tools and have not been reconciled.

Known limits
============

``make signoff`` on route-bm, whose sign-off run also wrote its figures as
the record, ended with::

   SIGNOFF PASS niihau_cdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 7 passed, 0 failed

The second line counts the project's own checks that ``make signoff`` runs
beside the sign-off command.

The sign-off command's release bars, run on the same database, leave the
kit's extra DRC rules out at this size and ended with::

   SIGNOFF PASS niihau_cdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Routing, antenna, DRC and LVS found no fault: no router violation, open or
short, no net over an antenna ratio, no marker of the kit's whole DRC deck
(863 rules, extra rules and metal density included) outside the kit's own
cells, and a clean LVS comparison. No pin is over a slew, capacitance or
fanout limit. Setup meets at every corner in every mode (worst +0.193 ns at
slow, from the arm controller's ``clear`` register to the enable of the leaf
clock gate of lane 1's pin 6), hold too (worst +0.052 ns at fast), and the
``out_clk`` port registers lie within 0.363 ns of their mean at slow. The
project's own checks pass: insertion delay at slow at most 2.836 ns for
``core_clk``, 3.073 ns for ``out_clk`` and 1.590 ns for ``ring_clk`` from the
clock pads, spares (2.31% in 130 groups, every grid point covered), decap, the
floorplan check, the gate-level checks, the hand-off views and the strict
antenna deck.

What stays weak:

- The worst setup path has 0.193 ns to spare at the slow corner beyond the
  specification's 3% uncertainty and 5% derate.
- The SRAM pin nets carry no antenna diode where the pin edge had no free
  site. The sign-off antenna check leaves out only the inputs of the bond
  pads and the output pads, whose LEF gives no gate area. The stricter copy
  of the kit's antenna deck (project target ``antenna-strict``) finds no
  marker in its 31 rules on route-bm's GDS.
- The SDF gate-level simulations (scan shift and memory test, slow and fast)
  pass on route-bm's final database, with each cell's conditional arcs
  reduced to its plain arc and none of the kit's timing checks applied.
- The phase pickers hold the specified 500 ppm and recover every bit up to
  about 1,000 ppm in the reference model, but beyond about 1,100 ppm some
  pins slip.

The RTL drives every SRAM input from a register in its wrapper (specification,
section "SRAM wrappers"). Its testbench covers a disarm during the 256-cycle
clear pass (at a pass cycle drawn from the seed; CI cuts the pass at its
first, 128th and last cycle), the ``test_mode`` inputs of the scan-out
multiplexer and the reset bypass, a core reset releasing up to three fetched
records, and an overflow directed at each cycle between the framer's choice
and take; 27 of 30 mutants are caught (run route-bm, sign-off mutants check).
