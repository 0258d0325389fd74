==========================
Niihau-CDR interface
==========================

Niihau-CDR has 64 pads, sixteen a side. The probe pins enter on the west,
south and north sides, the clock, reset, ring and test pins on the north, and
the output port on the east. Every signal pad is listed below with the clock
it belongs to and its budget in ``func`` and ``memtest``.

Ports
=====

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 15 6 19 16 12 32

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Budget
   * - ``probe[13:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - none
     - asynchronous, ends at its synchronizer
   * - ``probe[29:16]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - none
     - asynchronous, ends at its synchronizer
   * - ``probe[15:14]``
     - in
     - ``sg13g2_IOPadIn``
     - north, west end
     - none
     - asynchronous, ends at its synchronizer
   * - ``probe[31:30]``
     - in
     - ``sg13g2_IOPadIn``
     - north, east end
     - none
     - asynchronous, ends at its synchronizer
   * - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north, centre
     - ``core_clk``
     - 7.2727 ns period
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north, centre
     - none
     - asynchronous assert, low for at least 200 ns
   * - ``ring_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``ring_clk``
     - 50 ns period
   * - ``ring_in``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``ring_clk``
     - input delay 20 ns, minimum 0
   * - ``ring_load``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``ring_clk``
     - input delay 20 ns, minimum 0
   * - ``ring_out``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - ``ring_clk``
     - output delay 22 ns, minimum 0
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - static in each mode
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - static in each mode
   * - ``out_clk``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - ``out_clk``
     - 10 ns period
   * - ``out_ready``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - ``out_clk``
     - input delay 5.0 ns, minimum 0, against the ``out_fwd`` port edge
   * - ``out_fwd``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``out_fwd``
     - ``out_clk`` forwarded, same polarity
   * - ``out_data[7:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``out_fwd``
     - output delay 4.5 ns, minimum 0
   * - ``out_valid``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``out_fwd``
     - output delay 4.5 ns, minimum 0

Each side also holds one core ``VDD`` (``sg13g2_IOPadVdd``) and one ``VSS``
(``sg13g2_IOPadVss``) pad, and the north and east sides each hold one
``IOVDD`` (``sg13g2_IOPadIOVdd``) and one ``IOVSS`` (``sg13g2_IOPadIOVss``).
The probe pads on the west side are in order from ``probe[0]`` at the north
end. On the north side ``probe[15:14]`` lie at the west end, ``core_clk`` and
``rst_n`` in the centre, and ``probe[31:30]`` at the east end.

Outputs drive 5 pF and inputs are driven by the equivalent of
``sg13g2_buf_4``. The output pads' Liberty capacitance limit of 2.6 pF lies
below that load, so these ports carry it as a board load, which the pads'
delay tables still cover.

In ``shift``, ``probe[7:0]`` are the scan inputs of chains 0 to 7 with an input
delay of 20 ns, and ``out_data[7:0]`` the scan outputs with an output delay of
22 ns, both with a minimum of 0 against the 50 ns clock of their chain. The
scan outputs pass a multiplexer on ``test_mode`` ahead of the pad.

Output port
===========

Handshake
---------

``out_data`` and ``out_valid`` are registered on ``out_clk``. ``out_fwd`` is
``out_clk`` passed through an output pad, and the receiver samples
``out_data`` and ``out_valid`` on its rising edge. A byte is transferred at a
rising ``out_clk`` edge at which ``out_valid`` and ``out_ready`` are both 1.

* ``out_valid`` rises with byte 0 of a record and stays 1 until byte 7 has been
  transferred. While ``out_ready`` is 0, ``out_data`` holds the byte.
* When the next record is ready, its byte 0 follows byte 7 of the previous one
  without a gap. Otherwise ``out_valid`` is 0 after byte 7.
* ``out_data`` carries no meaning while ``out_valid`` is 0.
* A record is never ended early except by an output-domain reset.

The receiver launches ``out_ready`` from ``out_fwd``, so its 5.0 ns budget is
checked against the ``out_fwd`` port edge at each corner. No window from
``out_clk`` at its pad is timed.

Record format
-------------

.. list-table:: Record (64 bits)
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - ``pin``
     - probe pin, 16 x lane + local pin
   * - 58
     - ``loss``
     - 1 in the pin's first record after discarded bits
   * - 57:48
     - ``stamp``
     - low 10 bits of the word counter at the word that wrote the record's
       first bit
   * - 47:0
     - ``payload``
     - 48 consecutive recovered bits, oldest in bit 47

Bytes are sent most significant first: byte 0 is ``record[63:56]``
(``pin``, ``loss``, ``stamp[9:8]``), byte 1 is ``stamp[7:0]`` and bytes 2 to 7
are ``payload[47:0]``. ``out_data[7]`` is the most significant bit of each
byte.

The word counter counts every cycle of capture from 0 at the first ARMED cycle,
and a pin's words fall every 16 counts, so ``stamp[3:0]`` always equals the
local pin (``pin[3:0]``). Between consecutive records of a pin without loss
the stamp advances by 384 (24 words of two bits), and by 368, 384 or 400 when
an insert or a drop falls within the record. After ``n`` discarded records it
advances by about ``384 (n + 1)`` mod 1024, which equals the normal step when
``n`` is a multiple of 8. The ``loss`` bit marks every loss, whatever its
length.

Register ring
=============

Shift and load
--------------

The ring holds a 96-bit shift register ``shift[95:0]``, a 10-bit control
register and the status inputs. At each rising ``ring_clk`` edge:

* with ``ring_load`` low, ``shift`` takes ``{ring_in, shift[95:1]}``,
* with ``ring_load`` high, the control register takes ``shift[9:0]`` (bits 95
  to 10 are ignored) and ``shift`` takes the 96 status bits.

``ring_out`` is the register ``shift[0]``, so the host sends bit 0 first and
receives status bit 0 first. Several parts share ``ring_clk`` and
``ring_load``, with ``ring_out`` of one part driving ``ring_in`` of the next.
For a chain of N parts the host shifts 96N bits with ``ring_load`` low and
then gives one edge with ``ring_load`` high. The first 96 bits sent land in
the part farthest from the host, so the host sends the control words of the
last part first. The status read during the same pass comes out last part
first, each bit 0 first.

After ``rst_n`` the control register is 0x080 (margin 8, everything else 0) and
``shift`` is 0.

Control
-------

.. list-table:: Control register (10 bits)
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``arm``
     - 1 arms capture (level)
   * - 1
     - ``core_reset``
     - 1 holds the core domain in reset
   * - 2
     - ``out_reset``
     - 1 holds the output domain in reset
   * - 3
     - ``test_start``
     - a load that writes 1 while the previous value was 0 requests one memory
       test
   * - 9:4
     - ``margin``
     - hysteresis margin of the phase picker, 0 to 63 edges

``arm`` reaches the core through a two-flop synchronizer. ``margin`` is
qualified by a toggle that the ring flips at every load, and the core samples
``margin`` when the synchronized toggle changes. ``test_start`` is a toggle
flipped at each requesting load, synchronized and edge-detected in the core.
``core_reset`` and ``out_reset`` assert the target domain's reset
synchronizer directly. Every control value lasts from one load to the next,
at least 97 ``ring_clk`` periods (4.85 us), so the core never misses a change.

Status
------

.. list-table:: Status (96 bits, captured at each load)
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Name
     - Meaning
   * - 31:0
     - ``overflow``
     - per pin, set when the pin discards a record, cleared when a clear pass
       starts or by a core reset
   * - 63:32
     - ``lock``
     - per pin, the lock flag of the phase picker. A close of a word still in
       the lane pipeline at a disarm may set it
   * - 64
     - ``armed``
     - clear pass done and capture running
   * - 65
     - ``arm_pending``
     - arm requested and waiting for full records to drain or for the clear
       pass
   * - 66
     - ``test_busy``
     - memory test running, until the FIFO reset after it completes, which
       needs ``out_clk``
   * - 67
     - ``test_done``
     - set at the end of a test, cleared by the next accepted start or by a
       core reset
   * - 68
     - ``test_refused``
     - set when a start is refused, cleared by the next accepted start or by a
       core reset
   * - 76:69
     - ``test_fail``
     - per macro, valid with ``test_done``: 0 E0, 1 O0, 2 H0, 3 E1, 4 O1,
       5 H1, 6 F0, 7 F1
   * - 77
     - ``core_in_reset``
     - core domain in reset
   * - 78
     - ``out_in_reset``
     - output domain in reset
   * - 79
     - ``fifo_empty``
     - FIFO empty as seen by the output domain, 1 while the FIFO is held in
       reset
   * - 95:80
     -
     - 0

E and O are the even and odd state banks, H the epoch store of lane 0 or 1,
and F0 and F1 the upper and lower halves of the FIFO. Every status bit crosses
into ``ring_clk`` through its own two-flop synchronizer, so a captured bit is
two to three ``ring_clk`` periods old and the bits of one capture are not
guaranteed to come from the same core or output cycle.

Reset behaviour
===============

``rst_n`` clears every flop asynchronously. While a domain is in reset, the
ports behind it accept nothing.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During
     - After release
   * - ``rst_n``
     - ``out_valid`` and ``out_data`` 0, ``ring_out`` 0, ``ring_in``,
       ``ring_load`` and ``out_ready`` ignored, capture disarmed
     - the ring ignores the first two ``ring_clk`` edges after ``rst_n``
       rises, may act on the third and acts on every edge from the fourth,
       control is 0x080, the FIFO is empty
   * - ``core_reset``
     - capture, buffers, framer, arm control and a running memory test
       cleared (a test ends without ``test_done``), FIFO records discarded,
       ``overflow``, ``lock``, ``test_done``, ``test_refused`` and
       ``test_fail`` cleared, ``core_in_reset`` 1
     - with ``arm`` still 1 the part re-arms through PENDING and CLEARING
   * - ``out_reset``
     - ``out_valid`` 0 at once and a record in progress abandoned,
       ``out_ready`` ignored, records in the FIFO and in the framer pipeline
       discarded, ``out_in_reset`` 1. While the FIFO is held in reset the
       framer takes nothing, so a buffer that fills discards its head record
       with ``loss`` and ``overflow`` set, as when the FIFO is full. A running
       memory test goes on unchanged, because FIFO port B's registers run on
       ``core_clk`` during the test and the output reset is masked from them.
     - capture was never stopped, records still in the elastic buffers are
       delivered, ``out_valid`` rises with byte 0 of a whole record

When the core domain is reset alone, the output domain keeps running. Every
record that it has already taken from the FIFO is delivered whole: the record
in the output register, the prefetched record and a read still in flight, at
most three records. The records still in the FIFO are discarded, and then
``out_valid`` stays 0 until new records arrive. Records discarded by a reset carry no ``loss`` mark in the records
that follow, since the host caused the reset. A stamp step then shows the gap.
A ``core_reset`` may be loaded at any point of the core clock cycle, also
just after a FIFO write: every record delivered after it is whole, since the
FIFO's write port keeps its inputs until the FIFO reset handshake clears them
on a clock edge (release 1.2; see the specification, section "SRAM
wrappers").

``rst_n`` acts without a clock, but the FIFO reset handshake that follows
it needs both ``core_clk`` and ``out_clk``. With ``core_clk`` stopped,
``core_in_reset`` and ``fifo_empty`` read 1 and ``out_in_reset`` stays 1 until
the core clock runs again and the handshake completes. The same holds for an
``out_reset`` while ``core_clk`` is stopped: the output domain leaves reset only
after the core clock resumes.

A domain leaves reset only when its own source is released and the FIFO reset
handshake has completed, so ``core_in_reset`` or ``out_in_reset`` can stay 1
for a few cycles after the other domain's reset ends. The first
``out_clk`` edge after ``out_in_reset`` falls can already transfer a byte if a
record is waiting.

Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - state bank read and write-back
     - Reads of a bank fall in cycles of one parity and write-backs, 9 cycles
       after the read, in the other, so they never meet. A row's write-back
       always precedes its next read, 16 cycles after the first, and no bypass
       exists.
   * - epoch store reads and write
     - One access per cycle by a fixed slot schedule, 15 reads and one write
       per frame. The window reads of a pin come before its own close, and
       the write of its histogram replaces its oldest epoch after them, so no
       read meets the row being written.
   * - clear pass and lane accesses
     - The clear pass alone writes the lane memories in CLEARING. Its last
       write reaches the epoch store in the first ARMED cycle, which makes no
       read of the store, and in the last CLEARING cycle the state banks read
       the first pin's row instead of clearing. The lanes start in the first
       ARMED cycle.
   * - memory test and functional accesses
     - The test runs only in TESTING, with functional access off. At the
       macro pins no access falls on the edge that changes ``BIST_EN`` or on
       the two edges after it.
   * - buffer write and framer take of one pin in one cycle
     - The take goes first and leaves with the head record as it stood at the
       start of the cycle. The written bits never enter the taken record, and
       a write cannot overflow in a cycle with a successful take.
   * - overflow between choice and take
     - An overflow in the choice cycle discards the head record, the take in
       the next cycle finds the fill below 48 and is cancelled, nothing is
       written to the FIFO, and the pin's next record carries the loss bit.
   * - two or more pins ready in one cycle
     - One choice per cycle, in round-robin order starting after the last
       chosen pin (from pin 0 after ``rst_n`` or a core reset; a clear pass
       keeps the pointer).
   * - FIFO full
     - The framer makes no choice while the FIFO count plus records in flight
       reaches 256. Records wait in the buffers, and a buffer that would
       exceed ``EB_DEPTH`` discards its head record.
   * - FIFO empty
     - The serializer waits and ``out_valid`` is 0 between records.
   * - FIFO write and read
     - Independent ports. Each Gray pointer moves on the edge at which the
       macro writes or reads the row, so the read side sees a record only
       after its write, and the write side reuses a row only after its read,
       even with a clock stopped between the wrapper's edge and the macro's.
       No row is read and written in the same cycle.
   * - ring load during traffic
     - Control takes effect after its crossing (``arm`` in two to three core
       cycles, ``margin`` at the first close after it is sampled, resets at
       once). A load that changes nothing has no effect, and shifting never
       changes control.
   * - memory-test start while armed, pending or clearing
     - Refused, ``test_refused`` set, nothing else changes.
   * - memory-test start with records in the FIFO, the serializer or a
       buffer
     - Refused, ``test_refused`` set, nothing else changes.
   * - memory-test start in the load that disarms
     - The order is free. The start is refused, or, with no record anywhere,
       the test may run after the disarm.
   * - memory-test start loaded while ``core_reset`` is 1
     - Ignored. No test follows the release and ``test_refused`` stays 0.
   * - memory-test start and ``arm`` from one load while idle
     - The order is free. Either the test runs and capture stays disarmed
       until ``arm`` has been seen 0, or capture arms and the start is refused.
   * - ``arm`` while full records wait
     - PENDING with ``arm_pending`` 1 until no pin holds a full record and the
       framer pipeline is empty, then the clear pass. ``arm`` returning to 0
       in PENDING leads back to DISARMED with nothing cleared.
   * - disarm while the framer takes a pin
     - The take completes. Each buffer keeps its head record and discards the
       partial one, and the kept records are delivered once each.
   * - ``core_reset`` and ``out_reset`` together
     - Both domains are held until both sources are released and the
       handshake has completed. The FIFO is empty afterwards.
