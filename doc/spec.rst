=========================
Niihau-CDR specification
=========================

Design
======

Niihau-CDR is a 32-channel blind-oversampling data recovery receiver for a
protocol-tester front end, built in IHP SG13G2 as one flat chip
(``niihau_cdr``, core ``cdr_core``) with 64 pads and eight SRAM macros. Every
probe pin is sampled once per cycle of the 137.5 MHz core clock (7.2727 ns)
without a target clock. A bit spans eight samples, so a pin carries up to
17.1875 Mb/s. The chip recovers the bits of every pin, packs them into 64-bit
records with the pin number and a timestamp, and streams the records on an
8-bit forwarded-clock port at 100 MHz. A register ring on its own 20 MHz clock
configures the part, reads its status and starts the memory test, and it can
be chained through several parts on a board.

The planned size is about 33,000 standard cells. The elastic-buffer depth
``EB_DEPTH`` moves the size most. The requirements accept 52 to 60, and
framer service narrows this to 54 to 60 (see `Elastic buffers`_). The first
synthesis set it to 60 bits per pin, the value whose cell count lies nearest
the estimate: 33,091 standard cells without synthesis buffers (42,874 with
them), against 31,930 at 52 and 33,506 at 58 (runs record "EB_DEPTH at the
first synthesis"). The planned size therefore stands. The design is neither
padded nor cut to reach a size.

Ports, the register ring, the record format and every outcome where requests
meet are given in the interface specification.

Data flow
=========

Each probe pin passes a two-flop synchronizer placed next to its pad and
reaches its lane as one registered wire. Lane 0 takes ``probe[15:0]`` and
lane 1 takes ``probe[31:16]``. Capture hands one pin's 16-sample word to the
lane in every cycle, in pin order. The lane extracts edges, updates the pin's
histogram state, picks the sample phase once per epoch and writes one to three
recovered bits into the pin's elastic buffer. The framer takes 48 bits from any
pin whose buffer holds a full record and writes the record into the output
FIFO, which crosses to the output clock. The serializer sends each record as
eight bytes.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 44 30

   * - Unit
     - Count
     - Function
     - Memory
   * - probe synchronizer
     - 32
     - two flops next to the pad, equal latency for every pin
     -
   * - capture
     - 2
     - 17-sample history per pin, word of pin ``w[3:0]`` each cycle
     -
   * - edge extractor
     - 2
     - 16 transition flags folded into 8 phase counts of 0 to 2
     -
   * - histogram engine
     - 2
     - running epoch counts, epoch store, 16-epoch window sums
     - 64x64 even bank, 64x64 odd bank, 256x48 epoch store
   * - phase picker
     - 2
     - windowed majority with hysteresis, one step per epoch
     -
   * - selector
     - 2
     - 0 to 3 bits per word into the pin's elastic buffer
     -
   * - elastic buffer
     - 32
     - ``EB_DEPTH`` bits, fill, two timestamps, loss flag
     - flops
   * - framer
     - 1
     - round-robin over 32 pins, one record per cycle
     -
   * - output FIFO
     - 1
     - 256 records, ``core_clk`` to ``out_clk``
     - two 256x32 two-port macros
   * - serializer
     - 1
     - 8 bytes per record, valid and ready
     -
   * - register ring
     - 1
     - 96-bit shift register, control and status
     -
   * - memory test
     - 1 sequencer, 8 collars
     - March C- through the BIST ports at core speed
     -

Lane pipeline
=============

Word counter and capture
------------------------

The arm control holds a 10-bit word counter ``word_count`` that is 0 in the
first ARMED cycle and counts every ARMED cycle. Both lanes use it. Its low
byte ``w[7:0]`` is the lane slot, where ``w[3:0]`` is the local pin whose word
is handed over and ``w[7:4]`` is the frame. Pin ``16L + p`` of lane ``L`` is
handed over in every cycle with ``w[3:0] = p``, so each pin delivers a word
every 16 cycles.

Let x(j) be the sample of a pin captured in ARMED cycle j (samples captured
during the clear pass have negative j). The word handed over in cycle j holds
``word[i] = x(j - 15 + i)`` for i = 0 to 15, oldest first, and
``prev = x(j - 16)``. The pipeline from the pad to capture adds a fixed number
of whole cycles that is the same for every pin and every word.

Edge extractor
--------------

The transition flags are ``e[i] = word[i] xor word[i-1]``, with ``prev`` in
place of ``word[-1]``. The word's phase counts are ``count[k] = e[k] + e[k+8]``
for k = 0 to 7, each 0 to 2.

Epochs and the state banks
--------------------------

A pin's epoch is 16 of its words (256 samples, 32 nominal bits). Pin ``p``
closes its epoch with its word in frame ``p``, that is at ``w = 17p``, so one
epoch closes in every frame of a lane. The first epoch after a clear pass
holds only the ``p + 1`` words from ``w = p`` to ``w = 17p``.

Pin ``p`` owns row ``p >> 1`` of the even bank for even ``p`` and of the odd
bank for odd ``p``. The row holds the running counts of the current epoch
(8 x 6 bits), the sample phase ``s`` (3 bits), the pending wrap (2 bits: none,
insert or drop) and the lock flag, 54 of its 64 bits. Rows 8 to 63 are unused
in function and are covered by the memory test.

The macro reads the row in the cycle in which the word arrives and writes it
back ``L`` cycles later. Even pins arrive only in even cycles and odd pins only
in odd cycles, so each bank reads in one parity and must write in the other,
which makes ``L`` odd. The pin's next read of the same row comes 16 cycles
after the first, and the requirements cap a word's state read to write-back at
12 cycles, so ``L`` is one of 1, 3, ..., 11 and no bypass is needed. Because
every macro input is registered in its wrapper (see `SRAM wrappers`_), the read
enters the wrapper in the cycle before the word arrives, addressed from the
next slot. The read data is registered next to the macro and reaches the lane
logic two cycles after the read edge, at stage 2, where stage n is n cycles
after the word arrives. The phase decision is ready at stage 7, and the
write-back enters the wrapper at stage 8 and reaches the macro at stage 9, so
``L`` is 9, the first odd count after the decision.

Epoch store and window
----------------------

The 256x48 epoch store holds the last 16 epoch histograms of each of the
lane's pins at address ``{pin, slot}``. At a close the histogram is
``h[k]`` = running count plus this word's count (each at most 32, 6 bits), it
replaces the pin's oldest stored epoch, and the running counts restart at 0.
The window sum is ``W[k] = h[k]`` plus the 15 other stored epochs of the pin
(10 bits, at most 512). After a clear pass every stored epoch is 0.

In each 16-cycle frame the store makes 15 reads and one write. The 15 stored
epochs of the pin that closes next are read into a window accumulator, and the
histogram of the pin that closed before is written. The slots are offset from
the frame by the read latency and the picker latency, and each pin's 15-epoch
sum is held, double-buffered, until its own picker has taken it. This keeps
pins 14, 15, 30 and 31, which close at the end of a frame, on their own
history (design review, finding R1).

.. list-table:: Epoch store schedule at the macro, position p of frame f
   :header-rows: 1
   :widths: 16 28 56

   * - Position
     - Access
     - Accumulator, with the data of the access two cycles earlier
   * - 0
     - read pin f+1
     - add
   * - 1
     - read pin f+1
     - add, result to the window hold (pin f complete)
   * - 2
     - read pin f+1
     - restart with the first read of pin f+1
   * - 3
     - write pin f-1
     - add
   * - 4
     - read pin f+1
     - add
   * - 5
     - read pin f+1
     - nothing, position 3 was the write
   * - 6 to 15
     - read pin f+1
     - add

Each access enters the wrapper one position earlier. The reads of pin f+1
cover its 15 slots other than the one that its coming close overwrites, and
pin f takes the window hold two cycles after its close, from position 2 of
frame f to position 1 of frame f+1. The write of pin f-1 enters the wrapper at
position 2, which for pin 15 is the last cycle before pin 0's close reloads
the closing-histogram register. The last write of the clear pass reaches
the macro in the first ARMED cycle, so the read of that slot is not made and
adds 0, which is what the cleared row holds.

Phase picker
------------

At each close the picker forms ``T[k] = W[k-1] + W[k] + W[k+1]`` with indices
mod 8 and takes the edge centre ``c`` as the k with the largest ``T``, the
lowest k on a tie. The edge position that the current phase expects is
``cs = (s + 4) mod 8``. With ``margin`` the hysteresis field of the control
register (0 to 63, 8 after reset), the rules are:

#. If ``T[c] > T[cs] + margin`` (strict), the phase steps once. The target is
   ``t = (c + 4) mod 8`` and ``d = (t - s) mod 8``. A distance ``d`` of 1 to 4
   gives ``s + 1`` and 5 to 7 gives ``s - 1``, both mod 8.
#. A step from 7 to 0 sets the pending wrap to drop, a step from 0 to 7 sets
   it to insert, and any other step sets none.
#. Without a step, the lock flag is set when the sum of ``W[k]`` over all k is
   at least 16. Lock then stays set until the next clear pass. A step leaves
   lock as it is.

A margin change from the ring takes effect at the first close after the core
has sampled it, and a close never uses a mix of old and new values.

Selector
--------

The selector works on every word with the phase, wrap and lock read from the
row when the word arrived, that is before the word's own close decision.

.. list-table:: Bits written per word
   :header-rows: 1
   :widths: 20 20 60

   * - Lock
     - Wrap
     - Bits, oldest first
   * - 0
     - any
     - none
   * - 1
     - none
     - ``word[s]``, ``word[s+8]``
   * - 1
     - drop
     - ``word[s+8]``
   * - 1
     - insert
     - ``prev``, ``word[s]``, ``word[s+8]``

The wrap is cleared after the next word, whatever its lock, unless that
word's own close sets a new one. The write reaches the pin's elastic buffer with the word's
``word_count`` as its stamp. The write, with its pin and pointer decode, is one
cycle because the framer reads every buffer's fill in every cycle.

Tracking range
--------------

One phase step per epoch follows a drift of one sample per 256, which is
3,900 ppm, but the 16-epoch window lags a drifting edge by about half its
spread. The requirement holds 500 ppm, where the window spans about 2 samples
and the lag stays near one sample. The reference model recovers every bit of
128 random pins at each of 500, 700, 800, 900 and 1,000 ppm of either sign. At
+1,000 ppm a few pins of other seeds miss a bit before the next insert puts
them back in step, and at +1,100 ppm and -1,500 ppm most pins slip, because
the sample point falls within about one sample of the moving edge. Inserts
follow positive and drops negative offsets up to at least 3,000 ppm, where the
data is no longer error-free.

Elastic buffers
===============

Each pin's buffer is a circular register of ``EB_DEPTH`` bits with a write
pointer, a fill count, two stamps (the waiting record and the one being
assembled), a loss flag and a sticky overflow flag. Its oldest bit sits at
``(write pointer - fill) mod EB_DEPTH``. A record is ready at a fill of 48.
Because ``EB_DEPTH`` is below 96, a pin holds at most one full record.

Every cycle runs the following steps in order:

#. Take. If the framer takes the pin and the fill is at least 48, the 48
   oldest bits leave with the head stamp and the loss flag, the fill drops by
   48, the second stamp becomes the head stamp and the loss flag clears. If the
   fill is below 48 the take is cancelled and nothing changes.
#. Write. If the fill after step 1 plus the ``n`` new bits would exceed
   ``EB_DEPTH``, the head record is discarded first (fill minus 48, second
   stamp to head stamp) and the loss and overflow flags are set. The ``n``
   bits are then written in order. A bit written at fill 0 stores the write's
   stamp as the head stamp, and a bit written at fill 48 stores it as the
   second stamp.
#. The ready flag seen by the framer in the next cycle is ``fill >= 48``.

A record therefore always holds 48 consecutive recovered bits. Its stamp is the
low 10 bits of ``word_count`` at the word that wrote its first bit, and its loss
bit marks the first record after discarded bits.

Service margin
--------------

The fill is at most 50 after the write that makes a record ready (at most 47
before, plus at most 3). A pin's phase steps at most once per epoch of 16
words, so at most one of any 16 consecutive words inserts a bit. The next
``k`` words (``k`` up to 15) then add at most ``2k + 1`` bits, and only ``2k``
if the ready write was itself the insert. The fill after ``k`` words is then at most
``50 + 2k``, and the first write that can overflow is word
``k = floor((EB_DEPTH - 50) / 2) + 1``, which is ``16k`` cycles after the ready
write.

The framer serves one pin per cycle in round-robin order, so a ready pin waits
for at most the other 31 pins. With the ready flag registered and the take one
cycle after the choice, the take comes at most 33 cycles after the ready
write, given FIFO room. This requires ``16k > 33``, so ``k >= 3`` and
``EB_DEPTH >= 54``.

.. list-table:: Margin against framer service
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``EB_DEPTH``
     - First overflow possible
     - Worst take
     - Margin
   * - 52
     - 32 cycles
     - 33 cycles
     - none in the worst alignment
   * - 54
     - 48 cycles
     - 33 cycles
     - 15 cycles
   * - 56
     - 64 cycles
     - 33 cycles
     - 31 cycles
   * - 60
     - 96 cycles
     - 33 cycles
     - 63 cycles

Pins become ready in slot order, two per cycle at most, and the round-robin
order follows it, so in practice a pin waits about 16 cycles, and the
reference model shows no overflow down to a depth of 52 on the workload and on
32 pins aligned in phase. Only depths of 54 and above hold in every
alignment, so the first synthesis chooses ``EB_DEPTH`` within 54 to 60.

Disarm
------

At disarm each buffer keeps its head record if it holds one and discards the
partial record, so the fill becomes 48 or 0 and the write pointer moves back to
the end of the kept record. Selector writes stop in the first DISARMED cycle.
The framer goes on delivering the kept records. The clear pass at the next arm
sets every fill, pointer, stamp and flag to 0.

Framer
======

The framer chooses one ready pin per cycle in round-robin order, starting
after the last chosen pin, and only while the FIFO has room for every record
in flight (write-side count plus records in the framer pipeline below 256).
The chosen pin is masked in the next cycle, which is its take cycle. The
pipeline is choose (cycle t), take and multiplex (t + 1), rotate (t + 2 and
t + 3 as needed) and FIFO write. A cancelled take writes nothing. The record is
``{pin[4:0], loss, stamp[9:0], payload[47:0]}`` with the oldest bit in
``payload[47]`` and pin = 16 x lane + local pin.

Output FIFO and serializer
==========================

The FIFO holds 256 records of 64 bits in two 256x32 two-port macros at the
same address, ``record[63:32]`` in F0 and ``record[31:0]`` in F1. Port A is
written on ``core_clk`` and port B is read on ``out_clk``. The 9-bit pointers
cross in Gray code through two-flop synchronizers. The FIFO is full at 256
records.

Either domain's reset empties the FIFO through a handshake. The side that is
reset first freezes the Gray pointer it sends and raises a request. The other
side enters its FIFO reset when the request arrives and acknowledges it, and
only then are both pointers cleared, so neither side sees a pointer that moved
while the other was running (design review, finding R4). A domain leaves reset
only when its own reset source is released and the request and acknowledge
are low again. The handshake, the pointer synchronizers and the reset
synchronizers run on ungated clocks.

Each side moves the Gray pointer that it sends on the edge at which the macro
writes or reads the row, one edge after the wrapper has taken the access (see
`SRAM wrappers`_). The read side therefore never fetches a row that is not yet
written, and the write side never reuses a row that is not yet read, even when
a clock stops between the two edges. The read logic has one read in flight at
a time, and its record reaches the serializer three ``out_clk`` edges after
the read strobe.

The serializer holds the record being sent and one prefetched record, so
records follow without a gap. It sends byte 0 (``record[63:56]``) first and
ends a record early only at an output-domain reset.

SRAM wrappers
=============

Each macro sits behind its own wrapper, ``cdr_sram_64x64``,
``cdr_sram_256x48`` or ``cdr_sram_2p_256x32``. Every input pin of the macro,
functional and test, is driven straight from a register in the wrapper, and
every data output goes straight into a register, so no path of logic or long
wire ends at a macro pin. An access reaches the macro one cycle after it
enters the wrapper.

A disarm stops the lane clock on the edge that loads the last access into
the wrapper registers, so that access reaches its macro at the next lane edge.
After a capture this is the first edge of the next clear pass or memory test,
and both then write every row. A cut clear pass gets one more lane edge, which
takes its last clear write into the macros and returns the lanes' clear
address to 0. Without that edge the next pass would start at the row where the
cut pass stopped and read pin 0's state row in the middle of the pass, and pin
0 would start from a stale row. The first state bank write of a pass can still
carry a row from before the disarm, and the later rounds of the pass clear
that row again.

.. list-table:: Macro input registers
   :header-rows: 1
   :widths: 24 50 26

   * - Wrapper
     - Registers
     - Clock and reset
   * - ``cdr_sram_64x64``, ``cdr_sram_256x48``
     - ``macro_men_q``, ``macro_wen_q``, ``macro_ren_q``, ``macro_addr_q``,
       ``macro_din_q``
     - lane clock, core reset
   * -
     - ``bist_en_q``, ``bist_men_q``, ``bist_wen_q``, ``bist_ren_q``,
       ``bist_addr_q``, ``bist_din_q``
     - lane clock behind the memory test gate, core reset
   * - ``cdr_sram_2p_256x32``
     - ``macro_a_men_q``, ``macro_a_wen_q``, ``macro_a_addr_q``,
       ``macro_a_din_q``
     - ``a_clk`` (frame gate), FIFO core-side reset (``core_fifo_rst_n``)
   * -
     - ``macro_b_men_q``, ``macro_b_ren_q``, ``macro_b_addr_q``
     - ``b_clk`` (port B multiplexer), output reset masked in ``memtest``
   * -
     - ``bist_en_q``, ``bist_men_q[1:0]`` (port A, port B), ``bist_wen_q``,
       ``bist_ren_q``, ``bist_addr_q``, ``bist_din_q``, each driving the pin
       of both ports
     - ``a_clk`` behind the memory test gate, core reset

Port A's functional registers take the FIFO's core-side reset and not the
core reset (design review, case W5). A soft core reset asserts the core reset
without regard to ``core_clk``, and had it reached these registers just after
a write's macro edge, it would have changed port A's inputs inside the
macro's hold window while port B, still running, read that row. The FIFO's
core-side reset asserts on a ``core_clk`` edge once the reset handshake has
begun, or with ``rst_n``, which resets port B as well. Release 1.1 has these
registers on the core reset; release 1.2 moves them by a metal-only ECO on
release 1.1's layout, with seven spare buffers a wrapper on the FIFO reset's
tree.

Port B's registers, the three above and the read data register ``b_dout_q``,
take the output reset through an OR gate with the port B clock select
(``u_core.u_port_b_reset``), which holds them out of reset while the select is
1. In ``memtest`` they run on ``core_clk`` and the collar compares
``b_dout_q``, so an ``out_reset`` during a test neither clears them nor
releases them off their clock. The select falls with a core reset, so the OR
gives no runt pulse where a multiplexer to the core reset would.

The wrappers are ``u_state_even``, ``u_state_odd`` and ``u_epoch_store`` in
``u_core.u_lane0.u_hist`` and ``u_core.u_lane1.u_hist``, and
``u_core.u_fifo_hi`` and ``u_core.u_fifo_lo``. Every register resets to 0.
Each wrapper keeps its own copy, which flat synthesis would otherwise share
between macros with equal inputs, and ``bist_din_q`` has one register per data
pin although the collar drives every bit with one value. ``A_DLY`` and
``B_DLY`` are tied to 1, ``A_BM`` and every ``BIST_BM`` to all ones, and on the
two-port macros ``A_REN``, ``B_WEN`` and ``B_DIN`` to 0, because port A only
writes and port B only reads. Bits 63:54 of the state banks' data are always
0, so synthesis ties those pins as well. The wrapper registers are 980
flip-flops, and with the longer lane and collar pipelines the change adds
1,105 flip-flops, about 52,000 um² of standard-cell area before scan
replacement.

.. list-table:: Access timing through the wrappers
   :header-rows: 1
   :widths: 34 20 18 28

   * - Access
     - At the wrapper input
     - At the macro pins
     - Result
   * - state bank read for the word handed over in cycle t
     - t - 1
     - t
     - row at the lane in t + 2
   * - state bank write-back of that word
     - t + 8
     - t + 9
     -
   * - epoch store, schedule position p
     - position p - 1
     - position p
     - data at the accumulator in position p + 2
   * - FIFO write, framer write in ``core_clk`` cycle k
     - k
     - k + 1
     - write pointer moves at the end of k + 1
   * - FIFO read, strobe in ``out_clk`` cycle r
     - r
     - r + 1
     - read pointer moves at the end of r + 1, record to the serializer in
       r + 3
   * - memory test access, issued by the collar in cycle c
     - c
     - c + 1
     - read data compared in c + 3

The macro samples its pins at the end of the cycle given. The lane issues its
accesses a cycle ahead, so the latency from a probe sample to its record is
unchanged, while the FIFO and the memory test take the extra cycle.

Throughput
==========

All 32 pins at 17.1875 Mb/s give 550 Mb/s, that is 4 bits per core cycle or
one 48-bit record every 12 core cycles (11.46 million records per second). A
record takes 8 ``out_clk`` cycles, 80 ns or exactly 11 core cycles, so the
port carries 12.5 million records per second.

.. list-table:: Port load
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Payload
     - On the port
     - Port load
   * - all pins at full rate
     - 550 Mb/s
     - 733.3 Mb/s
     - 91.7%
   * - all pins at +500 ppm
     - 550.3 Mb/s
     - 733.7 Mb/s
     - 91.7%

The framer and the FIFO write accept one record per cycle, twelve times the
mean rate. On the sustained workload the reference model reaches a peak FIFO
occupancy of 5 records.

With ``out_ready`` low, records collect in the FIFO at one per 12 cycles, so
256 records take 3,072 cycles or 22.3 us. The serializer's two records and the
buffers' own slack add a little, and the reference model shows the first
overflow 3,133 cycles (22.8 us) after ``out_ready`` falls. Once ``out_ready``
returns, the FIFO drains at the difference between 1/11 and 1/12 of a record
per cycle, so a full FIFO takes 256 x 132 = 33,792 cycles (246 us) to empty.

Throughput figure
-----------------

The testbench reports ``FIGURE throughput_pct`` from the sustained workload
with all 32 pins at full rate and ``out_ready`` high. For each pin it takes
the bits driven between the pin's first and last delivered bit, inclusive. The
figure is the number of delivered bits that equal the driven bit at their
position, as a percentage of that count summed over all pins. The testbench
also prints the lost bits (driven in that span but not delivered), which must
be 0. The specification requires a figure of 100.

Only two stretches of a pin's data lie outside the count (design review,
finding R8):

* Acquisition. The first ARMED cycle follows the arm by the arm synchronizer,
  one PENDING cycle and the 256-cycle clear pass (259 cycles in the reference
  model). With random data within 500 ppm, every pin's first record is taken
  within 2,048 cycles (eight epochs) of the first ARMED cycle. The reference model's worst case over 1,280 random
  pins within 500 ppm is 1,824 cycles, and its first delivered bit was driven
  at most 180 bit periods after the first ARMED cycle.
* Tail. At disarm each pin's partial record, 0 to 47 bits, is discarded, and
  the words still in the lane pipeline are dropped. On the workload the
  reference model leaves at most 49 bits between a pin's last delivered bit
  and the last bit driven before the disarm, and the bound is 52.

Arming, disarming and memory test
=================================

The arm control runs on the ungated core clock.

.. list-table:: Arm control states
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Behaviour
     - Leaves to
   * - DISARMED
     - capture and selector writes stopped, framer delivers kept records
     - PENDING when ``arm`` is 1 (after a memory test only once ``arm`` has
       been seen 0 after the test has ended), TESTING on an accepted test
       start
   * - PENDING
     - waits until no pin holds a full record and the framer pipeline is
       empty, so a re-arm never erases complete records
     - CLEARING, or DISARMED when ``arm`` returns to 0
   * - CLEARING
     - 256 cycles, every row of the lane memories written to 0 (the 256x48 at
       the cycle count, the 64x64 banks at rows 0 to 63 in the first 255
       cycles), every fill,
       pointer, stamp, loss, overflow and lock flag and the word counter
       cleared
     - ARMED after the 256th cycle, DISARMED at once when ``arm`` is 0
   * - ARMED
     - capture, lanes and selector writes run
     - DISARMED at once when ``arm`` is 0
   * - TESTING
     - March C- on all eight macros
     - DISARMED when every collar reports done, then the FIFO is reset
       through the handshake

A memory test start is accepted only in DISARMED with the FIFO empty (write
side), the serializer idle, no pin holding a full record and the framer
pipeline empty. Otherwise it is refused, ``test_refused`` is set and nothing
else changes. The status bit ``arm_pending`` is set in PENDING and CLEARING.

A disarm in CLEARING cuts the clear pass and leaves the lane memories partly
cleared. Capture never starts from a cut pass, because the next arm runs a
whole pass from row 0 and cycle 0 of the word counter.

Disarm stops capture and selector writes at once and discards partial records.
The framer branch stops only when no pin holds a full record. The output
branch stops only when capture is disarmed, the FIFO is empty, the serializer
holds no record and ``out_valid`` is low, as seen by ungated ``out_clk``
registers (design review, finding R2).

Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - port ``core_clk``
     - 7.2727 ns
     - synchronizers, capture, lanes, buffers, framer, FIFO write, arm
       control, memory test
   * - ``out_clk``
     - port ``out_clk``
     - 10 ns
     - FIFO read, serializer
   * - ``ring_clk``
     - port ``ring_clk``
     - 50 ns
     - register ring
   * - ``out_fwd``
     - generated on port ``out_fwd`` from ``out_clk``, divided by 1, same
       polarity
     - 10 ns
     - forwarded clock of the output bus

The clocks are mutually asynchronous. The crossings are the probe
synchronizers, the FIFO pointers and reset handshake, the ring's control and
status, and the reset synchronizers. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most 7 ns with
``set_false_path -hold``, and no asynchronous clock group is declared. Setup
uncertainty is 3% of the period and hold uncertainty 50 ps.

Three root clock gates (``sg13g2_slgcp_1`` behind their wrapper, test enable
from ``test_mode``) sit in the rows next to the clock pads. Each enable is
registered on the ungated clock of its gate.

.. list-table:: Root clock gates
   :header-rows: 1
   :widths: 12 12 40 36

   * - Gate
     - Clock
     - Drives
     - Enabled while
   * - lane
     - ``core_clk``
     - capture, edges, histogram, picker, selector, lane SRAMs
     - clearing, armed or memory test running, and one cycle after clearing
       ends
   * - frame
     - ``core_clk``
     - elastic buffers, framer, FIFO write logic, FIFO port A
     - lane enabled, a pin holds a full record or the framer pipeline is busy
   * - serial
     - ``out_clk``
     - FIFO read logic, FIFO port B, serializer
     - not (disarmed, FIFO empty, serializer idle and ``out_valid`` low)

The probe synchronizers, arm control, reset synchronizers, FIFO handshake and
pointer synchronizers, the output side's empty and idle logic, the ring and
the memory-test sequencer run on ungated clocks.

FIFO port B takes its clock through a multiplexer next to the macro, the gated
``out_clk`` in ``func`` and the frame-gated ``core_clk`` in ``memtest``, with
the clocks exclusive behind it. Each macro port's ``BIST_CLK`` is tied to the
net of its ``CLK``, because the macros' Liberty times ``DOUT`` only from the
functional clock pin (design review, finding R3).

Leaf clock gates
----------------

Each pin's elastic buffer has a leaf gate of its own below the frame gate, 32
in all (``u_framer.g_lane[L].g_pin[p].u_ebuf.u_gate``, the kit's
``sg13g2_slgcp_1`` behind ``cdr_clock_gate``). The gate, its enable and the 98
flops under it sit in the buffer module: the 60 buffer bits, the write
pointer, the fill, the head, both stamps, the loss flag and the overflow flag.
A buffer is written in one cycle of 16 and taken about once per 256, yet it
was clocked in every cycle of the frame branch, and its registers drew 16% of
the chip's standard-cell power on the workload of release 1.3 (runs record
"Release 1.3 power by unit and register group").

The enable is an OR of four terms, each from a register clocked above the
gate, and it covers every cycle in which a flop under the gate can load. The
flops keep their own load conditions under the gate, so the selector's bit
positions still pick the bits that a write changes.

.. list-table:: Leaf gate enable
   :header-rows: 1
   :widths: 12 38 14 36

   * - Term
     - Register
     - Clock
     - Opens the gate for
   * - write
     - the lane's one-hot slot register ``write_select[p]`` in the framer,
       set in the cycle before the pin's write
     - frame branch
     - the pin's write, at most one cycle in 16
   * - take
     - the framer's choice register ``take_select[16L + p]``
     - frame branch
     - the pin's take, one cycle after its choice
   * - clear
     - the arm control's ``clear``
     - ``core_clk``
     - every cycle of the clear pass, which zeroes fill, head, pointer and
       flags
   * - disarm
     - the framer's ``armed_q`` high with ``armed`` low
     - frame branch, ``core_clk``
     - the disarm cycle, which cuts the fill back to 48 or 0

The test enable is ``scan_en``, so shift clocks every flop under the gates,
while scan capture (``test_mode`` high, ``scan_en`` low) exercises the
enables. The asynchronous reset needs no clock. The assertion
``closed_gate_holds`` in the buffer module checks in every cycle with the
enable low that no flop under the gate would have changed.

A record holds 48 bits and a write slot carries at most 3, so a pin is taken
at most once per 16 of its slots. Over N cycles of the frame branch with F
cycles of clear pass or disarm, a gate is therefore open in at most
ceil(N / 16) + ceil(N / 256) + F cycles. On the workload the frame branch
runs for 15,237 of the 21,811 core cycles, and the planned duty is 1,270
cycles (8.33%). The duty measured from the simulation is 7.48% to 7.99% over
the run and at most 6.52% over its peak window (runs record "Leaf clock gate
checks").

Each SRAM wrapper has one more leaf gate, ``u_gate_bist``, on the clock of its
memory test registers. That is the lane branch in the state banks and epoch
stores and ``a_clk`` (frame branch) in the FIFO wrappers, whose collar drives
both ports from port A's clock, so no test register runs on ``b_clk``. The
collar ``u_bist`` and the wrapper's ``bist_en_q``, ``bist_men_q``,
``bist_wen_q``, ``bist_ren_q``, ``bist_addr_q`` and ``bist_din_q`` sit under
the gate, 105 flops in a state bank, 95 in an epoch store and 85 in a FIFO
wrapper, 780 in all after synthesis. The macro input registers of the
functional ports, the read data registers and the sequencer stay on their
clocks. The test registers load only in a memory test, yet on the workload
of release 1.3 they drew 3.47 mW (5.3% of the standard-cell power) and their
leaf buffers 0.80 mW more (runs record "Release 1.3 power by unit and register
group").

.. list-table:: Memory test gate enable
   :header-rows: 1
   :widths: 12 38 14 36

   * - Term
     - Register
     - Clock
     - Opens the gate for
   * - test_start
     - the sequencer's ``test_start``, high for one cycle
     - ``core_clk``
     - the edge at which the collar leaves IDLE
   * - bist_active
     - the wrapper's ``bist_active``, loaded in every cycle with the
       collar's ``busy`` (state not IDLE) or ``test_start``, reset with the
       collar
     - the wrapper's clock
     - every later edge of the test, up to the edge after the collar returns
       to IDLE

The enable is never high on the workload, so the gates' duty there is 0. In a
memory test a gate is open for the collar's busy cycles and two more in each
test. That covers every edge at which the collar or a test register can load,
because the test registers take the collar's last output change (``bist_en``
in DROP) two edges before the collar returns to IDLE. In the testbench's
memory test run a state bank's gate is open in 1,296 of 17,319 lane cycles,
two tests of 646 busy cycles each (runs record "Leaf clock gate checks"). A
core reset clears ``bist_active`` with the collar, so a cut test leaves the
gate closed. In scan the test enable ``scan_en`` opens the gate for shift, as
in the buffers. The assertion ``idle_holds`` in the collar checks on the
wrapper's ungated clock that IDLE without ``test_start`` changes no collar
flop, and ``closed_gate_holds`` in the wrapper checks that with the enable low
the collar is in IDLE without ``test_start`` and every test register's input
equals its output.

The other register groups load in most cycles in which they are clocked.
Capture, edges, histogram, picker and selector take a word or a state bank
row in every armed cycle, and the framer's take and record stages follow the
FIFO writes, so they keep their root gates alone.

Resets
------

``rst_n`` asserts asynchronously and is released through a two-flop reset
synchronizer in each domain, bypassed when ``test_mode`` is 1. The ring can
also hold the core domain or the output domain in reset on its own. A soft
reset enters the target domain's reset synchronizer as an asynchronous
assert. The ring domain is reset only by ``rst_n``.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 16 22 46

   * - Source
     - Domains
     - Minimum length
     - Effect
   * - ``rst_n``
     - all
     - 200 ns (four ``ring_clk`` periods)
     - every flop cleared, control register to 0x080, FIFO emptied, arm
       control DISARMED
   * - ``core_reset``
     - core
     - one ring load to the next (97 ``ring_clk`` periods, 4.85 us)
     - lanes, buffers, framer, arm control and memory test cleared, FIFO
       emptied through the handshake
   * - ``out_reset``
     - output
     - one ring load to the next (97 ``ring_clk`` periods, 4.85 us)
     - serializer and FIFO read side cleared, ``out_valid`` low, FIFO emptied
       through the handshake

The reset must last long enough for each domain's synchronizer and for the
FIFO handshake. The handshake needs about three cycles of each of
``core_clk`` and ``out_clk`` (about 52 ns) for the request and the acknowledge
to cross. The slowest release is the ring's synchronizer at two ``ring_clk``
edges (100 ns). Both fit within 200 ns. A soft reset is at least 4.85 us long,
far beyond either. A domain stays in reset after its source is released until
the handshake has completed, so a shorter gap between the two domains' resets
is harmless. What each reset does at the ports is given in the interface
specification.

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, memory test idle
     - all four as above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``core_clk``, ``out_clk`` and ``ring_clk`` at 50 ns
   * - ``memtest``
     - ``test_mode`` = 0, memory test running
     - as ``func``, with FIFO port B on ``core_clk``

Scan
----

Scan has eight chains. Chains 0 to 5 are on ``core_clk``, chain 6 on
``out_clk`` and chain 7 on ``ring_clk``, so no chain changes clock. Chain i
starts at ``probe[i]`` (the pad's input, before the synchronizer) and ends at
``out_data[i]`` through a ``test_mode`` multiplexer ahead of the pad. No chain
ends on a synchronizer's first stage. Shift runs at 20 MHz.

Memory test
===========

The ring starts March C- on all eight macros at once. A collar next to each
macro generates addresses and all-0 and all-1 data backgrounds, drives the
BIST port through the wrapper's test registers one cycle after it issues an
access, and compares the registered read data three cycles after it issues
the read. The sequence is up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), 10 operations per
row. The two-port macros run it through port A and then through port B. The
longest collar needs 2 x 10 x 256 = 5,120 cycles (37 us), so ``test_busy`` is
set for a little over that time. The sequencer returns ``test_done`` and a
fail bit per macro to the ring.

Every port holds ``MEN`` and ``BIST_MEN`` low for a cycle before and after each
change of ``BIST_EN``, as the macro datasheet requires: no access at the edge
that changes ``BIST_EN`` at the macro or at the two edges after it. The
wrapper delays every test pin by the same edge, so the collar's spacing holds
at the macro, and an assertion in each SRAM wrapper checks it at the
registered macro pins. After a test the FIFO is reset and capture needs a new
arm, with ``arm`` seen 0 at least once (design review, finding R5).

Floorplan and clocking
======================

Sizes
-----

The die is square and core-limited. The core followed from a starting
utilization of 55%, standard cells and macros over the core area, and was
then frozen at that outline.

.. list-table:: Macro area (from the LEF views)
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - 64x64
     - 784.48 x 64.36
     - 4
     - 4 x 50,489 = 201,957
   * - 256x48
     - 596.48 x 118.78
     - 2
     - 2 x 70,850 = 141,700
   * - 2P 256x32
     - 702.83 x 136.97
     - 2
     - 2 x 96,267 = 192,533
   * - total
     -
     - 8
     - A_mac = 536,190

With A_std the standard-cell area, the core side is
``a = sqrt((A_mac + A_std) / 0.55)``. The planned estimate is
A_std = 0.62 mm² (33,000 cells at about 19 um² each, about 5,400 of them scan
flops of 69 um²). This gives a core area of (0.536 + 0.62) / 0.55 =
2.10 mm² and a side of 1.45 mm. The first synthesis at ``EB_DEPTH`` = 60 gives
A_std = 0.573 mm² without synthesis buffers, and with the floorplan's own
count (cells after buffer removal, tie and keep cells, 0.581 mm²) the core is
(0.536 + 0.581) / 0.55 = 2.03 mm², 1,425.12 x 1,425.06 um after rounding to
the row and site grid, at 54.99% utilization (runs record "Placement of the
trial netlist"). With one control register per lane kept apart (runs record
"Macro bands against global-route overflow") the count is 0.585 mm², and the
core is 1,428.48 x 1,428.84 um at 54.96%. That outline is frozen. The SRAM
wrapper registers (section "SRAM wrappers") add 1,105 flops, and the floorplan
count rises to 0.637 mm², 57.5% of the same core (run route-t).

The die is the core plus 0.68 mm, for the seal ring (70 um), bond pads (70 um),
pads (180 um) and core ring space (20 um) on both sides, so 2,110 um square. A
side then holds 1.77 mm of pad ring between the 180 um corners, of which 16
pads of 80 um take 1.28 mm, and the remaining 0.49 mm takes I/O fillers, one
beside every supply pad (design review, finding R6).

The plan's macro row of a 64x64 beside a 256x48 is 784.48 + 596.48 =
1,380.96 um wide. It fits the 1,428 um core only flush with the west core edge
and with the two halos touching, and a 64x64 beside a FIFO macro (1,487.31 um)
fits nowhere. No vertical layer passes a macro, because Metal1 to Metal4 are
blocked there and Metal5 runs horizontally and carries the straps. The macros
are therefore arranged so that none has logic on both sides that talks across
it:

.. list-table:: Macro placement (core from x = 340.32, y = 340.20 um)
   :header-rows: 1
   :widths: 22 12 33 33

   * - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - E0, lane 0 even bank
     - R0
     - 340.32, 1670.76
     - down, the lane 0 channel
   * - H0, lane 0 epoch store
     - R0
     - 1148.64, 1617.84
     - down, the lane 0 channel's open east end
   * - O0, lane 0 odd bank
     - MX
     - 372.48, 1406.16
     - up, the lane 0 channel
   * - F0, FIFO upper half
     - R0
     - 372.48, 1243.62
     - down, the middle of the core
   * - F1, FIFO lower half
     - MX
     - 372.48, 725.76
     - up, the middle of the core
   * - O1, lane 1 odd bank
     - R0
     - 372.48, 638.82
     - down, the lane 1 channel
   * - H1, lane 1 epoch store
     - MX
     - 1148.64, 374.22
     - up, the lane 1 channel's open east end
   * - E1, lane 1 even bank
     - MX
     - 340.32, 374.22
     - up, the lane 1 channel

Each lane's even bank and epoch store share the band along the north or south
edge rows, and the odd bank faces them across a lane channel of 200 um, so one
region holds the lane's histogram logic and opens to the east. Each FIFO macro
stands back to back with an odd bank, 23 um away, and the FIFO pair faces
across the 381 um middle of the core, where the elastic buffers, the framer and
the FIFO logic sit. The middle opens to the east pads and the serializer.

Placement
---------

Rows of standard cells 20 um deep run along the north, south and west
core edges and hold the probe synchronizers, the clock root gates and the
reset synchronizers next to their pads (design review, finding R7). Behind the
north and south bands only those pad cells stand, under soft placement
blockages, and their wires reach the core through the 24 um between the even
bank and the epoch store of each band.
The rows were 50 um deep until the SRAM wrapper registers came. The lane
channels then had no room to legalise the clock tree's repair, cells were
moved across the band macros, and global routing overflowed (runs route-w to
route-ae). At 20 um, with the channels 30 um taller, the chip routes with no
overflow (run route-af).

The 20 um of rows between the core's west edge and the odd banks and FIFO
macros, the only way on that side from a lane channel to the FIFO channel,
take no logic either (soft placement blockages, release 2.0): with gates of
lane 1's write stage placed there, their nets overflowed the passage and went
round by the east column (run route-bf). The legalisations after the tree,
its repairs, the global route's repair and the ECO rounds keep cells out of
the strips and these passages alike, since the detailed placer does not read
soft blockages. A cell that they cannot place near its place, or move far,
goes once more to the nearest place within a window round it (30 um along the
rows each way, 12 um up and down) where its row neighbours, shifted along the
row, make room; the windows are worked in the order of the cells' names by
the flow's own script, so that a stage repeats exactly from the same input
(record "Release 2.0 trials"). While the global placer spreads the logic, 8%
of each lane channel's rows are held by temporary cells, so that the clock
tree, the repairs and the ECO rounds find room beside their drivers there;
lane 1's channel otherwise held 0.84 of its free rows after the global route,
against 0.72 in the rest of the core.

Macros keep a halo of at least 12 um, and channels with pins on both sides are
at least 100 um wide. Macros are placed in R0 or MX only, so their Metal4
supply pins run upright and cross the Metal5 straps, and every macro's pin
edge faces the logic that uses it. The exact coordinates are set by the
floorplan script.

Spare gates stand in 106 groups on a square grid of 98.3 um, each of 13 cells
(two nand2, two nor2, two inv, buf_2, buf_4, mux2, a21oi, o21ai, xor2 and a
flop) with their inputs tied low, 2.5% of the cell area. They are fixed before
global placement, so that the logic spreads round them. The spare flop is
clocked from the frame gate, which gives it a place in the built tree. Decap
cells fill the free rows before detailed routing.

Clock trees
-----------

Each clock is buffered from its pad through its root gate near the pad. The
insertion delay from the pad to any clock pin is at most 3.5 ns at the slow
corner. The output bus sets this limit. ``out_data`` and ``out_fwd`` leave
through the same pad type from the same ``out_clk`` input, so the pad delays
cancel. What remains against the 4.5 ns output delay is the tree, the flop's
clock-to-output and the test multiplexer within 10 - 4.5 - 0.30 = 5.2 ns, and
a 3.5 ns tree leaves 1.7 ns for the other two. The clock gates sit against the
insertion cap because, with capture disarmed, the clock trees are the idle
load.

The registers that take ``out_ready`` stand in a block beside its pad at the
east edge, fixed before placement: the byte shift register ``rest``, its
count, ``out_valid``, ``next_valid`` and the prefetch register
``next_record`` that loads the shift register, 125 registers in eight columns
by bit, with a free column pitch for their multiplexers. ``out_ready`` is
launched by ``out_fwd``, which leaves the chip through two pads after
``out_clk``, and crossed the die to these registers while the placer kept them
at the FIFO macros; beside the pad the serial tree needs no late start. The
eight ``out_data`` registers stand beside their own pads and take a branch of
their own from the serial gate's root buffer, delayed by a chain of buffers to
the mean clock arrival of the block's registers, since they take ``out_ready``
too. The frame and lane gates stand beside the ``core_clk`` pad, which drives
them with no buffer between, and the row buffers of the synchronizers along
the core's edges are fed through a buffer every 300 um. On run route-an the
insertion delay at the slow corner was at most 3.274 ns for ``core_clk`` and
2.990 ns for ``out_clk``, ``out_ready`` met its budget with 0.316 ns and the
output bus its 4.5 ns output delay with 1.124 ns to spare.

Release 2.0 grows the trees by region. The macro rows leave the core in
regions that a wire can cross without going round a row's end: the column
east of the rows, the three channels between them and the strips along the
north and south edges (``CTS_REGIONS``). Lane 1's channel, for one, meets the
rest of the chip only at its east mouth and along the core's west edge. Each
clock net above the registers (the pads' nets, the root gates' branches and
the FIFO's read clock) gets a buffer in each region that holds its registers,
and the tree builder grows a tree below each of them, inside its region. A
hub buffer in the east column, one for each of those nets, feeds the region
buffers along paths that keep 5 um off every macro, with a repeater every
300 um on a point of the path outside the macros' halos. Grown over the whole
core, the builder's upper nets had crossed the macro rows, and the global
router took them round the rows' ends (run route-av: 4.427 ns at the latest
register).

Below each leaf gate the flow builds a tree of its own, one part in each
region that holds the gate's registers, with the gate amid the parts' top
buffers. The leaf gates hang on a trunk of their own, fed from their branch's
hub. The registers in the edge rows beside the pads get row buffers fed from
their hub. The flow then times every group (a region buffer, a leaf gates'
trunk or a row buffer) at the slow corner with placement parasitics, and
gives each group of a clock net whose registers arrive on average more than
50 ps before the clock's latest group a chain of ``sg13g2_buf_4`` ahead of
it (``flow/clock_balance.tcl``). The latest group gets none, so the chains
never delay a clock's latest registers.

The serial gate's branch starts behind a chain of nine buffers, which brings
the registers that take ``out_ready`` to about 3.0 ns; the FIFO's clock
multiplexer is fed ahead of that chain, so that the FIFO's read side stays
within the insertion limit.

Power
=====

The grid uses Metal1 rails, Metal5 straps over the logic and across the
macros, and TopMetal1 and TopMetal2 straps tied to a core ring that is fed by
one core ``VDD`` and one ``VSS`` pad on each side. On the east and west sides
the ring joins the pad ring's supply bus beside each pad. The north and south
pads are joined to the ring by stubs onto their pins, ``VDD`` on TopMetal2
and ``VSS`` on TopMetal1 with TopVia2 cuts onto its ring. No stub may be wider
than 30 um, the kit's limit for top metal without a slit, so the chip as
released has two stubs side by side over each of these pins, 19.00 um wide and
2.00 um apart on TopMetal2 and 19.18 um wide and 1.64 um apart on TopMetal1,
besides a narrower second stub of 17.04 um on the north ``VSS`` pad. The grid
script draws them so. Releases 1.1 and 1.2 have one 40 um stub in their place,
and release 1.3 split them by a metal-only change.

Static IR drop must stay within 2% per core rail at 1.25 times peak, where
peak is every pin toggling random data at full rate with the output streaming.
The drop scales with the current, so the limit at the peak workload is
2% / 1.25 = 1.6%, or 19.2 mV at 1.2 V. The chip is one level, so the whole
budget belongs to it.

The epoch stores are accessed in every cycle while armed (15 reads and one
write per frame). Each state bank makes 8 reads and 8 writes per frame, reads
in every second cycle and writes in the others. The FIFO macros are written
and read about once per 12 core cycles at full rate.

With capture disarmed and clocks running, standard-cell power must be at most
15% of peak. The lane and frame gates are then off, and the serial gate is off
once the output is idle, so the load is the ungated trunks, the ring, the
synchronizers and the reset logic. The project's own script measures the
ratio from a disarmed run of the testbench.

Spare cells take at least 2% of the cell area on a regular grid. A spare
counts only while it is still a spare, with every input tied off and no load
on its outputs, so the spares that an ECO takes into use no longer count.
Decap fills the free rows before detailed routing.

Verification
============

Reference model
---------------

``model/cdr_model.py`` is the executable form of this specification from probe
samples to records. It is exact in the content of every record of a pin. The
framer, FIFO and port follow the rules above with fixed latencies, so their
cycle timing is close to the RTL but not exact, and records can interleave
differently between pins. ``model/test_model.py`` (pytest) checks the model
against the figures given here. Run as a program with ``--records`` and
``--closes``, the model writes the workload's records in delivery order and
the window sums, phase and lock of every close, counted in cycles from the
first ARMED cycle, for the testbench to compare against. Its
``sample_offset`` sets which stream sample is captured in a given cycle, and
it must match the testbench's start and the fixed latency from the pad to
capture.

Test stimulus
-------------

The testbench and the model drive the same stimulus, defined in integers.

Each pin ``p`` has a seed, a phase offset ``phi_p`` (0 to 7) and a frequency
offset ``ppm_p`` (an integer). Its data bits come from a 31-bit Fibonacci
LFSR for x^31 + x^28 + 1 with a nonzero seed. With the register ``r`` loaded
with the seed, step n computes ``f = r[30] xor r[27]``, shifts
``r = {r[29:0], f}`` and yields data bit ``d_p(n) = f``, for n = 0, 1, 2, ...

Sample k of pin ``p`` (k = 0, 1, 2, ...) is

``S_p(k) = d_p( floor( (k + phi_p) * (1000000 + ppm_p) / 8000000 ) )``

computed in 64-bit integers, and the pin is low before sample 0. The
testbench drives sample k onto ``probe[p]`` in core cycle k after its chosen
start, away from the ``core_clk`` edge. A positive ``ppm_p`` makes the data
faster, so the pin's phase moves down and it inserts bits.

The sustained workload uses, for p = 0 to 31,

* ``seed_p = ((p + 1) * 0x2545F491) mod 2^31``,
* ``phi_p = 3p mod 8``,
* ``ppm_p = ((389 p) mod 1001) - 500``, which spans -500 to +496.

As a check, pin 0 (seed 0x2545F491, phase 0, -500 ppm) yields the data bits
``0001 1110 1101 0100 1010 0000 0011 0011`` for n = 0 to 31, and pin 1 has
seed 0x4A8BE922, phase 3 and -111 ppm.

Model results
-------------

.. list-table:: Reference model checks
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - workload, 300 epochs, port at 100 MHz x 8 bits
     - every bit between each pin's first and last delivered bit correct,
       0 lost, no overflow, stamp steps 368, 384 or 400
   * - 16 pins at +750 ppm, 16 at -750 ppm, 150 epochs
     - inserts only on the positive pins, drops only on the negative pins,
       every bit correct
   * - 16 pins at +3,000 ppm, 16 at -3,000 ppm, 60 epochs
     - inserts dominate on the positive pins and drops on the negative pins
   * - workload with ``out_ready`` low for 4,400 cycles
     - first overflow 22.8 us after ``out_ready`` falls, every discarded
       record counted by a loss bit, stamp steps after a loss outside 368 to
       400
   * - overflow in the choice cycle
     - take cancelled, nothing written, the next record carries the loss bit
   * - overflow write one cycle after the choice
     - take first, record kept whole, no overflow
   * - disarm with full records waiting, re-arm at once
     - PENDING until they are delivered, each delivered once, the first
       record after the re-arm holds only new bits, a test start meanwhile
       refused
   * - acquisition and tail
     - first take within 2,048 cycles of the first ARMED cycle, at most
       47 bits discarded per pin at disarm

Testbench runs
--------------

The self-checking testbench is written from this specification and the
interface specification. It checks every record's content against the driven
data. It also holds its own copy of the lane rules of this specification
(capture, histogram, picker and selector), finds from the first records which
stream sample was captured in the first ARMED cycle, and then requires every
payload and stamp to equal that model's. The Python reference model is not
run by the testbench, which cannot call it; both follow the same stimulus
definition, and the model's figures above are the ones the runs check.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``+test=workload``
     - sustained workload, ``FIGURE throughput_pct``, lost bits, activity for
       power
   * - ``+test=tracking``
     - pins 0, 14, 15, 16, 30 and 31 at edge phases four samples from their
       neighbours, pin 14 at +500 ppm, every record against the lane model
       (window sums and phase are not visible at the ports, so a pin that
       picked another pin's history shows as wrong bits)
   * - ``+test=wrap``
     - 16 pins at +750 ppm and 16 at -750 ppm, inserts and drops seen in the
       stamp steps, data exact across every wrap
   * - ``+test=arming``
     - disarm with records queued and the serializer at each byte position,
       re-arm while full records wait (each record delivered once), and a
       disarm during the 256-cycle clear pass followed by a new session
       checked against the lane model
   * - ``+test=overflow``
     - ``out_ready`` low past the FIFO depth, loss bits and stamps, a phase
       with ``out_ready`` high 5% of the time so that choices meet overflows
       at random, then single records released at 33 consecutive core-cycle
       offsets so that an overflow falls in each cycle between the framer's
       choice and its take
   * - ``+test=resets``
     - each reset alone and together at its minimum length, in mid-traffic,
       at random clock offsets, with an access in the first cycle after it
   * - ``+test=reset_fetch``
     - a core reset loaded before each byte of a streaming record, at most
       three fetched records released
   * - ``+test=memtest``
     - March C- on every macro, start refused while armed or while records
       wait
   * - ``+test=memory_fault``
     - the memory test against the testbench's macro models with one coupling
       fault, each faulty macro's fail bit set
   * - ``+test=test_mode``
     - the reset bypass and the scan-out multiplexer with ``test_mode`` high
   * - ``+test=ring``
     - ring shift and load during traffic, the 96-bit frame returned as
       specified, margin changes, a new capture at margin 2
   * - ``+test=threshold``
     - the picker's step rule at its boundary on the 16 pins of lane 0, at
       margin 19: one close exactly at ``T[cs] + margin`` that locks without
       a step, then one more edge on the even pins, which step from phase 0
       to 7 with an insert, while the odd pins stay at the threshold; every
       record's stamp against the selector table and the lane model

RTL changes
===========

The RTL was frozen until the first routed chip was judged. A change to
``rtl/`` needs a reason from a timing or layout report, a review finding or a
failing test, given in its commit and in the runs record that shows it. The
SRAM wrapper registers (section "SRAM wrappers") came from the routed chip's
worst path, and the extra lane clock edge after a clear pass from a failing
testbench run and the third design review.
