include flow/config.mk

FLOW_DIR  := build/flow
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
OPENROAD  := openroad -no_init -no_splash -exit
PYTHON_DB := openroad -no_splash -python -exit

export DESIGN KIT PLATFORM_DIR THREADS FLOW_DIR RTL_FILES
export LEF_FILES SLOW_CELL_LIB SLOW_LIBS TYP_LIBS FAST_LIBS RC_CAP_SCALE SDC_FUNC SDC_SHIFT IMAGE_LAYERS
export $(filter SYNTH_% FLOORPLAN_% MACRO_% PORT_% SCAN_% SPARE_% PDN_% PLACE_% CHECK_%,$(.VARIABLES))

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan macros pdn global place picture check-floorplan ci-flow clean-flow FORCE

# a stage's record holds its settings and the hashes of its input files. The record is
# rewritten only when its content changes, so a stage reruns on content and not on dates.
define record
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),printf '%s=%s\n' '$(v)' '$($(v))';) sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a step with its log and wall time
define step
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
endef

# synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.record: FORCE
	$(call record,DESIGN SYNTH_% SLOW_LIBS LEF_FILES,flow/synth.tcl flow/synth_stats.py design.json $(RTL_FILES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.record
	$(call step,synth,yosys -c flow/synth.tcl)
	python3 flow/synth_stats.py $(FLOW_DIR)/synth_stat.json $(FLOW_DIR)/synth_stats.txt

# floorplan: core, die and pad ring
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.record: $(FLOW_DIR)/synth.v FORCE
	$(call record,FLOORPLAN_% LEF_FILES SLOW_LIBS FAST_LIBS,flow/floorplan.tcl flow/pad_ring.py flow/libs.tcl \
	  $(FLOW_DIR)/synth.v $(FLOW_DIR)/synth_scopes.txt)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.record
	$(call step,floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call step,pad_ring,$(PYTHON_DB) flow/pad_ring.py)

# scan flops, swapped before the power grid
scan: $(FLOW_DIR)/scan.odb

$(FLOW_DIR)/scan.record: $(FLOW_DIR)/floorplan.odb FORCE
	$(call record,SCAN_%,flow/scan_replace.py $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/synth_scopes.txt)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.record
	$(call step,scan_replace,$(PYTHON_DB) flow/scan_replace.py)

# macros, halos and the cells at the pads
macros: $(FLOW_DIR)/macros.odb

$(FLOW_DIR)/macros.record: $(FLOW_DIR)/scan.odb FORCE
	$(call record,MACRO_% PORT_% FLOORPLAN_EDGE_ROWS,flow/macro_place.py flow/macros.tcl flow/pad_cells.py flow/macro_registers.py \
	  flow/port_registers.py \
	  $(FLOW_DIR)/scan.odb $(FLOW_DIR)/synth_scopes.txt)

$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/macros.record
	$(call step,macro_place,$(PYTHON_DB) flow/macro_place.py)
	$(call step,macros,$(OPENROAD) flow/macros.tcl)
	$(call step,pad_cells,$(PYTHON_DB) flow/pad_cells.py)
	$(call step,macro_registers,$(PYTHON_DB) flow/macro_registers.py)
	$(call step,port_registers,$(PYTHON_DB) flow/port_registers.py)

# power grid
pdn: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/pdn.record: $(FLOW_DIR)/macros.odb FORCE
	$(call record,PDN_% MACRO_HALO,flow/pdn.tcl flow/libs.tcl $(FLOW_DIR)/macros.odb)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.record
	$(call step,pdn,$(OPENROAD) flow/pdn.tcl)

# global placement, with the chains stitched by location after it
global: $(FLOW_DIR)/place_stitched.odb

$(FLOW_DIR)/global.record: $(FLOW_DIR)/pdn.odb FORCE
	$(call record,PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_ROUTING_LAYERS PLACE_DONT_USE SCAN_% SPARE_% SLOW_LIBS FAST_LIBS,\
	  flow/spares.py flow/global_place.tcl flow/scan_stitch.py flow/libs.tcl \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FLOW_DIR)/pdn.odb)

$(FLOW_DIR)/place_stitched.odb: $(FLOW_DIR)/global.record
	$(call step,spares,env SPARE_INPUT=pdn SPARE_OUTPUT=pdn_spares SPARE_STATUS=FIRM $(PYTHON_DB) flow/spares.py)
	$(call step,global_place,$(OPENROAD) flow/global_place.tcl)
	$(call step,scan_stitch,$(PYTHON_DB) flow/scan_stitch.py)

# repair and detailed placement
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/place.record: $(FLOW_DIR)/place_stitched.odb FORCE
	$(call record,PLACE_% SLOW_LIBS FAST_LIBS,flow/place.tcl flow/libs.tcl flow/layout_image.py \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FLOW_DIR)/place_stitched.odb)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.record
	$(call step,place,$(OPENROAD) flow/place.tcl)
	$(call step,image,python3 flow/layout_image.py $(FLOW_DIR)/placed.def $(FLOW_DIR)/reports/placed.png)

# a small picture of a stage's DEF for runs/: make picture DEF=... PNG=...
PICTURE_SIZE ?= 480
picture:
	python3 scripts/layout_picture.py $(DEF) $(PNG) $(PICTURE_SIZE)

# checks
check-floorplan: $(FLOW_DIR)/placed.odb
	$(PYTHON_DB) scripts/check_floorplan.py $(FLOW_DIR)/placed.odb

ci-flow: check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration
CI_DIR     := build/ci
CI_STEPS   := ci-function ci-arming ci-model ci-proof ci-flow ci-early
SIGNOFF    := signoff run signoff/niihau_cdr.toml -D flow=$(FLOW_DIR)
CI_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) --only $(CI_CHECKS) -j 8 --out $(CI_DIR)/function

ci-model:
	python3 -m pytest -q model

# the surviving picker mutant proved equivalent, with a control mutation that must not prove
ci-proof:
	sh tb/picker_tie_proof.sh $(CI_DIR)/picker_tie

ci-early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) --early $(FLOW_DIR)/placed.odb -j 8 --out $(CI_DIR)/early

# sign-off: the chip from the checkout to the final GDS, then the sign-off command and the
# project's own checks, each run even when an earlier one fails
SIGNOFF_JOBS  ?= 8
# --record writes the run's figures to runs/signoff.csv, which the record check compares later
# runs against: give SIGNOFF_RECORD=--record once after a change that moves them, and commit it
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := signoff-run check-floorplan own-checks gate-checks

.PHONY: signoff $(SIGNOFF_STEPS)

signoff: $(FLOW_DIR)/final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(FLOW_DIR)/final.gds
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# the supply feed points of the sign-off configuration ([power] sources), printed from a
# database for pasting into signoff/niihau_cdr.toml
power-sources: $(FLOW_DIR)/final.odb
	$(PYTHON_DB) scripts/power_sources.py $(FLOW_DIR)/final.odb

# later stages and own checks
-include flow/backend.mk
-include flow/checks.mk
-include flow/xcheck.mk
-include flow/own_checks.mk
-include flow/gatesim.mk
-include flow/arming.mk
-include flow/docs.mk
-include flow/handoff.mk
-include flow/fifo_eco.mk
