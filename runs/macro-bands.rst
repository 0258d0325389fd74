Macro bands against global-route overflow
=========================================

Runs cts-route-a and cts-route-b stopped at global route with 27,026 and
31,110 overflows. These four runs took the chip to global route with other
macro arrangements, each from the same synthesized netlist, through the clock
tree and its repair (``make global_route`` with ``FLOW_DIR`` on a folder of
its own, 6 or 8 threads). They decided the macro placement of
``flow/macro_place.py`` and three changes to the clock-tree stage.

Reading the congestion
----------------------

The router's congestion report lists each overflowing global-route cell with
its capacity and the nets through it. Binned in 100 um squares, over 90% of
the overflow of cts-route-a lay in cells of zero capacity: the router had
taken nets straight across macro bodies and through the pad ring, since no
vertical layer crosses an SRAM (Metal1 to Metal4 are blocked there and Metal5
runs horizontally). The nets themselves were short, for instance two cells 6
um apart routed through the east pad ring, so the detours came from the
negotiation and not from the nets. Placed flop names showed the cause: the
elastic buffers filled the east half of the core north and south of the FIFO
pair, the framer sat in the FIFO channel between them, and every buffer's
read crossed a FIFO macro. The same happened with each lane's histogram
logic, split between the channel of its state banks and the gap under its
epoch store.

.. list-table::
   :header-rows: 1

   * - run
     - macro arrangement
     - overflow after 30 iterations
     - where the overflow lay
   * - cts-route-a
     - FIFO pair face to face in the east middle, lane stacks west
     - 27,026
     - over both FIFO macros and the lane macros, detours in the pad ring
   * - cts-route-c
     - each epoch store and one FIFO macro in a band along the north or
       south rows, pins facing the core; state banks stacked under the epoch
       stores
     - 11,173
     - east column clean; over the state banks and the lane-1 epoch store
   * - cts-route-d
     - state banks and epoch store of a lane around one channel; FIFO pair
       face to face in the west middle
     - 28,264
     - over both FIFO macros (up to 780 in a 100 um square)
   * - cts-route-e
     - as cts-route-d, FIFO pair in the east middle
     - 29,275
     - over both FIFO macros
   * - cts-route-f
     - as cts-route-d, each FIFO macro back to back with an odd bank, the
       pair facing across the middle, open to the east
     - 815
     - 561 in the pad ring on the board nets, 254 in the core

The router's lines for cts-route-f::

   Metal2          211562         78563           37.13%             0 /  1 / 110
   Metal3          374468        153049           40.87%             2 /  0 / 46
   Metal4          517765         95779           18.50%             1 /  1 / 75
   Metal5          638131        115133           18.04%             2 /  1 / 584
   Total          1741926        442524           25.40%             5 /  3 / 815

The rule that came out of it: no macro may have logic on both sides that
talks across it. A FIFO macro in the middle of the core (runs d and e) always
had buffers and framer on both sides. Back to back with an odd bank, it has
logic on one side only, and the middle of the core is open to the east pads.
Each lane's even bank and epoch store share the band along the north or south
rows and face the odd bank across the lane channel, so one region holds the
whole histogram logic of the lane.

The 561 overflows left in the pad ring belong to the 41 board nets. Each
joins a chip pin, its bond pad and its pad cell by abutment, in cells where no
track is free, and the router still tried to route them. The global-route
stage now marks them special, so that neither router touches them.

Clock tree
----------

Three changes to the clock-tree stage came from the same runs, each read off
the timing reports with one corner loaded at a time.

- Flat synthesis had merged the two lanes' identical control registers
  (``row_odd_select`` among 28), and the shared register drove both lanes
  from opposite sides of the core: setup -0.818 ns after the tree in
  cts-route-c. The RTL keeps those registers one per lane (a ``keep``
  attribute on their always blocks), which adds 52 flops (33,367 cells
  without synthesis buffers, from 33,091).
- The builder delayed each SRAM clock to the registers' latency with a chain
  of delay buffers, and the memory-test input of the port B multiplexer by 23
  of them (6.43 ns from the pad in ``memtest``). An SRAM input needs about
  0.37 ns of hold at the fast corner, so the repair then added 996 hold
  buffers and broke setup on the BIST collars (-7.1 ns in cts-route-e). The
  repair step now removes the chains that lead only to SRAM clock pins or to
  the multiplexer (30 to 41 buffers): failing hold endpoints before the repair
  fell from 654 to 76, and setup after it went from -7.118 to -0.963 ns.
- Each root clock gate (``sg13g2_slgcp_1``) drove the tree's root buffer at
  the centre of its sinks with a 0.9 to 1.1 ns slew. A ``sg13g2_buf_16`` now
  stands at each gate's side: the latest ``core_clk`` register moved from
  3.62 to 2.93 ns after the port at the slow corner, and the builder's
  balancing chain on the ungated registers shortened with it.

With those, timed one corner at a time after the tree's repair, cts-route-f
met setup and hold everywhere but on the ``out_ready`` input (setup -1.376 ns
at the slow corner): its 69 serializer registers lay spread over 1,170 um,
drawn towards the FIFO read data, 950 um on average from the pad.

Attempts on out_ready and the south band
----------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change against cts-route-f
     - overflow
     - result
   * - cts-route-g
     - board nets special, a placer fence for the serializer registers, scan
       shift hold repair
     - 328
     - the placer took no notice of the fence (its log names only the
       top-level region), so the serializer stayed where it was
       (``out_ready`` -1.39 ns); the shift repair, run with both corners
       loaded, padded the ``out_valid`` output and cost it 3.30 ns of setup
   * - cts-route-h
     - odd banks flush with the west edge, serializer registers and the gates
       driving their D pins moved into a 100 x 150 um box beside the pad after
       global placement, spare cells at placement, shift repair limited to
       paths from the pads
     - 19,007
     - 9,000 overflows around the packed box at the east edge and 3,500 over
       the south band; ``out_ready`` -1.9 ns, since the gates two levels back
       stayed far away
   * - (no run)
     - the fence as a group from the start, and as a second incremental pass
     -
     - the timing-driven placer stopped (``[CRITICAL RSZ-2008] buffering pin
       _55025_/Y: wire step options empty``), its incremental mode ignored the
       group, and the legaliser crashed in ``placeGroups`` on it
   * - (scratch)
     - the serializer's whole fan-in cone moved into a 150 x 220 um box and
       the rest spread again by an incremental pass
     -
     - placement lost its timing (framer paths -1.8 ns), ``out_ready`` still
       -1.2 ns; abandoned at the tree
   * - (scratch)
     - five ``sg13g2_buf_16`` after the serial clock gate's root buffer
     -
     - ``out_ready`` -1.9 to -1.46 ns, about 0.45 ns for 0.5 ns of latency

The landed flow is cts-route-f's placement and tree with the shift-mode hold
repair (limited to paths from the pads: 8 endpoints, 31 buffers, worst shift
hold +0.07 ns), spare gates placed after the tree, the board nets special and
the last global-route overflows left to the detailed router (run
cts-route-i). ``out_ready`` stays a listed miss: its budget leaves about
2.4 ns from the out_clk edge for the input pad, the wire and the logic in
front of 69 registers, because the forwarded clock leaves its pad 4.64 ns
after the out_clk edge at the slow corner, and only a serializer placed
within about 150 um of the pad with its own logic would meet it.

Run cts-route-i
---------------

The landed flow rebuilt cts-route-f's placement and tree exactly (same
content of every input, eight threads), added the shift-mode hold repair (8
endpoints, 31 buffers, worst shift hold +0.07 ns) and routed globally with
the board nets special: 236 overflows after 30 iterations, at 25.56% of the
resources::

   Total          1741874        445206           25.56%             3 /  3 / 236

Two attempts before it went wrong and were stopped: spare groups dropped in
after the tree (9,893 overflows after 20 iterations, the legaliser moved
cells by 10.8 um on average and added 18% of wire length), and the same with
every placed cell locked, so that only the spares and the SRAM pin diodes
moved (the diodes were then pushed behind the band macros, 168 to 364
overflows in each 100 um over both epoch stores). Antenna repair after the
global route then ran incremental routes for over 40 minutes at one thread,
repairing 82, then 56 violations with jumpers and 184 diodes.

Note on the logs of this run: three stopped attempts left their OpenROAD
processes running (the make was stopped, its children were not), and they
wrote into the same log until they were killed. The figures above are those
of the last attempt, read from its congestion report and final lines.
