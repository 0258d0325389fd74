# The supply-stub ECO on release 1.2's final database (the functional ECO's): the north and
# south ring-to-pad stubs wider than the deck's slit limit are redrawn as narrower stubs side
# by side (flow/pad_stub_eco.tcl). Supply metal only, so the functional ECO's sources,
# synthesis and netlist stand unchanged.
PAD_STUB_DIR  := build/stub
PAD_STUB_FLOW := $(PAD_STUB_DIR)/flow
# Slt.c of the kit's deck: no TopMetal1 or TopMetal2 wider than 30 um without a slit
PAD_STUB_MAX_WIDTH := 30
export PAD_STUB_MAX_WIDTH

define pad_stub_step
	@mkdir -p $(PAD_STUB_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(PAD_STUB_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PAD_STUB_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PAD_STUB_DIR)/logs/times.txt
endef

.PHONY: pad-stub-eco

pad-stub-eco: $(PAD_STUB_FLOW)/final.gds

$(PAD_STUB_FLOW)/layout.record: $(FIFO_ECO_FLOW)/final.odb FORCE
	$(call fifo_eco_record,PAD_STUB_MAX_WIDTH SLOW_LIBS FAST_LIBS BACKEND_THREADS,\
	  flow/pad_stub_eco.tcl flow/libs.tcl flow/extract.tcl flow/stage_timing.sh flow/corner_timing.tcl flow/timing_summary.tcl \
	  $(SDC_FUNC) $(wildcard constraints/*.sdc) $(FIFO_ECO_FLOW)/final.odb)

$(PAD_STUB_FLOW)/final.odb: $(PAD_STUB_FLOW)/layout.record
	@mkdir -p $(PAD_STUB_FLOW)/logs $(PAD_STUB_FLOW)/reports
	$(call pad_stub_step,layout,env FLOW_DIR=$(PAD_STUB_FLOW) PAD_STUB_START=$(FIFO_ECO_FLOW)/final.odb THREADS=$(BACKEND_THREADS) \
	  $(OPENROAD) flow/pad_stub_eco.tcl)
	$(call pad_stub_step,extract,env FLOW_DIR=$(PAD_STUB_FLOW) THREADS=$(BACKEND_THREADS) EXTRACT_STAGE=final $(OPENROAD) flow/extract.tcl)
	$(call pad_stub_step,timing,env FLOW_DIR=$(PAD_STUB_FLOW) flow/stage_timing.sh final)

$(PAD_STUB_FLOW)/final.gds: $(PAD_STUB_FLOW)/final.odb
	$(call pad_stub_step,gds,env FLOW_DIR=$(PAD_STUB_FLOW) flow/gds.sh)
	$(call pad_stub_step,gds_finish,env FLOW_DIR=$(PAD_STUB_FLOW) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  THREADS=$(BACKEND_THREADS) klayout -n sg13g2 -zz -rd in_gds=$(PAD_STUB_FLOW)/final_stream.gds \
	  -rd in_def=$(PAD_STUB_FLOW)/final.def -rd out_file=$(PAD_STUB_FLOW)/final.gds -r flow/gds_finish.py)

# the ECO's sign-off, own checks, hand-off views and gate-level checks on the new database,
# after the functional ECO's in make signoff; the configuration runs the deck's extra rules
.PHONY: pad-stub-config-check pad-stub-signoff-run pad-stub-own-checks pad-stub-views pad-stub-gate-checks \
  pad-stub-spare-fault pad-stub-power-sources

PAD_STUB_RECORD ?=
PAD_STUB_VIEWS  := $(PAD_STUB_FLOW)/views

pad-stub-config-check:
	python3 scripts/eco_config.py --check

pad-stub-signoff-run: $(PAD_STUB_FLOW)/final.gds $(FIFO_ECO_SYNTH)/synth.v $(FIFO_ECO_DIR)/design.json
	signoff run signoff/niihau_cdr_pad_stub.toml -D flow=$(FLOW_DIR) -D eco=$(FIFO_ECO_DIR) -D stub=$(PAD_STUB_DIR) \
	  -j $(SIGNOFF_JOBS) $(PAD_STUB_RECORD)

pad-stub-own-checks: $(PAD_STUB_FLOW)/final.odb
	$(MAKE) --no-print-directory own-checks OWN_DB=$(PAD_STUB_FLOW)/final.odb OWN_REPORTS=$(PAD_STUB_FLOW)/reports/own \
	  OWN_SPEF_slow=$(PAD_STUB_FLOW)/final_slow.spef OWN_SPEF_fast=$(PAD_STUB_FLOW)/final_fast.spef

pad-stub-views: $(PAD_STUB_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(PAD_STUB_FLOW)

pad-stub-gate-checks: $(PAD_STUB_FLOW)/final.odb
	$(MAKE) --no-print-directory gate-checks FINAL_ODB=$(PAD_STUB_FLOW)/final.odb FINAL_NETLIST=$(PAD_STUB_FLOW)/final.v \
	  GATESIM_DIR=$(PAD_STUB_DIR)/gatesim SDF_VIEWS=$(PAD_STUB_VIEWS)

# the spare check fails on a copy of the released database with spares taken into use
pad-stub-spare-fault: $(PAD_STUB_FLOW)/final.odb
	$(MAKE) --no-print-directory spare-check-fault FAULT_SPARES_DB=$(PAD_STUB_FLOW)/final.odb \
	  FAULT_SPARES_DIR=$(PAD_STUB_DIR)/spare_check_fault

# feed points of the new stubs, for the configuration's [power] sources (scripts/eco_config.py)
pad-stub-power-sources: $(PAD_STUB_FLOW)/final.odb
	$(PYTHON_DB) scripts/power_sources.py $(PAD_STUB_FLOW)/final.odb

# the stubs before and after, and the feed points' currents and drops of both sign-off runs
.PHONY: pad-stub-record
pad-stub-record: $(PAD_STUB_FLOW)/final.gds
	$(PYTHON_EXE) scripts/pad_stub_record.py --before-run build/signoff/niihau_cdr_eco --after-run build/signoff/niihau_cdr_pad_stub \
	  --before-gds $(FIFO_ECO_FLOW)/final.gds --after-gds $(PAD_STUB_FLOW)/final.gds --out $(PAD_STUB_FLOW)/reports/record

SIGNOFF_STEPS_pad-stub := pad-stub-config-check pad-stub-signoff-run pad-stub-own-checks pad-stub-views pad-stub-gate-checks \
  pad-stub-spare-fault
