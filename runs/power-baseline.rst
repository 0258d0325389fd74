Release 1.3 power by unit and register group
============================================

Release 1.3 (run route-at, commit 46cce88) clocks every register under a
root gate in every cycle, and most of them load far less often than that.
This record breaks the workload power that sign-off measured on that chip
down by unit and register group, so that each RTL change of release 2.0 can
be judged against the group it targets. It also gives the project's own
gate-level estimate on release 1.3's placed and clock-tree databases, which
release 2.0's databases are compared with at the same stages.

Sign-off figures
----------------

The figures come from the power check of route-at's sign-off run of
``niihau_cdr_pad_stub`` (the released database): the workload run of the
testbench on the routed netlist, 158.6 us, with parasitics extracted at the
typical corner.

============================  ========
figure                              mW
============================  ========
``power_mw``                   108.490
``clock_power_mw``              28.961
``sequential_power_mw``         32.862
``combinational_power_mw``       3.759
``macro_power_mw``              18.380
``pad_power_mw``                24.528
standard cells                  65.581
============================  ========

Standard-cell power is ``power_mw`` less ``macro_power_mw`` and
``pad_power_mw``. It splits into 44.2% clock tree, 50.1% registers and 5.7%
combinational cells. Internal power is 79.977 mW of the total, switching
28.486 mW and leakage 0.027 mW.

How the table is formed
-----------------------

``make power-table POWER_SIGNOFF=FOLDER`` runs ``scripts/power_table.py`` on a
sign-off output folder. It reads ``report.json``, the per-instance power of
``power/instances.tsv``, the routed netlist ``layout/final.v`` and the pin
activity of ``activity/activity.tcl``, with pin directions from the kit's
LEF. Every instance goes to exactly one row:

- Registers go by hierarchical name. The lane rows sum both lanes (2 units)
  and the elastic buffer rows all 32 pins, with the mean per unit beside the
  total. The memory wrappers' functional port registers and their BIST
  registers (collar and BIST port registers) are separate rows.
- Clock-tree cells are traced from the ``core_clk``, ``out_clk`` and
  ``ring_clk`` pads through buffers, the root gates and the FIFO clock
  multiplexer down to the clock pins of registers and macros. Each cell
  belongs to the branch of the root gate or multiplexer above it. The
  traced cells are exactly sign-off's clock group less the four clock pads
  (2,382 cells), and they add up to ``clock_power_mw``.
- Any other cell goes to the group that holds most of the register inputs
  at the first level of registers in its fan-out. Reset and scan-enable
  pins count as groups of their own. Two cells reach no register (two
  ``fanout`` buffers that drive only antenna diodes) and take the group of
  the nearest registers that drive them. No cell is left unplaced.
- Hold cells (``dlygate``), the buffers of the repair steps (by the names
  the flow gives them), tie, spare, fill, decap and antenna cells, pads and
  macros have rows of their own.

The rows must add up to ``power_mw`` within 0.1%, and the pad and macro
rows to their sign-off groups, or the script fails. ``make
power-table-fault`` raises ``power_mw`` by 1% in a copy of the report and
passes only if the table then fails::

   power table: FAIL, rows give 108.490 mW against power_mw 109.575, beyond 0.1%
   power-table-fault: pass, the table fails when its rows miss power_mw

The last column gives the registers' output transitions per rising edge of
their clock, from sign-off's activity. A register that loads an equal value
does not toggle, so the figure is a lower bound on how often a group loads.
At 137.5 MHz an armed lane writes a pin's buffer in one cycle of 16
(6.25%). The share is of the standard-cell power.

Power by group
--------------

=================================================  =====  ======  =========  ===========  ============  ==========  ========  ===========  =======  ===========
group                                              units   cells  registers  internal mW  switching mW  leakage mW  total mW  mW per unit  share %  Q toggles %
=================================================  =====  ======  =========  ===========  ============  ==========  ========  ===========  =======  ===========
lanes
  capture                                              2    1201        578        2.245         0.258      0.0005     2.504       1.2518     3.82         8.80
  edge extractor                                       2      96         32        0.150         0.022      0.0000     0.172       0.0861     0.26         8.81
  histogram pipeline                                   2    4273       1260        5.478         0.335      0.0012     5.815       2.9073     8.87         5.48
  histogram memory ports                               2    1029        722        3.169         0.217      0.0005     3.387       1.6934     5.16         7.52
  histogram memory BIST                                2    1613        640        2.709         0.007      0.0005     2.717       1.3583     4.14         0.00
  phase picker                                         2    3749        424        2.128         0.426      0.0007     2.555       1.2775     3.90        17.94
  selector                                             2     188         74        0.409         0.063      0.0001     0.472       0.2362     0.72        37.57
elastic buffers
  buffer bits                                         32    8473       1920        6.231         0.088      0.0020     6.321       0.1975     9.64         0.10
  write pointer                                       32     652        192        0.668         0.035      0.0002     0.703       0.0220     1.07         1.89
  fill                                                32    1149        192        0.687         0.018      0.0002     0.705       0.0220     1.07         1.96
  head                                                32     768        128        0.422         0.001      0.0002     0.424       0.0132     0.65         0.14
  timestamps                                          32    2995        640        2.460         0.020      0.0007     2.481       0.0775     3.78         0.11
  loss and overflow flags                             32     520         64        0.268         0.002      0.0001     0.270       0.0084     0.41         0.00
framer
  lane write stage                                     2     397         86        0.457         0.138      0.0001     0.595       0.2974     0.91        24.66
  grant and take                                       1     614         70        0.282         0.013      0.0001     0.295                  0.45         1.98
  fetch stage                                          1    4123         82        0.350         0.104      0.0005     0.455                  0.69         6.15
  record stage                                         1     630         65        0.255         0.036      0.0001     0.291                  0.44         6.47
  framer, other                                        1       1          1        0.003         0.000      0.0000     0.003                  0.01         0.01
FIFO
  write side                                           1     105         46        0.221         0.002      0.0000     0.223                  0.34         1.00
  read side                                            1      89         42        0.148         0.004      0.0000     0.152                  0.23         2.99
  memory ports                                         2     232        232        0.788         0.024      0.0002     0.812       0.4058     1.24         3.84
  memory BIST                                          2     563        180        0.750         0.000      0.0002     0.750       0.3750     1.14         0.00
control and output
  serializer                                           1     599        134        0.453         0.061      0.0001     0.513                  0.78        17.48
  register ring                                        1     395        268        0.253         0.003      0.0002     0.256                  0.39         2.86
  memory test sequencer                                1      52         14        0.086         0.000      0.0000     0.086                  0.13         0.00
  arming controller                                    1     201         46        0.270         0.010      0.0000     0.280                  0.43         3.48
  gate enables, clock select, output gate control      1       5          2        0.007         0.000      0.0000     0.007                  0.01         0.47
  probe synchronizers                                 32      64         64        0.427         0.016      0.0000     0.443       0.0139     0.68         6.22
  resets and other synchronizers                       1      83         35        0.182         0.000      0.0000     0.182                  0.28         0.01
clock tree
  core_clk ungated                                     1     130        168        1.503         1.221      0.0001     2.723                  4.15
  lane branch                                          1     886       3730        5.661         5.307      0.0006    10.968                 16.72
  frame branch                                         1    1121       3916        7.383         5.632      0.0008    13.016                 19.85
  FIFO port B clock                                    1      32         84        0.106         0.151      0.0000     0.257                  0.39
  out_clk ungated                                      1      43         39        0.474         0.184      0.0000     0.657                  1.00
  serial branch                                        1      99        156        0.778         0.390      0.0001     1.169                  1.78
  ring_clk                                             1      71        270        0.094         0.076      0.0000     0.171                  0.26
other cells
  hold buffers (dlygate)                               1    2445          0        0.248         0.113      0.0010     0.362                  0.55
  repair buffers, data nets                            1    3407          0        0.238         1.467      0.0005     1.705                  2.60
  repair buffers, reset nets                           1    1488          0        0.000         0.000      0.0002     0.001                  0.00
  repair buffers, scan enable nets                     1    1440          0        0.000         0.000      0.0002     0.000                  0.00
  tie cells                                            1    1085          0        0.000         0.000      0.0001     0.000                  0.00
  spare cells                                          1    2340        130        0.671         0.000      0.0003     0.672                  1.02         0.00
  decap, fill and antenna cells                        1  111436          0        0.000         0.000      0.0133     0.013                  0.02
pads and macros
  pads                                                 1     268          0       12.497        12.031      0.0000    24.528
  macros                                               1       8          0       18.368         0.011      0.0008    18.380
total                                                     161158       8363       79.977        28.486      0.0266   108.490
=================================================  =====  ======  =========  ===========  ============  ==========  ========  ===========  =======  ===========

===============================================  ================  =========  ========  =======
registers driven                                 leaf clock cells  registers  total mW  share %
===============================================  ================  =========  ========  =======
capture                                                        87        621     1.053     1.61
edge extractor                                                  2         12     0.025     0.04
histogram pipeline                                            192       1399     2.348     3.58
histogram memory ports                                        125        879     1.557     2.37
histogram memory BIST                                          49        363     0.593     0.90
phase picker                                                   53        394     0.633     0.97
selector                                                       15         62     0.201     0.31
buffer bits                                                   314       2090     3.844     5.86
write pointer                                                  31        209     0.371     0.57
fill                                                           38        235     0.466     0.71
head                                                           22        129     0.275     0.42
timestamps                                                     99        667     1.226     1.87
loss and overflow flags                                         4         28     0.050     0.08
lane write stage                                               11         68     0.144     0.22
grant and take                                                 10         55     0.115     0.18
fetch stage                                                     7         46     0.083     0.13
record stage                                                    5         40     0.059     0.09
write side                                                     11         51     0.150     0.23
read side                                                      12         40     0.135     0.21
memory ports                                                   49        254     0.621     0.95
memory BIST                                                    17        115     0.202     0.31
serializer                                                     30        136     0.372     0.57
register ring                                                  41        268     0.107     0.16
memory test sequencer                                           4         11     0.076     0.12
arming controller                                              12         51     0.218     0.33
gate enables, clock select, output gate control                 1          1     0.010     0.02
probe synchronizers                                            15         64     0.290     0.44
resets and other synchronizers                                  8         34     0.100     0.15
spare cells                                                    20         41     0.370     0.56
total                                                        1284       8363    15.696    23.93
===============================================  ================  =========  ========  =======

The tables are as ``make power-table`` printed them. The second gives the
last level of the clock tree, the 1,284 cells that drive register clock
pins, by the group of the registers they drive. The run ended::

   power table: power_mw 108.490, rows 108.490, difference -0.0000%
   power table: clock tree rows 28.961 mW, 44.2% of standard cells, 2382 cells
   power table: cells placed by fan-out 36489, by fan-in 2, not placed 0; clock on a register's data pin 0
   power table: PASS, rows add up to power_mw within 0.1% (-0.0000%)

Reading the table
-----------------

The figures of single register buses below come from the script's
``--detail`` option, which lists a row's registers by name (here
``--detail hist hist_ports capture picker framer_fetch framer_record``).

Register power is almost all internal power, and most of it is drawn at
the clock pin whether the flop loads or not. The buffer bits draw 6.231 mW
of internal and 0.088 mW of switching power (3.3 uW a flop) while toggling
on 0.10% of clock edges.

The elastic buffers are the largest group: 3,136 registers and 10.90 mW
(16.6%), and 6.23 mW (9.5%) more in the leaf buffers that clock them. Their
bits toggle on 0.10% of clock edges, timestamps 0.11%, heads 0.14% and the
loss and overflow flags never, while pointers and fills toggle 1.9%. All
of them load only in their pin's write slot or at a take, so nearly all of
their clock power is spent in cycles in which they hold.

The histogram pipeline (5.82 mW) holds three kinds of register. The
480-bit histogram delay line toggles on 7.7% of edges and the window and
accumulator on 5.9% and 3.8%, because they move with every word. The held
window (160 flops, 0.64 mW, 0.9%) and the closed histogram (96 flops,
0.39 mW, 0.6%) load once per frame, one cycle in 16. The epoch store's write
data register (96 flops, 0.39 mW, 0.6%) among the memory ports loads in
every cycle but follows the closed histogram. The picker's held triples
(176 flops, 0.82 mW) toggle 13.6%, and the picker as a whole 17.9%.

Capture (2.50 mW) shifts every pin's history in every cycle, so its
history toggles at the probe data's own rate (6.2%, against 6.25% for
random bits at eight samples a bit). A gate would not save there.

The BIST registers of the eight memories (histogram memory BIST 2.72 mW,
FIFO memory BIST 0.75 mW, sequencer 0.09 mW, 834 registers) never toggle
on the workload. They load only in a memory test, yet take 5.4% of
standard-cell power and 0.87 mW more in their leaf buffers.

The framer's fetch stage (82 registers) and record stage (65 registers)
load in every cycle, while a record is taken in about one cycle of twelve
(11.46 million records a second). They toggle on 6.2% and 6.5% of edges.
The two rows draw 0.75 mW, only 0.13 mW of it in the fetch stage's pin
multiplexer (4,041 cells), and their leaf buffers 0.14 mW more.

The clock tree takes 28.96 mW, 44.2% of standard-cell power. The lane
branch (10.97 mW) and the frame branch (13.02 mW) are 36.6% between them.
Its last level alone, the leaf buffers, is 15.70 mW (23.9%). Repair buffers
on data nets add 1.71 mW, 0.54 mW of it on the selectors' write nets to the
buffer bits, and the hold cells 0.36 mW, 0.25 mW of it at the histogram
memory ports.

Placement-stage estimate
------------------------

The project's own estimate is the idle-power script
(``scripts/idle_power.py``, ``make idle-power``). It writes the database's
netlist, builds the testbench's workload run on it in Verilator, dumps the
peak window (30.32 to 50.32 us, every pin toggling, output streaming) and
the disarmed window (128.92 to 148.92 us) as VCD, and reads both into
OpenROAD at the typical corner, with parasitics extracted on a routed
database and estimated from placement otherwise. Every pin takes its
activity from the simulation. ``make power-estimate POWER_DB=DATABASE
POWER_OUT=FOLDER`` runs it on any database and prints standard-cell power
of both windows split into the timer's clock, register and combinational
groups, then the group table of the peak window (without the toggle column,
since no pin activity file is written). On release 1.3's databases it took
8 minutes on the placed database (Verilator build 387 s) and 11 minutes on
the clock-tree database (build 469 s), at two threads on a shared machine.
A rerun with an unchanged netlist reuses the build and takes about 2
minutes.

The first run on ``placed.odb`` read 16.58 mW of standard cells, and a
buffer bit flop drew 0.47 uW, against 4.7 uW in the same estimate on the
routed database. With no tree, each root gate drives about 3,900 clock
pins, whose slew reaches 49.8 ns, and the timer caps a pin's toggle rate by
its slew::

   CLK activity 2.70537e+07 0.500 vcd slew_rise 49.774258
   u_core.u_gate_lane.u_gate/GCLK activity 2.83001e+07 0.500 vcd slew 47.527493

The simulation had 5,502 transitions on each gated clock in the 20 us
window, a rate of 2.75e8 a second. The script now gives the pins of every
net with more register clock pins than the kit's fanout limit of 8 the slew
of a built tree, 0.027 ns, which is the median at the register clock pins
of release 1.3's clock-tree database with placement parasitics. No net of a
built tree has more than 8 clock pins, so a database with a tree is left as
it was. Antenna diodes do not count, since two leaf nets of the routed
database carry two each beside 8 clock pins. The clock rows of the placed
database then hold the switched capacitance of the untreed clock nets and
not a tree's power::

   idle power: 8396 pins on clock nets without a tree (over 8 clock pins), slew set to 0.027 ns
   window   clock tree mW  registers mW  combinational mW
   peak       4.939  8.6%  47.236 82.2%       5.306  9.2%
   idle       0.006  0.4%   1.573 98.8%       0.013  0.8%

=====================  ==============  ==============  ==============  ==============
mW (share)             placed, before  placed          clock tree      sign-off
=====================  ==============  ==============  ==============  ==============
clock tree             0.606 (3.7%)    4.939 (8.6%)    31.539 (37.4%)  28.961 (44.2%)
registers              10.668 (64.3%)  47.236 (82.2%)  47.264 (56.1%)  32.862 (50.1%)
combinational          5.306 (32.0%)   5.306 (9.2%)    5.465 (6.5%)    3.759 (5.7%)
standard cells         16.580          57.481          84.267          65.581
disarmed window        1.591           1.591 (2.8%)    4.187 (5.0%)
=====================  ==============  ==============  ==============  ==============

The first three columns are the estimate's peak window on ``placed.odb``
before and after the slew change and on ``cts.odb``. The placed and
clock-tree columns are release 1.3's placement-stage figures, taken the
same way, for release 2.0's comparison. The disarmed window is given with
its ratio to the peak. The clock-tree database's split of 37% and 56%
repeats the figures of the earlier idle-power run on a clock-tree database.
The sign-off column covers the whole workload run, in which the gated
branches are open for about 70% of the time, while the estimate's peak
window has every branch open, so sign-off's registers read about 30% lower.

The idle-power check was run again with the changed script on the released
database (release 1.3's ``stub/flow/final.odb``). No net was changed, and it
read what release 1.3's own run had read::

   idle power: PASS, standard cells 4.189 mW idle against 81.279 mW peak, 5.2% within 15%

Its peak window splits into 31.577 mW of clock tree (38.9%), 46.497 mW of
registers (57.2%) and 3.205 mW of combinational cells (3.9%).

Not verified
------------

The group rule is a heuristic for shared logic: a cell that feeds several
groups goes to the one with most registers at its first register level.
Repair buffers are told by name, and a new naming in the flow would put
them into the groups they serve. The toggle column is a lower bound on
loads, and the estimate's tables have none. The estimate's figures rest on
the typical corner and, before routing, on placement parasitics, and the
placed database has no clock tree at all. ``make power-table-fault`` is the
table's negative run. The estimate's idle ratio was seen to fail on a copy
with the lane gate's enable tied high (record "Gate-level checks on the
clock-tree database"), but that run is no make target.
