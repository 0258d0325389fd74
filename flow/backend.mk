# this file can be read ahead of the main flow settings, so it keeps the default goal and
# the stage folder of the Makefile
backend_goal := $(.DEFAULT_GOAL)
FLOW_DIR ?= build/flow

# clock tree
# a trunk buffer every 200 um, the longest spacing that served on this kit, to keep insertion short
CTS_ROOT_PINS        := core_clk u_pad_core_clk/p2c out_clk u_pad_out_clk/p2c ring_clk u_pad_ring_clk/p2c
CTS_FORWARD_PIN      := u_pad_out_fwd/c2p
CTS_FORWARD_SOURCE   := u_pad_out_clk/p2c
CTS_BUFFERS          := sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER      := sg13g2_buf_16
CTS_ROOT_GATES       := u_core.u_gate_*.u_gate
# leaf gates (the pins' buffers and the memory test registers), each with a tree of its own
# below it and a branch of their own above them (flow/clock_split.py); their trees' root and
# branch buffers and that branch's buffers
CTS_LEAF_GATES       := *.u_ebuf.u_gate.u_gate *.u_gate_bist.u_gate
CTS_GATE_BUFFER      := sg13g2_buf_16
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE     := 200
# clock nets above the leaves (flow/clock_wires.tcl). Metal4 and Metal5 have a quarter of
# Metal2's resistance per um, and the tree's long wires set most of its delay.
CTS_ROUTING_LAYERS   := Metal4-Metal5
# the core's regions between and beside the macro rows (name:x0:y0:x1:y1 in um, clear of the
# macros of flow/macro_place.py): the east column beside the rows, the three channels between
# them and the strips along the north and south edges. The slits inside the two double rows lie
# under the macros' halos and hold no cells; the registers beside the rows' east ends go to the
# nearest box, the east column or a channel, both open to them.
# Each net of CTS_REGION_NETS gets a tree in each region (flow/cts.tcl), fed from a hub in
# CTS_HUB_REGION along paths on a CTS_FEED_GRID um grid that keep CTS_FEED_MARGIN um off the
# macros (flow/clock_split.py)
CTS_REGIONS          := east:1158:494:1769:1616 south:340:340:1769:374 lane1:340:439:1147:638 \
                        centre:340:863:1157:1243 lane0:340:1471:1147:1670 north:340:1737:1769:1769
CTS_REGION_NETS      := core_clk_p2c u_core.frame_clk_root u_core.lane_clk_root out_clk_p2c \
                        u_core.serial_clk_root u_core.fifo_read_clk ring_clk_p2c
CTS_HUB_REGION       := east
CTS_FEED_GRID        := 10
CTS_FEED_MARGIN      := 5
# the edge rows (registers fixed beside their pads) get branches of their own, fed from their hub
CTS_EDGE_ROWS        := 1
# groups of each set (clock nets joined by commas) balanced on their mean arrival by a chain of
# buffers ahead of the earlier groups (flow/clock_balance.tcl)
CTS_BALANCE_SETS     := core_clk_p2c,u_core.frame_clk_root,u_core.lane_clk_root out_clk_p2c \
                        u_core.serial_clk_root u_core.fifo_read_clk ring_clk_p2c
CTS_BALANCE_BUFFER   := sg13g2_buf_4
CTS_BALANCE_TOLERANCE := 0.05
# leaves split after the tree (flow/clock_split.py): sinks across a macro or beyond the reach
# from their driver get their own buffers, each over at most the span
CTS_SPLIT_BUFFER     := sg13g2_buf_8
CTS_SPLIT_SPAN       := 150
CTS_SPLIT_REACH      := 250
# the edge rows' branches: row buffers over at most the zone span, fed this many levels above
# the leaves that served the rows before. With the tree's upper nets on Metal4 and Metal5, five
# levels brought the probe synchronizers in to 1.778 ns against 2.325 ns for the latest gated
# flop, and three to 1.925 ns (run route-au)
CTS_EDGE_ZONE_SPAN   := 700
CTS_EDGE_LEVELS_UP   := 3
# registers on a leaf of their own, fed this many levels above their former leaf (flow/clock_split.py)
CTS_EARLY_REGISTERS  := u_core.u_framer.take_pin*_reg
CTS_EARLY_LEVELS     := 3
# a repeater on a row buffer's feed every this many um (flow/clock_split.py)
CTS_EDGE_REPEAT      := 300
CTS_EARLY_MUX        := u_core.u_fifo_clock_mux.u_mux
# root gates that their pad drives without the builder's buffers between (flow/cts_repair.tcl)
CTS_DIRECT_GATES     := u_core.u_gate_frame.u_gate u_core.u_gate_lane.u_gate
# about 0.1 ns a buffer at the slow corner (flow/cts_repair.tcl). On route-am's tree, three gave
# out_ready's paths no more slack (+0.12 against +0.13 ns) and took the serial tree to 3.87 ns.
# With the tree's upper nets on Metal4 and Metal5 the serial registers came 0.4 ns earlier, and
# out_ready missed setup by 0.287 ns at the slow corner; behind three buffers it meets with
# +0.209 ns, the output bus keeps +1.019 ns, and the serial tree ends at 2.98 ns (run route-au).
# With the trees grown per region and fed from hubs, the serial registers came at 2.36 ns behind
# three, and out_ready missed setup by 1.5 ns at the tree stage; behind nine they come at about
# 3.0 ns and it meets (run route-ba). The FIFO's clock multiplexer is fed ahead of the chain.
CTS_LATE_ROOT        := u_core.u_gate_serial.u_gate_root
CTS_LATE_BUFFERS     := 9
# the output bus's registers on a branch of their own, clocked this much (ns) before the mean
# of the registers that take out_ready (flow/cts_repair.tcl). They take out_ready too: 0.2 ns
# early, out_ready's path to out_data[4] missed setup by 0.479 ns after the tree.
CTS_PORT_REGISTERS   := u_core.u_serializer.out_data*_reg
CTS_PORT_REFERENCE   := u_core.u_serializer.rest*_reg
CTS_PORT_EARLY       := 0.0
# repair after the tree works every path within this margin (ns, both corners' estimates). At 0,
# out_ready's paths were left at +0.07 ns in a one-corner slow reading of route-am's second tree,
# behind buf_1 fanout chains; 0.2 took them and the worst path of the chip to +0.23 ns for 54 um2
CTS_SETUP_MARGIN     := 0.2
# series rebuffer chains of this length or more are removed after setup repair (flow/legalise.tcl)
CTS_CHAIN_LENGTH     := 4
# rows between a macro and the core's north or south edge closer than this (um) are fenced
# for the cells that stood there after placement and for the tree's cells (flow/legalise.tcl)
CTS_STRIP_LIMIT      := 100
# 0.03 ns left no hold slack at sign-off on this kit
CTS_HOLD_MARGIN      := 0.08
# a resized cell that the legalisation after a repair moves further than this (um) keeps its old
# cell and place (flow/legalise.tcl). At 40 um the out_ready block's upsized buffers went back too,
# and out_ready missed setup by 0.628 ns; at 100 only the framer's two far nor3 gates do.
CTS_LEGALISE_REACH   := 100
# cells that a legalisation cannot place near their places, or moves further than CTS_LEGAL_FAR
# (um), are legalised again with the cells within CTS_LEGAL_WINDOW (um across, um up and down)
# free to move that far (flow/legalise.tcl)
CTS_LEGAL_WINDOW     := 30 12
CTS_LEGAL_FAR        := 40

# routing
ROUTE_SIGNAL_LAYERS := Metal2-Metal5
ROUTE_MACRO_OBS_LAYERS :=
# Metal3 at 0.3: lane 1's channel meets the rest of the chip only at its east mouth and along
# the core's west edge, and at 0.5 its global routes overflowed 417 to 465 times there and over
# lane 1's odd state macro (runs route-ba, route-bb); at 0.3, 18 times (run route-bb, second try)
ROUTE_ADJUSTMENTS   := Metal2:0.65 Metal3:0.3 Metal4:0.15 Metal5:0.15
ROUTE_DIODE         := sg13g2_antennanp
# SRAM pin nets shorter than this (half perimeter, um) get no diode (flow/global_route.tcl)
ROUTE_DIODE_MIN_WIRE := 50
ROUTE_DECAP_CELLS   := sg13g2_decap_8 sg13g2_decap_4
ROUTE_FILL_CELLS    := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_CONGESTION_ITERATIONS := 30
# 1 leaves the last few overflows to the detailed router, which the global-route report
# then lists; 0 stops the flow on any
ROUTE_ALLOW_CONGESTION      := 1
ROUTE_ANTENNA_ITERATIONS := 2
# repair with the global routes' parasitics (flow/global_route.tcl): driver buffers, setup, hold
ROUTE_REPAIR             := 1
ROUTE_DRIVE_BUFFER       := sg13g2_buf_8
ROUTE_SETUP_MARGIN       := 0.05
ROUTE_HOLD_MARGIN        := 0.08
ROUTE_ANTENNA_MARGIN     := 30
ROUTE_END_ITERATION      := 20
ROUTE_DRT_ANTENNA_ROUNDS := 3

# routed-database repair (flow/eco.tcl), one round of ECO_ROUND: timing (driver buffers and
# electrical repair, setup, then hold with the setup margin kept) or drive (the electrical part
# only); 0 writes the routed database as it is. The round times every mode at both corners
# with the routed parasitics (flow/scenes.tcl); the nets that it changes are estimated from
# their placement, since the resizer stopped on routes it rebuilt from the guides (RSZ-0074,
# runs route-l and route-ag). On route-af's routed database one round took every mode's setup
# and hold to zero in its estimate (56 driver buffers, 154 hold cells), rerouted 590 nets, and
# the detailed router ended with no violation after four passes, with 44 nets left for the
# antenna passes (run route-ah, second trial).
ECO_REPAIR       := 1
ECO_ROUND        := timing
# release 2.0 asks for +0.100 ns of setup at sign-off; release 1.3's rounds at 0.05 ended at
# +0.034 ns in sign-off
ECO_SETUP_MARGIN := 0.15
ECO_HOLD_MARGIN  := 0.05
# the resizer's electrical repair after the driver buffers, in percent of each limit
ECO_SLEW_MARGIN  := 10
ECO_CAP_MARGIN   := 10
ECO_DRIVE_BUFFER := sg13g2_buf_8
# register clock pins over this slew (ns) at the slow corner get a leaf buffer amid them; slow
# reads about 1.23 times the typical corner's slew there (route-af), and sign-off's limit is
# 150 ps at typical
# cells the rounds' electrical and setup repairs do not use, since their buffers drive routed
# wire, and the delay cells that the hold repair takes again (flow/eco.tcl)
ECO_DONT_USE   := sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_HOLD_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# a round that changes more nets than this is routed again whole (flow/eco.tcl)
ECO_FULL_ROUTE_NETS := 1000
# the last round's diodes on nets that already pass the antenna check (flow/eco.tcl)
ECO_ANTENNA_MARGIN   := 10
ECO_ANTENNA_MIN_WIRE := 50
ECO_CLOCK_SLEW   := 0.16
ECO_CLOCK_BUFFER := sg13g2_buf_8

# final layout
GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
GDS_TECH  := $(PLATFORM_DIR)/sg13g2.lyt
GDS_MAP   := $(PLATFORM_DIR)/sg13g2.map
# bit-cell kit cells that stay empty after the merge, as the platform allows them
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# seal ring and fill on the streamed layout. Macros and the pad ring are kept out by outline,
# each only on the layers it draws, so Metal5 fill passes over the SRAMs. Metal fill keeps
# GDS_FILL_SPACE from drawn metal and GDS_FILL_GAP between its own shapes (kit minimum 0.42).
# Its shapes (across:along the layer's direction, kit width 1 to 5 um) are tried largest
# first, and each GDS_FILL_TILE square keeps enough of them to reach the layer's target.
# Metal2 aims at 55%, because the pin stubs in the standard-cell rows leave room for only
# about 27% and the I/O pads hold about 10%, while the kit's rule over the die is 35%. The
# other metals aim lower, since the pad ring already holds about 80% of Metal3 to Metal5.
GDS_FILL_BLOCKS     := RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad
GDS_FILL_MARGIN     := 1.2
GDS_FILL_SEAL_SPACE := 2
GDS_FILL_FRONT      := 4.96:4.56:5.76 2.4:2.0:3.2 1.4:1.0:2.2
GDS_FILL_SPACE      := 0.45
GDS_FILL_GAP        := 0.45
GDS_FILL_SHAPES     := 5:5 2:5 1:5 2:2 1:2 1:1
GDS_FILL_TILE       := 100
GDS_FILL_METALS     := Metal1:horizontal:0.45 Metal2:vertical:0.55 Metal3:horizontal:0.4 Metal4:vertical:0.4 \
                       Metal5:horizontal:0.4

# the later stages keep to eight threads, since runs repeat exactly only at one count
BACKEND_THREADS := 8

export $(filter CTS_% ROUTE_% ECO_% GDS_% BACKEND_THREADS,$(.VARIABLES))

.PHONY: cts global_route route eco final

# clock tree and timing repair
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.record: $(FLOW_DIR)/placed.odb FORCE
	$(call record,CTS_% MACRO_HALO PLACE_DONT_USE PLACE_ROUTING_LAYERS PLACE_SLEW_MARGIN PLACE_CAP_MARGIN SLOW_LIBS FAST_LIBS BACKEND_THREADS,\
	  flow/cts.tcl flow/clock_wires.tcl flow/clock_split.py flow/clock_balance.tcl flow/cts_repair.tcl flow/shift_repair.tcl flow/memtest_repair.tcl flow/legalise.tcl flow/forwarded_hold.tcl flow/timing_summary.tcl flow/libs.tcl $(SDC_FUNC) $(wildcard constraints/*.sdc) \
	  $(FLOW_DIR)/placed.odb)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.record
	$(call step,cts,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl)
	$(call step,clock_split,$(PYTHON_DB) flow/clock_split.py)
	$(call step,clock_balance,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/clock_balance.tcl)
	$(call step,cts_repair,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts_repair.tcl)
	$(call step,shift_repair,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/shift_repair.tcl)
	$(call step,memtest_repair,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/memtest_repair.tcl)

# SRAM pin diodes, global routing, antenna repair and decap
global_route: $(FLOW_DIR)/global_route.odb

$(FLOW_DIR)/global_route.record: $(FLOW_DIR)/cts.odb FORCE
	$(call record,ROUTE_% CTS_CHAIN_LENGTH CTS_STRIP_LIMIT CTS_LEGAL_WINDOW CTS_LEGAL_FAR CTS_ROUTING_LAYERS MACRO_HALO PLACE_DONT_USE SLOW_LIBS FAST_LIBS BACKEND_THREADS,\
	  flow/global_route.tcl flow/clock_wires.tcl flow/drive.tcl flow/legalise.tcl flow/forwarded_hold.tcl flow/timing_summary.tcl flow/libs.tcl \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FLOW_DIR)/cts.odb)

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.record
	$(call step,global_route,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/global_route.tcl)

# detailed routing
route: $(FLOW_DIR)/routed.odb

$(FLOW_DIR)/route.record: $(FLOW_DIR)/global_route.odb FORCE
	$(call record,ROUTE_% CTS_STRIP_LIMIT CTS_LEGAL_WINDOW CTS_LEGAL_FAR CTS_ROUTING_LAYERS MACRO_HALO BACKEND_THREADS,flow/route.tcl flow/clock_wires.tcl flow/legalise.tcl flow/libs.tcl $(FLOW_DIR)/global_route.odb)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/route.record
	$(call step,route,env THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl)

# timing repair on the routed database, fill and the final views
eco: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/eco.record: $(FLOW_DIR)/routed.odb FORCE
	$(call record,ECO_% ROUTE_% CTS_CHAIN_LENGTH CTS_STRIP_LIMIT CTS_LEGAL_WINDOW CTS_LEGAL_FAR CTS_ROUTING_LAYERS MACRO_HALO PLACE_DONT_USE SLOW_LIBS FAST_LIBS BACKEND_THREADS,\
	  flow/eco.mk flow/eco.tcl flow/scenes.tcl flow/extract.tcl flow/stage_timing.sh flow/corner_timing.tcl flow/drive.tcl flow/legalise.tcl flow/forwarded_hold.tcl flow/timing_summary.tcl flow/libs.tcl \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FLOW_DIR)/routed.odb)

# the stage's rounds and their commands (flow/eco.mk), which its record holds
include flow/eco.mk

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# layout stream
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.record: $(FLOW_DIR)/final.odb FORCE
	$(call record,GDS_%,flow/gds.sh flow/gds_finish.py $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.record
	$(call step,gds,flow/gds.sh)
	$(call step,gds_finish,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  THREADS=$(BACKEND_THREADS) klayout -n sg13g2 -zz -rd in_gds=$(FLOW_DIR)/final_stream.gds \
	  -rd in_def=$(FLOW_DIR)/final.def -rd out_file=$(FLOW_DIR)/final.gds -r flow/gds_finish.py)

.DEFAULT_GOAL := $(backend_goal)
