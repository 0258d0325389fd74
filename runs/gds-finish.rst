Spare cells, seal ring and fill
===============================

Two steps were tried on the databases of run cts-route-a:
``flow/spares.py``, which puts the spare cells into a database, and
``flow/gds_finish.py``, which adds the kit's seal ring and the density fill to
the streamed GDS.

Spare cells
-----------

The spare cells stand in groups on a square grid over the core. Every group
holds the same gates (``SPARE_CELLS``), tie-low cells that drive all their
inputs with at most eight loads each (the Liberty fanout limit), and one
tie-high cell whose output is left open as a constant for an ECO. Gate
outputs are left open, names start with ``spare_``, and the gates, the tie
cells and the tie nets are dont_touch. A spare flop is left free of
dont_touch, because the tree builder stops on a dont_touch register
(ODB-0370), and its reset is tied low. The number of groups follows from
``SPARE_AREA_PCT`` (2.5% of the cell area found, gates only). The grid pitch
is the widest whole number of rows at which enough grid points lie on rows,
clear of the macro halos and of fixed cells. Each group is laid out on three
rows around its grid point.

.. list-table:: Gates of one group
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_dfrbpq_1`` (where named)
     - 1

The script ran at three points of the flow, each on the databases of
cts-route-a and followed by the flow's own placement, tree and repair
scripts in a scratch folder:

- before global placement, with the groups FIRM (``SPARE_STATUS``), so that
  the placer spreads the logic around them. This was run with and without a
  flop, and once with no spares at all for comparison.
- after global placement, with the groups PLACED and left to the legaliser,
  with a flop whose clock was tied low or on the frame gate's output.
- after the clock tree, without a flop, ahead of the legalisation in
  ``global_route.tcl``.

.. list-table:: Spares before global placement, groups fixed
   :header-rows: 1

   * - figure
     - no spares
     - gates only
     - with a flop
   * - groups, grid pitch (um)
     -
     - 155, 83.16
     - 111, 94.50
   * - spare cells
     -
     - 2,480
     - 1,998
   * - gate share of the cell area, placed
     -
     - 2.45%
     - 2.48%
   * - gate share after tree and repair
     -
     - 2.29%
     - 2.32%
   * - placed wire length (HPWL, m)
     - 2.040
     - 2.049
     - 2.063
   * - longest tie net (HPWL, um)
     -
     - 20.7
     - 26.1
   * - placed core_clk WNS (ns)
     - 0.000
     - -0.011 (2 endpoints)
     - 0.000
   * - clock buffers after the tree
     -
     - 1,353
     - 1,472
   * - core_clk insertion, slow (ns)
     -
     - 3.134
     - 3.109

``check_placement`` was clean after every legalisation, no spare moved, and
``check_setup`` reported no unclocked register with the flop on the frame
gate. The tie nets stay inside their groups, and the placed wire length grew
0.4% without a flop and 1.1% with one. The script itself takes 2 s.

After global placement the 111 groups with a flop (94.50 um pitch, 2.51% of
the cell area) legalised with a mean move of 8.3 um and a worst of 26.9 um,
all survived the repairs, and made 2.29% of the cell area after the tree.
But the legaliser scattered some groups: one in the channel between the
FIFO macros spread over 230 um, and 29 of the 444 tie nets grew beyond
100 um (worst 439 um). With the flop's clock tied low, ``check_setup``
reports every spare flop::

   Warning: There are 111 unclocked register/latch pins.
     spare_0_12_0_dfrbpq_1/CLK

Sign-off's constraint check requires ``check_setup`` to be clean, so a flop
with its clock tied low fails it. On the frame gate's output the warning was
gone, the tree took the flops into shared leaves with 85 more clock buffers,
and ``report_power`` at the default activity rose from 99.4 to 100.3 mW
(clock group 12.3 to 13.1 mW). The frame gate is closed while capture is
disarmed, so the idle power does not change. A clocked spare flop also
needs only its D and Q rewired in a metal-only change. It must join its clock
before the tree is built, or it hangs unbuffered on the root net.

After the clock tree, 192 groups without a flop (68.04 um pitch, 2.78% of
814,194 um2) legalised with a mean move of 10.2 um and a worst of 46.4 um,
and pushed 4,821 of the 41,236 other cells by up to 136 um (a repair buffer
between the FIFO macros), no clock buffer among them. Slow setup TNS went
from -12.12 to -13.51 ns, WNS and hold stayed. In the flow itself this hook
added 11% of wire length and global routing overflowed (runs record "Macro
bands against global-route overflow").

Seal ring and fill
------------------

``gds_finish.py`` places the kit's ``sealring`` PCell (library ``SG13_dev``)
at the die's size, 25 um inside its edge, and flattens it into the top cell.
Fill goes into the top cell as flat shapes on datatype 22. Macros, pads, pad
fillers and bond pads are kept out whole. Activ and GatPoly fill stays
1.2 um off every standard cell and every row, so that the final layout's
filler and decap cells are never overlapped. Each GatPoly square of 4.96 um
covers an Activ square of 4.56 um, an end cap of 0.2 um against the kit's
0.18 um, on a pitch of 5.76 um. Two finer passes (2.4 and 1.4 um) fill what
is left. Metal squares of 4 um keep 0.6 um from all drawn metal. Metal1 fill
stays off the rows like Activ, and each layer's pitch is chosen to bring the
layer to 45% of the die. All squares lie on one grid from the die origin, so
they stay on the 5 nm grid and keep their spacing across narrow keep-outs.

The GDS was streamed from the clock-tree database by the flow's own
``def2stream`` call, so it has no signal wiring and no filler cells. The
kit's density deck ran on it before and after (``run_drc.py
--density_only``, 4 threads).

.. list-table:: Global density over the die, kit deck
   :header-rows: 1

   * - layer
     - rule (%)
     - streamed (%)
     - with ring and fill (%)
     - fill added (mm2)
   * - Activ
     - 35 to 55
     - 29.73
     - 40.80
     - 0.457
   * - GatPoly
     - 15 or more
     - 5.56
     - 17.85
     - 0.545
   * - Metal1
     - 35 to 60
     - 29.96
     - 39.61
     - 0.394
   * - Metal2
     - 35 to 60
     - 15.16
     - 38.50
     - 1.001
   * - Metal3
     - 35 to 60
     - 33.91
     - 45.19
     - 0.466
   * - Metal4
     - 35 to 60
     - 34.44
     - 45.16
     - 0.441
   * - Metal5
     - 35 to 60
     - 34.07
     - 44.99
     - 0.450
   * - TopMetal1
     - 25 to 70
     - 34.43
     - 35.20
     - none
   * - TopMetal2
     - 25 to 70
     - 28.18
     - 28.95
     - none

Before the fill the deck failed AFil.g, GFil.g, M1.j to M5.j and the 800 um
windows of Metal2 to Metal5. After it, every density rule passed, windows
included. The script took about 30 s, the density deck 219 s.

The kit's main rule deck then ran on the whole finished GDS (``run_drc.py
--no_density``, 4 processes, about 25 minutes, the angle table alone 650 s),
and its extra rules after it (``sg13g2_maximal.drc``, 4 threads, 7,110 s).
Windows cut from the GDS had been checked first: the south-west corner (0 to
450 um), the west end of a macro row with its halo (330 to 700 um, 380 to
720 um) and the east edge (1,700 to 2,106 um, 900 to 1,200 um), about 11
minutes each. None of the markers came from the seal ring or the fill:

.. list-table:: Markers on the whole chip
   :header-rows: 1

   * - rule
     - markers
     - place
   * - NW.b, pSD.b
     - 28,822 and 140
     - all within 1 um of the rows, in the one-site gaps between cells of the
       unfilled rows (for example at 371.28 um between an ``sg13g2_nand2_1``
       and an ``sg13g2_sdfrbpq_1``), which filler cells close
   * - Pad.fR on Metal2 to TopMetal2
     - 725
     - between the bond pad cell and the kit's pad cell
   * - Pad.d1R, Pad.kR
     - 192 and 144
     - three at each bond pad against its pad cell's Activ (drawn Activ
       only, fill does not count), and TopVia2 inside the bond pad cell
   * - metal1_pin_Offgrid
     - 5,644
     - Metal1 pin shapes inside the SRAM macros (``RM_IHPSG13_1P_BLDRV``) and
       the pad clamps, off the 5 nm grid in the kit's own layouts
   * - M2.c1
     - 6
     - inside the two-port SRAM's row decoder (``RM_IHPSG13_2P_ROWDEC6``)

In the windows Seal.n and the markers along each window's border came from
cutting the window. On the whole chip Seal.n passed.

A first version put each free region's fill on its own grid. Its windows
showed the Metal3 to Metal5 fill off the 5 nm grid and one GatPoly square
0.47 um from its neighbour across a keep-out (GFil.c), which led to the
common grid.

Open points
-----------

- The run was made on an unrouted layout without filler or decap cells. The
  routed GDS must be measured again. Metal2 and GatPoly have the smallest
  margins (3.5 and 2.9 points).
- The fill exists only in the GDS. Extraction and timing read the database,
  so the coupling of the fill to signal wires is not in any timing figure.
- LVS with the seal ring and the fill was not run.
- Whether sign-off's structure and equivalence checks accept the spare
  gates (open outputs with constant inputs) was not checked.
- Global routing was not run on any database with spares placed before
  global placement.
- Without a spare flop, a change that needs a register cannot be made in
  metal alone.
