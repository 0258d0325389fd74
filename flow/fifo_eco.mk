# The functional ECO on the frozen design (design review W5): the FIFO wrappers' port A
# registers on the FIFO's core-side reset. The frozen RTL and scripts stay as they are; the
# RTL and bench change is a patch in eco/ on a copy of the sources, and the layout change a
# metal-only script on the frozen final database (flow/fifo_reset_eco.tcl).
FIFO_ECO_DIR     := build/eco
FIFO_ECO_SRC     := $(FIFO_ECO_DIR)/src
FIFO_ECO_SYNTH   := $(FIFO_ECO_DIR)/synth
FIFO_ECO_FLOW    := $(FIFO_ECO_DIR)/flow
FIFO_ECO_PATCHES := eco/fifo_port_a_reset.patch eco/fifo_port_a_reset_bench.patch
FIFO_ECO_RTL     := $(addprefix $(FIFO_ECO_SRC)/,$(RTL_FILES))

# the metal-only script's queries and tree: 42 registers a macro, in runs of seven on a spare
# buffer each (the kit's fanout limit is eight), the runs' buffers on one trunk buffer that
# joins the FIFO reset's tree at a net with fewer than seven loads
FIFO_ECO_MACRO        := RM_IHPSG13_2P_256x32_c2_bm_bist
FIFO_ECO_REGISTERS    := 42
FIFO_ECO_POINTER      := u_core.u_fifo_wr.write_pointer*
FIFO_ECO_SPARES       := $(SPARE_PREFIX)*
FIFO_ECO_BUFFERS      := sg13g2_buf_2 sg13g2_buf_4
FIFO_ECO_TRUNK_BUFFER := sg13g2_buf_4
FIFO_ECO_FANOUT       := 7
FIFO_ECO_TAP_LOADS    := 7
FIFO_ECO_NETS         := eco_reset_*
export $(filter FIFO_ECO_%,$(.VARIABLES))

.PHONY: fifo-eco fifo-eco-synth fifo-eco-sources

define fifo_eco_step
	@mkdir -p $(FIFO_ECO_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(FIFO_ECO_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FIFO_ECO_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FIFO_ECO_DIR)/logs/times.txt
endef

define fifo_eco_record
	@mkdir -p $(dir $@)
	@{ $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),printf '%s=%s\n' '$(v)' '$($(v))';) sha256sum $(2); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# the patched copy of the sources, and its design description
fifo-eco-sources: $(FIFO_ECO_DIR)/design.json

$(FIFO_ECO_DIR)/sources.record: FORCE
	$(call fifo_eco_record,FIFO_ECO_PATCHES,$(FIFO_ECO_PATCHES) scripts/eco_design.py design.json $(RTL_FILES) $(wildcard tb/*))

$(FIFO_ECO_DIR)/design.json: $(FIFO_ECO_DIR)/sources.record
	rm -rf $(FIFO_ECO_SRC)
	mkdir -p $(FIFO_ECO_SRC)
	cp -r rtl tb $(FIFO_ECO_SRC)/
	for patch in $(FIFO_ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FIFO_ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(FIFO_ECO_SRC) $@

# the ECO's synthesis of the patched copy, which equiv holds the patched layout to
fifo-eco-synth: $(FIFO_ECO_SYNTH)/synth.v

$(FIFO_ECO_SYNTH)/synth.record: $(FIFO_ECO_DIR)/design.json FORCE
	$(call fifo_eco_record,DESIGN SYNTH_% SLOW_LIBS LEF_FILES,flow/synth.tcl $(FIFO_ECO_RTL))

$(FIFO_ECO_SYNTH)/synth.v: $(FIFO_ECO_SYNTH)/synth.record
	$(call fifo_eco_step,synth,env FLOW_DIR=$(FIFO_ECO_SYNTH) RTL_FILES="$(FIFO_ECO_RTL)" yosys -c flow/synth.tcl)

# the metal-only change on the frozen final database, its parasitics, timing and GDS
fifo-eco: $(FIFO_ECO_FLOW)/final.gds

$(FIFO_ECO_FLOW)/layout.record: $(FLOW_DIR)/final.odb FORCE
	$(call fifo_eco_record,FIFO_ECO_% ROUTE_% SLOW_LIBS FAST_LIBS BACKEND_THREADS,\
	  flow/fifo_reset_eco.tcl flow/eco_paths.tcl flow/libs.tcl flow/extract.tcl flow/stage_timing.sh flow/corner_timing.tcl flow/timing_summary.tcl \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FLOW_DIR)/final.odb)

$(FIFO_ECO_FLOW)/final.odb: $(FIFO_ECO_FLOW)/layout.record
	@mkdir -p $(FIFO_ECO_FLOW)/logs $(FIFO_ECO_FLOW)/reports
	$(call fifo_eco_step,layout,env FLOW_DIR=$(FIFO_ECO_FLOW) FIFO_ECO_START=$(FLOW_DIR)/final.odb THREADS=$(BACKEND_THREADS) \
	  $(OPENROAD) flow/fifo_reset_eco.tcl)
	$(call fifo_eco_step,extract,env FLOW_DIR=$(FIFO_ECO_FLOW) THREADS=$(BACKEND_THREADS) EXTRACT_STAGE=final $(OPENROAD) flow/extract.tcl)
	$(call fifo_eco_step,timing,env FLOW_DIR=$(FIFO_ECO_FLOW) flow/stage_timing.sh final)
	$(call fifo_eco_step,paths_slow,env FLOW_DIR=$(FIFO_ECO_FLOW) THREADS=4 TIMING_CORNER=slow $(OPENROAD) flow/eco_paths.tcl)
	$(call fifo_eco_step,paths_fast,env FLOW_DIR=$(FIFO_ECO_FLOW) THREADS=4 TIMING_CORNER=fast $(OPENROAD) flow/eco_paths.tcl)

$(FIFO_ECO_FLOW)/final.gds: $(FIFO_ECO_FLOW)/final.odb
	$(call fifo_eco_step,gds,env FLOW_DIR=$(FIFO_ECO_FLOW) flow/gds.sh)
	$(call fifo_eco_step,gds_finish,env FLOW_DIR=$(FIFO_ECO_FLOW) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  THREADS=$(BACKEND_THREADS) klayout -n sg13g2 -zz -rd in_gds=$(FIFO_ECO_FLOW)/final_stream.gds \
	  -rd in_def=$(FIFO_ECO_FLOW)/final.def -rd out_file=$(FIFO_ECO_FLOW)/final.gds -r flow/gds_finish.py)

# the ECO's sign-off configuration, generated from the frozen design's
.PHONY: eco-config eco-config-check eco-signoff-run eco-own-checks eco-views eco-gate-checks

eco-config:
	python3 scripts/eco_config.py

eco-config-check:
	python3 scripts/eco_config.py --check

# the ECO's sign-off, own checks, hand-off views and gate-level checks on the patched database;
# make signoff runs them beside the frozen design's
FIFO_ECO_RECORD ?=
FIFO_ECO_VIEWS  := $(FIFO_ECO_FLOW)/views

eco-signoff-run: $(FIFO_ECO_FLOW)/final.gds $(FIFO_ECO_SYNTH)/synth.v $(FIFO_ECO_DIR)/design.json
	signoff run signoff/niihau_cdr_eco.toml -D flow=$(FLOW_DIR) -D eco=$(FIFO_ECO_DIR) -j $(SIGNOFF_JOBS) $(FIFO_ECO_RECORD)

eco-own-checks: $(FIFO_ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory own-checks OWN_DB=$(FIFO_ECO_FLOW)/final.odb OWN_REPORTS=$(FIFO_ECO_FLOW)/reports/own \
	  OWN_SPEF_slow=$(FIFO_ECO_FLOW)/final_slow.spef OWN_SPEF_fast=$(FIFO_ECO_FLOW)/final_fast.spef

eco-views: $(FIFO_ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(FIFO_ECO_FLOW)

eco-gate-checks: $(FIFO_ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory gate-checks FINAL_ODB=$(FIFO_ECO_FLOW)/final.odb FINAL_NETLIST=$(FIFO_ECO_FLOW)/final.v \
	  GATESIM_DIR=$(FIFO_ECO_DIR)/gatesim SDF_VIEWS=$(FIFO_ECO_VIEWS)

SIGNOFF_STEPS_fifo-eco := eco-config-check eco-signoff-run eco-own-checks eco-views eco-gate-checks

# The W5 test in CI: the patched copy's bench passes on the patched RTL (lock, design, bench,
# coverage), and the patched bench fails on the frozen RTL in the resets run, through the FIFO
# macro model's port A hold check.
FIFO_ECO_FROZEN := $(FIFO_ECO_DIR)/frozen

.PHONY: ci-eco ci-eco-frozen

ci-eco: $(FIFO_ECO_DIR)/design.json
	signoff run signoff/niihau_cdr_eco.toml -D flow=$(FLOW_DIR) -D eco=$(FIFO_ECO_DIR) --only lock,design,bench,coverage \
	  -j $(CI_OTHER_JOBS) --out $(CI_DIR)/eco_function

ci-eco-frozen:
	rm -rf $(FIFO_ECO_FROZEN)
	mkdir -p $(FIFO_ECO_FROZEN)/src
	cp -r rtl tb $(FIFO_ECO_FROZEN)/src/
	patch -p1 --no-backup-if-mismatch -d $(FIFO_ECO_FROZEN)/src < eco/fifo_port_a_reset_bench.patch
	python3 scripts/eco_design.py design.json $(FIFO_ECO_FROZEN)/src $(FIFO_ECO_FROZEN)/design.json
	@status=0; signoff run signoff/niihau_cdr_eco.toml -D flow=$(FLOW_DIR) -D eco=$(FIFO_ECO_FROZEN) --only bench -j $(CI_OTHER_JOBS) \
	  --out $(FIFO_ECO_FROZEN)/run > $(FIFO_ECO_FROZEN)/run.log 2>&1 || status=$$?; \
	log=$(FIFO_ECO_FROZEN)/run/bench/run.test=resets.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL  bench' $(FIFO_ECO_FROZEN)/run.log && grep -q 'inside the .* hold window of the access' $$log; then \
	  echo "ci-eco-frozen: the patched bench fails on the frozen RTL as it must: $$(grep -m1 'hold window' $$log | sed 's/.*Assertion failed in //')"; \
	else echo "ci-eco-frozen: the patched bench did not fail on the frozen RTL through the hold check (see $(FIFO_ECO_FROZEN)/run.log)"; exit 1; fi

CI_STEPS_other += ci-eco ci-eco-frozen

# the ECO's nets over the layout, for its run record
.PHONY: eco-picture
eco-picture: $(FIFO_ECO_FLOW)/final.odb
	$(PYTHON_EXE) scripts/eco_picture.py $(FIFO_ECO_FLOW)/final.def $(FIFO_ECO_FLOW)/reports/fifo_reset_eco.txt \
	  $(FIFO_ECO_FLOW)/reports/fifo_reset_eco.png 640
