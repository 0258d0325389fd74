# design and kit
DESIGN       := niihau_cdr
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS      := 8

TECH_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF      := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
MACROS      := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
LEF_FILES   := $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)

# Standard-cell timing from the flow platform's views, as sign-off times them (the kit's own
# differ in input capacitance ranges only)
SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_LIBS     := $(SLOW_CELL_LIB) \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
TYP_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Sign-off times the slow corner with maximum and the fast one with minimum wire capacitance,
# 12% from the nominal extraction. The estimates before routing and the flow's own SPEF of
# each corner are scaled alike, so that repair aims at the figures that sign-off reads.
RC_CAP_SCALE := slow 1.12 typ 1.0 fast 0.88

# constraints
SDC_FUNC  ?= constraints/niihau_cdr_func.sdc
SDC_SHIFT ?= constraints/niihau_cdr_shift.sdc

# synthesis
# the delay script maps for speed, the default one left paths 1.25 ns slower on this kit
SYNTH_ABC_SCRIPT   := +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
SYNTH_ABC_DRIVER   := sg13g2_buf_4
SYNTH_ABC_LOAD_FF  := 6.0
SYNTH_DONT_USE     := sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 \
                      sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
SYNTH_TIE_HI       := sg13g2_tiehi L_HI
SYNTH_TIE_LO       := sg13g2_tielo L_LO
SYNTH_KEEP_MODULES := cdr_sync2 cdr_reset_sync cdr_clock_gate cdr_clock_mux cdr_scan_tap \
                      cdr_sram_64x64 cdr_sram_256x48 cdr_sram_2p_256x32

# floorplan
# pad margin per side: seal ring 70, bond pad 70, pad 180, core ring 20
FLOORPLAN_UTILIZATION := 0.55
# core side frozen with the RTL of the first full pass, from the 55% starting utilization
FLOORPLAN_CORE_SIDE   := 1428.4
FLOORPLAN_SEAL        := 70
FLOORPLAN_BONDPAD     := 70
FLOORPLAN_PAD_DEPTH   := 180
FLOORPLAN_RING_SPACE  := 20
# rows between the band macros and the north and south core edges (and the west column beside
# the odd banks and FIFO macros) for the pad cells: 50 um held about 40 cells on each side and
# left the lane channels full (run route-ae), 20 um gives each lane channel 30 um more
FLOORPLAN_EDGE_ROWS   := 20
# narrowest core: west rows, a 256x48 and a FIFO macro side by side, three halos
FLOORPLAN_SITE        := CoreSite
FLOORPLAN_IO_FILLERS  := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
                         sg13g2_Filler400 sg13g2_Filler200

# pad table, west to east on north and south, north to south on west and east. The north and
# south supply pads sit next to the west corners, near the ring's west stubs, and each also has
# a stub of its own from the ring (flow/pdn.tcl).
FLOORPLAN_PADS_NORTH := probe[14] probe[15] VDD VSS test_mode scan_en IOVDD core_clk rst_n IOVSS \
                        ring_clk ring_in ring_load ring_out probe[30] probe[31]
FLOORPLAN_PADS_SOUTH := VDD VSS probe[16] probe[17] probe[18] probe[19] probe[20] probe[21] probe[22] \
                        probe[23] probe[24] probe[25] probe[26] probe[27] probe[28] probe[29]
FLOORPLAN_PADS_WEST  := probe[0] probe[1] probe[2] probe[3] probe[4] probe[5] probe[6] VDD VSS \
                        probe[7] probe[8] probe[9] probe[10] probe[11] probe[12] probe[13]
FLOORPLAN_PADS_EAST  := out_data[7] out_data[6] out_data[5] out_data[4] IOVSS VSS out_ready out_fwd \
                        out_clk out_valid VDD IOVDD out_data[3] out_data[2] out_data[1] out_data[0]

# macros
# A halo of 20 um left the placer 8% of the core short once the SRAM wrapper registers came
# (a target density of 0.92, and the tree's buffers found no room, run route-v)
MACRO_HALO         := 12
# rows between a macro and the core's west or east edge narrower than this (um, halo included)
# take no logic (flow/macro_place.py)
MACRO_PASSAGE_LIMIT := 100
MACRO_LANE_CHANNEL := 200
MACRO_LANE_PATTERN := lane\D*(\d)
MACRO_EVEN_PATTERN := even
# registers at the SRAM pins (flow/macro_registers.py): masters, the rows they may take from
# the pin edge outwards, and how far along the edge from their pins
MACRO_REGISTER_MASTERS := ^sg13g2_s?dfrbp
MACRO_REGISTER_DEPTH   := 80
MACRO_REGISTER_REACH   := 300
MACRO_REGISTER_GAP     := 12
MACRO_HOLD_CELL        := sg13g2_dlygate4sd3_1
MACRO_HOLD_CELLS       := 2
# registers that take out_ready, and the prefetch register that loads the byte shift register,
# in a block beside its pad (flow/port_registers.py): names
# without escapes, the pad, columns, column pitch (56 sites: a register and room for its
# multiplexer) and the distance from the core's edge, clear of the 20 um edge rows
PORT_REGISTERS        := u_core.u_serializer.next_record[[]*]_reg u_core.u_serializer.rest[[]*]_reg \
                         u_core.u_serializer.rest_count[[]*]_reg \
                         u_core.u_serializer.out_valid_reg u_core.u_serializer.next_valid_reg
PORT_REGISTER_PAD     := u_pad_out_ready
PORT_REGISTER_COLUMNS := 8
PORT_REGISTER_PITCH   := 26.88
PORT_REGISTER_EDGE    := 24

# scan
SCAN_FLOPS       := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_CHAIN_CLOCKS := core_clk core_clk core_clk core_clk core_clk core_clk out_clk ring_clk
SCAN_ENABLE      := scan_en
SCAN_IN_PORT     := probe
SCAN_OUT_TAP     := u_scan_out_
SCAN_STRIP       := 40

# power grid
PDN_RAIL_WIDTH   := 0.44
PDN_M5_WIDTH     := 2.2
PDN_M5_PITCH     := 75.6
# the Metal5 straps lie mid-row, clear of the via stacks on the rails
PDN_M5_OFFSET    := 38.59
PDN_M5_SPACING   := 5.36
PDN_TOP_WIDTH    := 4.0
PDN_TOP_PITCH    := 75.6
# each VDD and VSS pair of TopMetal1 straps lands inside the 50 um of the west rows
PDN_TOP_OFFSET   := 13.6
PDN_TOP_SPACING  := 6.0
PDN_RING_WIDTH   := 5.0
PDN_RING_SPACING := 2.0
PDN_RING_OFFSET  := 4.5
PDN_SRAM_WIDTH   := 2.0
PDN_SRAM_PITCH   := 10.0
PDN_SRAM_SPACING := 2.0
PDN_SRAM_OFFSET  := 2.0
# A VDD stub makes the ring wide where it joins it, and the kit's wide TopMetal2 spacing
# (TM2.bR, 5 um along a run of more than 50 um) then applies to the VSS ring 2 um away. At
# 40 um that run stays under 50 um.
PDN_PAD_STUB_WIDTH := 40
# the deck's slit limit (Slt.c, um): a stub wider than this is drawn in pieces
PDN_PAD_STUB_SLIT  := 30

# spare gates, in groups on a square grid, fixed ahead of global placement so that the
# logic spreads round them; 2.5% of the cell area then leaves 2% after the tree and repairs
SPARE_CELLS       := sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_2:2 sg13g2_buf_2:1 sg13g2_buf_4:1 \
                     sg13g2_mux2_1:1 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_xor2_1:1 sg13g2_dfrbpq_1:1
SPARE_TIE_LO      := sg13g2_tielo L_LO
SPARE_TIE_HI      := sg13g2_tiehi L_HI
SPARE_TIE_LOADS   := 8
SPARE_AREA_PCT    := 2.5
# the spare flop's clock is the frame gate's output, so the tree reaches it
SPARE_FLOP_CLOCK  := u_core.u_gate_frame.u_gate/GCLK

# placement
# With the SRAM wrapper registers and their hold cells the cells take 68% of the core after
# placement, and at a target of 0.68 the placer filled the rows behind the band macros and
# spread the FIFO into the lane channels (run route-u): the target leaves it some room
PLACE_DENSITY          := 0.76
PLACE_TIMING_DRIVEN    := 1
# rows held free in the lane channels during global placement (flow/global_place.tcl,
# name:x0:y0:x1:y1:fraction in um): lane 1's channel held 0.765 of its free rows after placement,
# 0.842 after the global route and 0.876 with an ECO round's cells, whose driver buffers then
# found no site near their drivers (run route-bi)
PLACE_RESERVE          := lane1:340:439:1147:638:0.08 lane0:340:1471:1147:1670:0.08
PLACE_RESERVE_CELL     := sg13g2_buf_8
PLACE_ROUTING_LAYERS   := Metal2-Metal5
PLACE_DONT_USE         := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                          sg13g2_sdf* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
PLACE_CORNER           := slow
PLACE_FREE_PORTS       := scan_en test_mode
PLACE_SETUP_MARGIN     := 0.0
PLACE_SLEW_MARGIN      := 10
PLACE_CAP_MARGIN       := 10
IMAGE_LAYERS           := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# floorplan check
# west and east pads beside a band macro put their cells in the rows inside the band, up to
# 175 um away (flow/pad_cells.py)
CHECK_PAD_DISTANCE := 200
CHECK_DETOUR_UM    := 50
# Signal nets that go round a macro row's end, beyond the band gaps that the plan routes
# through: 104 on run route-w after three placement attempts (register anchors at the SRAM
# pins, region groups for the global placer, cells moved across by script), 218 on route-n.
# 134 on run route-af, whose 20 um edge rows move the band macros 30 um outwards and whose
# global routing had no overflow; route-w, at 104, overflowed 38,324 times, since its lane
# channels were too full to legalise the tree's repair without moving cells across the macros.
# 146 on route-bg, whose west passages beside the odd banks and FIFO macros take no logic
# (MACRO_PASSAGE_LIMIT; 131 on route-bb with logic there): its global route had no overflow,
# and its first detailed route ended with no violation
CHECK_CROSSING_NETS := 150
