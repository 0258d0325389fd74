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
# Each make writes its own scratch copy, since make signoff and make ci read the records
# from several makes at once.
define record
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),printf '%s=%s\n' '$(v)' '$($(v))';) sha256sum $(2); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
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
	$(call record,PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_ROUTING_LAYERS PLACE_DONT_USE PLACE_RESERVE PLACE_RESERVE_CELL SCAN_% SPARE_% SLOW_LIBS FAST_LIBS,\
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

# Run each step of a list in turn, also after one has failed, with its output in a log of
# its own and a line for each step in the group's list. $(1) group, $(2) steps, $(3) folder,
# $(4) settings for the steps' makes.
define run_steps
	@mkdir -p $(3); : > $(3)/$(1).steps; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(4) $$step > $(3)/$$step.log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(3)/$(1).steps; \
	done
endef

# the groups' logs in order, then the count of steps that passed and failed; $(4) is the
# number of steps that must have run
define sum_steps
	@for group in $(2); do for step in $$(cut -d' ' -f1 $(3)/$$group.steps); do \
	  echo "== $$step"; cat $(3)/$$step.log; done; done
	@passed=$$(cat $(addprefix $(3)/,$(addsuffix .steps,$(2))) | grep -c ' passed '); \
	failed=$$(cat $(addprefix $(3)/,$(addsuffix .steps,$(2))) | grep -c ' failed '); \
	for group in $(2); do grep ' failed ' $(3)/$$group.steps | sed 's/^\([^ ]*\) .*/$(1): \1 failed/'; done; \
	missing=$$(( $(4) - passed - failed )); \
	if [ $$missing -ne 0 ]; then echo "$(1): $$missing steps did not run"; fi; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$missing -eq 0
endef

# continuous integration: three groups side by side, at thread counts that add up to the
# machine's 15 cores (the flow keeps its own eight)
CI_DIR      := build/ci
CI_LOGS     := $(CI_DIR)/logs
CI_GROUPS   := flow function other
CI_STEPS_flow     := ci-flow ci-early
CI_STEPS_function := ci-function
CI_STEPS_other    := ci-model ci-proof ci-arming ci-bist-history ci-port-b-reset
CI_STEPS     = $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))
CI_FUNCTION_JOBS := 5
CI_OTHER_JOBS    := 2
SIGNOFF    := signoff run signoff/niihau_cdr.toml -D flow=$(FLOW_DIR)
CI_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: ci $(addprefix ci-group-,$(CI_GROUPS)) ci-function ci-model ci-proof ci-early

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) $(addprefix ci-group-,$(CI_GROUPS)) || true
	$(call sum_steps,ci,$(CI_GROUPS),$(CI_LOGS),$(words $(CI_STEPS)))

$(addprefix ci-group-,$(CI_GROUPS)): ci-group-%:
	$(call run_steps,$*,$(CI_STEPS_$*),$(CI_LOGS))

ci-function:
	$(SIGNOFF) --only $(CI_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/function

ci-model:
	python3 -m pytest -q model

# the surviving picker mutant proved equivalent, with a control mutation that must not prove
ci-proof:
	sh tb/picker_tie_proof.sh $(CI_DIR)/picker_tie

ci-early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) --early $(FLOW_DIR)/placed.odb -j 8 --out $(CI_DIR)/early

# Sign-off: the chip from the checkout to its final GDS, then two groups side by side, the
# sign-off run at its eight jobs and the own checks in turn at their own few threads, each step
# even when an earlier one fails, with the logs in build/signoff_steps
SIGNOFF_LOGS   := build/signoff_steps
SIGNOFF_JOBS   ?= 8
# --record writes the run's figures to runs/signoff.csv, which the record check compares later
# runs against: give SIGNOFF_RECORD=--record once after a change that moves them, and commit it
SIGNOFF_RECORD ?=
SIGNOFF_GROUPS := run checks
SIGNOFF_STEPS_run    := signoff-run
SIGNOFF_STEPS   = $(foreach group,$(SIGNOFF_GROUPS),$(SIGNOFF_STEPS_$(group)))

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
-include flow/power.mk
-include flow/arming.mk
-include flow/gating.mk
-include flow/w5.mk
-include flow/rtl_mends.mk
-include flow/docs.mk
-include flow/handoff.mk

# the own checks on the final database, the hand-off views ahead of the gate-level runs that
# read their delays, the spare check's fault run on a copy of the database and the strict
# antenna deck on the GDS
SIGNOFF_STEPS_checks := check-floorplan own-checks views gate-checks spare-check-fault antenna-strict
SIGNOFF_CHECK_SETTINGS := GATE_SDF=1 ANTENNA_THREADS=4

.PHONY: signoff $(addprefix signoff-group-,$(SIGNOFF_GROUPS)) $(SIGNOFF_STEPS)

signoff-group-run:
	$(call run_steps,run,$(SIGNOFF_STEPS_run),$(SIGNOFF_LOGS))

signoff-group-checks:
	$(call run_steps,checks,$(SIGNOFF_STEPS_checks),$(SIGNOFF_LOGS),$(SIGNOFF_CHECK_SETTINGS))

signoff: $(FLOW_DIR)/final.gds
	@rm -rf $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_GROUPS)) $(addprefix signoff-group-,$(SIGNOFF_GROUPS)) || true
	$(call sum_steps,signoff,$(SIGNOFF_GROUPS),$(SIGNOFF_LOGS),$(words $(SIGNOFF_STEPS)))
