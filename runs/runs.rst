Runs
====

Every run that decided something, newest last. Slack is at the slow corner
with the ``func`` constraints; WNS is the worst negative slack (0 when every
path meets) and the worst slack is given where it was read. Hold, global-route
overflow and DRC are measured from the clock tree and routing onwards, so the
placement runs leave them empty. Area is the standard-cell area at the
floorplan without synthesis buffers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-eb-depth
     - synthesis, EB_DEPTH 52 to 60
     -
     -
     -
     -
     -
     - 551,877 to 574,940
     - EB_DEPTH at the first synthesis
   * - place-a
     - detailed placement
     - -0.215
     - -9.50
     -
     -
     -
     - not kept
     - Placement of the trial netlist
   * - place-b
     - detailed placement
     - -0.084
     - -0.22
     -
     -
     -
     - not kept
     - Placement of the trial netlist
   * - place-c
     - detailed placement, EB_DEPTH 58
     - 0.000 (worst +0.173)
     - 0.00
     -
     -
     -
     - 582,800
     - Placement of the trial netlist
   * - check-floorplan-fault
     - floorplan check on a damaged copy of place-c
     -
     -
     -
     -
     -
     -
     - Floorplan check on a bad database
   * - place-d
     - detailed placement, EB_DEPTH 60
     - 0.000 (worst +0.510)
     - 0.00
     -
     -
     -
     - 580,548
     - Placement of the trial netlist
   * - scan-sim
     - scan shift simulation on place-d's database, and on a damaged copy
     -
     -
     -
     -
     -
     -
     - Scan shift simulation on the placed chip
   * - xcheck
     - four-state reset check on the synthesized and placed netlists, and on a damaged copy
     -
     -
     -
     -
     -
     -
     - Four-state reset check
   * - cts-route-a
     - clock tree and repair; global route failed (GRT-0116)
     - -0.726 (both corners in one session)
     - -12.12
     - -2.048 slow, -1.798 fast
     - 27,026
     - not reached
     - 1,322,166 design area after repair
     - First clock tree and global route
   * - cts-route-b
     - staggered macro rows, clock tree and repair; global route failed (GRT-0116)
     - -0.821 (both corners in one session)
     - -11.50
     - -2.235 slow, -1.905 fast
     - 31,110
     - not reached
     -
     - Staggered macro rows, second global route
   * - cts-route-c
     - H and F macros in the north and south bands; clock tree and repair; global route failed
     - -0.818 (both corners in one session)
     - -37.92
     - -1.644 slow, -1.947 fast
     - 11,173
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-d
     - lane macros around one channel, FIFO pair in the west middle; global route failed
     - -2.395 (both corners, before early SRAM clocks)
     - -81.82
     - -1.615 fast
     - 28,264
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-e
     - as d, FIFO pair in the east middle; global route failed
     - -7.118 (both corners, before early SRAM clocks)
     - -94.32
     - -1.840 fast
     - 29,275
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-f
     - FIFO macros back to back with the odd banks, early SRAM clocks, root buffers; global route failed
     - -1.376 on out_ready alone (one corner per session)
     - -87.40 (both corners)
     - 0.000 slow, fast only on out_ready with both corners loaded
     - 815 (561 on board nets)
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-g
     - as f, board nets special, placer fence, shift hold repair; global route failed
     - -3.30 on out_valid, -1.39 on out_ready (one corner)
     -
     -
     - 328
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-h
     - odd banks flush west, serializer box, spares at placement; global route failed
     - -1.9 on out_ready (one corner)
     - -133.42 (both corners)
     -
     - 19,007
     - not reached
     -
     - Macro bands against global-route overflow
   * - cts-route-i
     - placement and tree of cts-route-f, shift hold repair, board nets special; global route with the last overflows left to the detailed router
     - -3.409 at global route (both corners in one session, global-route parasitics)
     - -109.88
     - -0.232 slow, -1.776 fast (both corners)
     - 236
     - not reached at the time of writing
     - 808,595 before spares
     - Macro bands against global-route overflow
   * - cts-route-j
     - as cts-route-i, repair at global route with every cell legalised; stopped in repair
     - -11.292 after the repair and incremental route (both corners)
     - -701.4
     -
     - 236, then 5,141 after the incremental route
     - not reached
     -
     - Routing the chip
   * - route-k
     - spares fixed before global placement, late serial tree; stopped after global route
     - -11.107 at global route (both corners)
     - -813.24
     - -1.478 fast (both corners)
     - 16,255
     - not reached
     -
     - Routing the chip
   * - route-l
     - late serial tree, no repair at global route; detailed route (20 iterations), final views without repair, GDS, full sign-off
     - -4.955 extracted (both corners)
     - -251.04
     - -0.969 slow, -0.851 fast (both corners)
     - 487
     - 201 router violations at the end
     - 808,595 before spares
     - Routing the chip
   * - route-m
     - tree database of route-n, Metal4 closed over the SRAMs; global route, detailed route stopped in its first pass
     - -3.873 at global route (both corners)
     - -108.97
     - -1.159 fast (both corners)
     - 60 (the same routes as route-n)
     - not reached
     - 805,401 with spares
     - Routing the chip
   * - route-n
     - ``make signoff`` from a clean checkout: spares at 2.5%, unpadded SRAM pin diodes, no repair after the tree; detailed route (18 iterations), final views and GDS from the flow of 6705ec2, full sign-off and own checks
     - -5.008 extracted (both corners); sign-off -6.137
     - -210.28
     - -0.837 slow, -1.494 fast (both corners); sign-off -0.874
     - 60
     - 12 router violations at the end; sign-off 14 markers, 18 DRC (density only)
     - 805,401 with spares
     - Routing the chip
   * - route-o
     - as route-n with repair at global route; the estimator stopped on the first driver buffer (GRT-0232)
     - -3.873 at global route (both corners)
     - -108.97
     -
     - 60
     - stopped
     - 805,401 with spares
     - Routing the chip
   * - route-p
     - driver buffers and setup repair at global route; stopped in hold repair
     - -1.934 estimated after repair (both corners)
     - -14.63
     - -1.159 fast (both corners)
     - 60
     - not reached
     - 805,401 with spares
     - Routing the chip
   * - route-q
     - as route-p without hold repair, Metal4 closed over the SRAMs; detailed route stopped at its 11th iteration
     - -1.945 after the incremental route (both corners)
     - -23.69
     - -1.159 fast (both corners)
     - 60 before the repair (the incremental route reports none)
     - 222 at the 11th iteration (Metal4 into the closure)
     - 805,401 with spares
     - Routing the chip
   * - route-r
     - as route-q with Metal4 open; detailed route stopped after its 13th iteration
     - -1.945 after the incremental route (both corners)
     - -23.69
     - -1.159 fast (both corners)
     - 60 before the repair
     - 110 at the 13th iteration (108 on Metal4, mostly shorts to supply over the south band)
     - 805,401 with spares
     - Routing the chip
   * - route-s
     - new RTL (SRAM wrapper registers), registers fixed at the SRAM pins, halo 20 um; stopped in the tree stage (DPL-0036 after 2,135 hold cells)
     - placement 0.000
     - 0.000
     - -0.978 slow, 968 endpoints, before hold repair
     -
     -
     - 629,446
     - Closure of the routed chip
   * - route-t
     - as route-s with the wrappers' other registers fixed too and room left beside the pin registers; legalisation without padding after the repair
     - -5.609 after the tree (cells moved by the legaliser)
     - -2,728.95
     - 0 after repair (2,109 hold cells)
     -
     -
     - 629,446
     - Closure of the routed chip
   * - route-u
     - two delay cells a pin placed beside each pin register; placer at 0.92 of its free area; stopped in the tree stage
     - placement -5.065
     - -41.77
     -
     -
     -
     - 629,446
     - Closure of the routed chip
   * - route-v
     - as route-u with a target density of 0.76 (the placer raised it to 0.92 again); tree stage stopped (DPL-0036 on the tree's buffers)
     - placement -5.065
     - -41.77
     -
     -
     -
     - 629,446
     - Closure of the routed chip
   * - route-w
     - halo 12 um; placer at 0.84; tree, split leaves, repair in three modes; global route (stopped before its repair)
     - placement 0.000; after the tree -3.757 (one session, both corners); global route -31.237
     - -194.19 after the tree
     - 0 after the tree (359 hold cells on top of 1,960 placed)
     - 38,324
     -
     - 634,614 (57.7% of the core at the floorplan)
     - Closure of the routed chip
   * - route-x
     - as route-w with the 20 um halo back; placer at 0.94; stopped in the tree stage
     - placement -3.160
     - -115.64
     -
     -
     -
     - 634,614
     - Closure of the routed chip
   * - route-y
     - as route-w with no registers or hold cells fixed at the SRAM pins; tree, repair (2,115 hold cells), global route
     - placement -0.050; after the tree -1.025 before the repair and -4.185 after it (flow session)
     - -171.57 after the repair
     - 0 after the repair
     - 63,585
     -
     - 634,614
     - Closure of the routed chip
   * - route-z
     - route-w's database after the tree, repair rerun with the tree's buffers legalised first and the unchanged cells locked after the repair
     - after the tree -2.667 (flow session; -3.757 on route-w)
     - -68.84
     - 0 after the repair (353 hold cells)
     - 34,213
     -
     - 634,614
     - Closure of the routed chip
   * - route-aa
     - as route-w with a 16 um halo and the tree stage's new legalisation; stopped after global routing
     - placement -0.278; after the tree -4.162; global route -37.499
     - -1,132.76 after the tree
     - 0 after the repair (267 hold cells)
     - 109,790
     -
     - 634,614
     - Closure of the routed chip
   * - route-ab
     - route-z's database after the tree, global route only, adjustments 0.3 / 0.3 / 0.15 / 0.15
     -
     -
     -
     - 29,869
     -
     - 634,614
     - Closure of the routed chip
   * - route-ac
     - as route-ab with adjustments 0.45 / 0.35 / 0.1 / 0.1
     -
     -
     -
     - 30,758
     -
     - 634,614
     - Closure of the routed chip
   * - route-ad
     - route-z's database after the split leaves, tree repair rerun with rebuffer chains removed
     - after the tree -1.781 (flow session; -2.667 on route-z)
     - -63.10
     - 0 after the repair (353 hold cells)
     -
     -
     - 634,614
     - Closure of the routed chip
   * - route-ae
     - ``make signoff`` in a clean clone of f3c867a (held rows, SRAM pin diodes legalised around locked cells, 50 um edge rows); stopped after global routing
     - after the tree -2.233 (flow session)
     - -113.98 after the tree
     - 0 after the repair
     - 21,511
     -
     - 634,614
     - Closure of the routed chip
   * - route-af
     - ``make signoff`` in a clean clone, commit 526e243: edge rows 20 um, lane channels 200 um; routed, final views, GDS, sign-off and own checks
     - after the tree -0.377; global route -0.549 after its repair; flow final -0.893 (one corner a session); sign-off -0.893 (func), -1.492 (memtest)
     - -4.08 after the tree; -4.53 final
     - sign-off -0.248 slow, -0.274 fast (func), -0.806 (shift)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 634,614 (72.0% of the core at sign-off)
     - Closure of the routed chip
   * - route-ag
     - route-af's routed database, one ECO round (timing) with the gaps filled by the flow's own row walk
     - -0.573 (func, one corner a session); -1.492 (memtest)
     - -3.21
     - 0 (func), -0.799 (shift, 1 endpoint), -0.159 (memtest)
     -
     - 0 (router), 5 antenna nets
     - 634,614
     - Closure of the routed chip
   * - route-ah
     - route-af's routed database, ECO rounds with every mode at both corners as scenes (two trials: the first with the driver buffers skipping bus-indexed names and the round's cells held out of the edge rows; the second stopped during its antenna passes)
     - first trial: estimate 0 in every scene; extracted -1.288 (func, ``probe[6]``'s 7 ns bound through a hold cell moved 772 um); second trial: estimate 0, not extracted
     - -3.27 (first trial)
     - first trial: -0.031 fast (1 endpoint), every other mode and corner met
     -
     - 0 (router) after both trials' routing; 44 antenna nets before the second trial's passes
     - 634,614
     - Closure of the routed chip
   * - route-ai
     - ``make signoff`` in a clean clone, commit ec6115c (stages from the clock tree on; route-af's placement): output bus clock branch, memory-test scan-hop bounds, one ECO round in every mode; routed, final views, GDS, sign-off and own checks
     - after the tree -0.672; global route -1.775 after its repair; routed -3.676 (one corner a session); final -1.015 (flow and sign-off alike, ``out_ready``)
     - -9.97 after the tree; -4.76 final
     - sign-off +0.033 (memtest), every mode and corner met
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 634,614 (72.3% of the core at sign-off)
     - Closure of the routed chip
   * - route-aj
     - route-ai's flow with spare groups moved off taken grid points and ``buf_1`` kept out of repair; first placement failed its padding check, second stopped at global route
     - after the tree -2.573; global route -4.838 before its repair
     - -76.40 after the tree
     - 0 after the tree's repair
     - 44 (4.67 m of wire)
     -
     - 634,614
     - Closure of the routed chip
   * - route-ak
     - route-ai's final database, a second ECO round on its extracted parasitics
     - -0.590 (func and memtest, 5 endpoints, ``out_ready``; one mode and corner a session)
     - -3.83
     - every mode and corner met
     -
     - 0 (router), 0 antenna nets after one pass
     - 634,614
     - Closure of the routed chip
   * - route-al
     - ``make signoff SIGNOFF_RECORD=--record`` in a clean clone, commit ff8692d (route-ai's stages to detailed routing reused): two ECO rounds; final views, GDS, sign-off, own checks, gate-level checks and views
     - first round -1.015, second round -0.590 (flow and sign-off alike, 19 endpoints, all ``out_ready``)
     - -3.83 final
     - sign-off +0.050 (func, fast), every mode and corner met
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 634,614 (72.3% of the core at sign-off)
     - Closure of the routed chip
   * - route-am
     - registers that take ``out_ready`` fixed beside its pad, frame and lane gates on the pad directly (commit 73b34da); placement and two trees (no late chain at eight threads, three late buffers at four); stopped at the tree
     - one-corner slow reading of the tree: -0.56 (one framer path after the memory-test repair's legalisation); ``out_ready`` +0.13 (three late buffers: +0.12)
     -
     - +0.23 (one-corner slow)
     -
     -
     - 634,614
     - Closure of the routed chip
   * - route-an
     - ``next_record`` joins the block, repeaters on the edge rows' clock feeds, no late chain, tree setup margin 0.2 (commits d9e906d to 9be5b83, eight threads); global route, detailed route, three ECO rounds (the third by hand with the recipe of d96b3f4), GDS, sign-off
     - tree +0.23 (one-corner slow); global route -3.473 (flow's view, two framer paths round ``u_fifo_hi``); routed -2.161 (26); every ECO round met in the flow's one-corner sessions
     - -11.06 routed, 0 final
     - routed -0.304; met after round 1
     - 0 (4.28 m of wire)
     - 0 (router), 0 antenna nets after the ECO's passes
     - 634,614
     - Closure of the routed chip
   * - route-ao
     - ``make signoff`` in a fresh clone at commit 6b8a620 with an empty build folder, synthesis to GDS through ``make`` alone; sign-off with route-an's record; own checks, gate-level checks and views as their own targets
     - sign-off +0.033, the same as route-an at every stage from global routing on
     - 0 final
     - sign-off +0.049
     - 0 (4.28 m of wire)
     - 0 (router), 0 (sign-off DRC)
     - 634,614 (72.2% of the core at sign-off)
     - Closure of the routed chip
   * - route-ap
     - release 1.1: ``make signoff`` in a clean clone of commit db8ae1f beside the locked limits, empty build folder, every step; then ``signoff run --release``; SDF runs, the deck's extra rules and the strict antenna deck beside it
     - sign-off +0.033, equal to route-an at every figure (final DEF and netlist equal to route-ao's)
     - 0 final
     - sign-off +0.049
     - 0 (4.28 m of wire)
     - 0 (router), 0 (sign-off DRC); extra rules: 4 slit markers on the supply stubs
     - 634,614 (72.2% of the core at sign-off)
     - Closure of the routed chip
   * - route-aq
     - metal-only FIFO ECO (design review W5) on route-ao's final database with the scripts of commit 9fcfcfa; ECO sign-off with the unpatched bench
     - sign-off +0.034; recovery +0.185 (0.635 frozen)
     - 0
     - sign-off +0.044
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 14 spare buffers taken into use, no cell added or moved
     - Functional ECO: FIFO port A on the FIFO reset
   * - route-ar
     - release 1.2: clean clone of commit 8b81f72 with a copy of route-ap's stage folder (no frozen stage rebuilt); ``make signoff FIFO_ECO_RECORD=--record``: the frozen design's steps, then the metal-only FIFO ECO and its steps; ``signoff run signoff/niihau_cdr_eco.toml --release``
     - sign-off +0.034; recovery +0.168 (0.635 in release 1.1)
     - 0
     - sign-off +0.044
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 14 spare buffers taken into use, no cell added or moved
     - Functional ECO: FIFO port A on the FIFO reset
   * - route-as
     - supply-stub ECO on route-ar's patched database with the scripts of commit 117f042 (four threads); sign-off of ``signoff/niihau_cdr_pad_stub.toml`` with the kit's whole deck at six jobs
     - sign-off +0.034, as route-ar
     - 0
     - sign-off +0.044
     - 0
     - 0 (sign-off DRC, whole deck: 863 rules); the four ``Slt.c`` markers gone
     - no cell added or moved; ``VDD`` and ``VSS`` rerouted
     - Supply-stub ECO: the kit's whole deck on the final GDS
   * - route-at
     - release 1.3: clean clone of commit 46cce88 beside the locked limits; its stage folder built from empty in the same clone at commit a0a61f4, whose stage inputs are the release's (no stage rebuilt after the pull); ``make signoff PAD_STUB_RECORD=--record``: the three levels side by side; ``signoff run signoff/niihau_cdr_pad_stub.toml --release``
     - sign-off +0.034; recovery +0.185 (the functional ECO rebuilt)
     - 0
     - sign-off +0.044
     - 0
     - 0 (router), 0 (sign-off DRC, whole deck: 863 rules)
     - no cell added or moved; ``VDD`` and ``VSS`` rerouted
     - Supply-stub ECO: the kit's whole deck on the final GDS
   * - power-baseline
     - route-at's sign-off power by unit and register group; own estimate on its placed and clock-tree databases
     -
     -
     -
     -
     -
     -
     - Release 1.3 power by unit and register group
   * - route-au
     - global route, 32 buffer gates, leaf-gate tree steps (detailed routing without the ECO)
     - -3.898
     -
     - -0.600
     - 0
     -
     -
     - Release 2.0 trials
   * - route-av
     - global route, all 40 gates, the same steps
     - -6.665
     -
     - -1.382
     - 0
     -
     -
     - Release 2.0 trials
   * - route-aw
     - global route, band trees
     - -4.939
     -
     - -0.117
     - 412
     -
     -
     - Release 2.0 trials
   * - route-ax
     - global route, band trees, leaf splits fed round the macros
     - -5.216
     -
     - 0.000
     - 867
     -
     -
     - Release 2.0 trials
   * - route-ba
     - global route, clock trees per region, Metal3 adjustment 0.5
     - -4.482
     -
     - 0.000
     - 465
     -
     -
     - Release 2.0 trials
   * - route-bb
     - detailed routing and extraction (no ECO round), the same with Metal3 adjustment 0.3 and the FIFO multiplexer fed ahead of the serial chain
     - -6.934
     - -112.885
     - -0.279
     - 66
     - 302 router violations
     -
     - Release 2.0 trials
   * - route-bc
     - global route, pins' buffer registers moved out of the lane channels (not kept)
     - -19.447
     -
     - -0.188
     - 21,816
     -
     -
     - Release 2.0 trials
   * - route-bd
     - global route, far-moved repair buffers removed (not kept; stopped on GRT-0703)
     - -3.564
     -
     - -0.091
     - 7
     -
     -
     - Release 2.0 trials
   * - route-be
     - global route, placement density 0.68 (placed at 0.77, the same placement as route-bb)
     - -6.153
     -
     - -0.050
     - 66
     -
     -
     - Release 2.0 trials
   * - route-bf
     - global route, legalisation in windows (commit a58b1c2)
     - -4.695
     -
     - -0.142
     - not kept
     -
     -
     - Release 2.0 trials
   * - route-bg
     - detailed routing and extraction, west passages closed to logic (commit f60c081); first ECO round stopped on DPL-0033 and DRT-0352
     - -4.713
     - -105.954
     - -0.152
     - 0
     - 0 router violations
     -
     - Release 2.0 trials
   * - route-bh
     - detailed routing and extraction, route-bg's placement with the tree stage built again (commit c3e48ce); ECO rounds
     - -1.515
     - -37.240
     - -0.488
     - 0
     - 0 router violations
     -
     - Release 2.0 trials
   * - route-bi
     - final database after three ECO rounds, route-bh's placement with the flow's own window legaliser, the strips' legalisations moving only their intruders and the passages held (commit 60c3c46); tree stage and global route repeated byte for byte by a second build
     - -0.189
     - -0.248
     - 0.050
     - 0
     - 0 router violations; whole deck not run
     - 945,489
     - Release 2.0 trials
   * - route-bj
     - global route, 8% of the lane channels' rows held free during global placement (commit dd45c64)
     - -0.104
     - -0.104
     - -0.068
     - 0
     -
     -
     - Release 2.0 trials
   * - route-bk
     - final database, route-bi's routed database through the three ECO rounds of commit 66de307 (no buf_1, buf_2 or delay cell in the electrical and setup repairs); working sign-off run: 20 checks pass, only goals (no bench in the run) fails
     - 0.192
     - 0
     - 0.051
     - 0
     - 0 router violations; whole deck not run
     - 945,486
     - Release 2.0 trials
   * - route-bj final
     - final database with commit dd45c64's flow from placement on (free rows in the lane channels, ECO repairs without weak buffers); working sign-off run: 20 checks pass, only goals (no bench in the run) fails
     - 0.168
     - 0
     - 0.050
     - 0
     - 0 router violations; whole deck not run
     - 943,742
     - Release 2.0 trials
   * - route-bl
     - release 2.0: final database and GDS built from an empty folder in a clean clone (commit a3013fe's sources, with both RTL mends), signed off by ``make signoff`` at commit 28192c3
     - 0.198
     - 0
     - 0.050
     - 0
     - 0 router violations; whole deck with extra rules, no marker; strict antenna deck 10 markers
     - 942,955
     - Release 2.0: power recovery
   * - route-bm
     - release 2.0, the chip to hand on: route-bl's stage folder in a clean clone at commit a65cbed, the ECO stage and all after it built again (21 antenna diodes in the last round), ``make signoff`` passes every step
     - 0.193
     - 0
     - 0.052
     - 0
     - 0 router violations; whole deck with extra rules, no marker; strict antenna deck no marker
     - 943,112
     - Release 2.0: power recovery
