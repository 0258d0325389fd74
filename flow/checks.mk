# scan shift through every chain
SCAN_SIM_DB         ?= $(FLOW_DIR)/placed.odb
SCAN_SIM_DIR        ?= build/scan_sim
SCAN_SIM_STITCH_LOG ?= $(FLOW_DIR)/logs/scan_stitch.log

.PHONY: scan-sim

scan-sim: $(SCAN_SIM_DB)
	python3 scripts/scan_shift_sim.py $(SCAN_SIM_DB) --work $(SCAN_SIM_DIR) \
	  $(if $(wildcard $(SCAN_SIM_STITCH_LOG)),--stitch-log $(SCAN_SIM_STITCH_LOG))
