# power by unit and register group, from a sign-off run's output folder
POWER_SIGNOFF   ?= build/signoff/$(DESIGN)
POWER_TABLE_DIR ?= build/power_table

# gate-level estimate of any placed, clock-tree or routed database: the idle-power run's two
# windows, each split into clock tree, registers and combinational cells, and the peak window
# by group
POWER_DB      ?= $(FLOW_DIR)/placed.odb
POWER_OUT     ?= build/power_estimate
POWER_THREADS ?= 2

POWER_FAULT_DIR ?= build/power_table_fault

.PHONY: power-table power-estimate power-table-fault

power-table:
	@mkdir -p $(POWER_TABLE_DIR)
	python3 scripts/power_table.py $(POWER_SIGNOFF) --out $(POWER_TABLE_DIR)/table.rst \
	  --assignments $(POWER_TABLE_DIR)/instances.tsv

# The table runs also when the idle ratio misses its limit, and the target then fails.
power-estimate: $(POWER_DB)
	@status=0; \
	python3 scripts/idle_power.py $(POWER_DB) --work $(POWER_OUT) --threads $(POWER_THREADS) \
	  --limit $(IDLE_POWER_LIMIT) || status=1; \
	python3 scripts/power_table.py $(POWER_OUT) --report $(POWER_OUT)/peak_figures.json \
	  --instances $(POWER_OUT)/peak_instances.tsv --netlist $(POWER_OUT)/netlist.v \
	  --out $(POWER_OUT)/peak_table.rst --assignments $(POWER_OUT)/peak_groups.tsv || status=1; \
	exit $$status

# the table on a copy of the sign-off report with power_mw 1% higher, where it must fail
power-table-fault:
	@mkdir -p $(POWER_FAULT_DIR)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_FAULT_DIR)/report.json
	@if python3 scripts/power_table.py $(POWER_SIGNOFF) --report $(POWER_FAULT_DIR)/report.json \
	  > $(POWER_FAULT_DIR)/power_table.log 2>&1; then \
	  echo "power-table-fault: FAIL, the table passed with power_mw raised by 1%"; exit 1; fi
	@grep -q "against power_mw" $(POWER_FAULT_DIR)/power_table.log || { tail -5 $(POWER_FAULT_DIR)/power_table.log; \
	  echo "power-table-fault: FAIL, the table failed for another reason"; exit 1; }
	@grep "FAIL" $(POWER_FAULT_DIR)/power_table.log
	@echo "power-table-fault: pass, the table fails when its rows miss power_mw"
