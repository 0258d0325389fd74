# gate-level checks on the final netlist and database
GATESIM_DIR      ?= build/gatesim
FINAL_ODB        ?= $(FLOW_DIR)/final.odb
FINAL_NETLIST    ?= $(FLOW_DIR)/final.v
MEMTEST_NETLIST  ?= $(FINAL_NETLIST)
MEMTEST_DAMAGE   ?= F1:B_DOUT:5
IDLE_POWER_DB    ?= $(FINAL_ODB)
IDLE_POWER_LIMIT ?= 15
GATE_CHECKS      := memtest-sim scan-sim-final xcheck-final idle-power

# the same memory test and scan shift with the delays of the hand-off views, slow (maximum
# delays) and fast (minimum delays), in Icarus
SDF_VIEWS        ?= $(FLOW_DIR)/views
SDF_CORNERS      := slow fast
SDF_DELAYS_slow  := max
SDF_DELAYS_fast  := min
SDF_SIMS         := $(foreach corner,$(SDF_CORNERS),memtest-sim-sdf-$(corner) scan-sim-sdf-$(corner))
# The SDF runs take about 75 minutes in all, so gate-checks includes them only with GATE_SDF=1.
GATE_SDF         ?= 0
GATE_CHECKS      += $(if $(filter 1,$(GATE_SDF)),$(SDF_SIMS))

.PHONY: gate-checks $(GATE_CHECKS)

# memory test through the register ring, then again with one macro output bit held at 0
memtest-sim: $(MEMTEST_NETLIST)
	python3 scripts/memtest_sim.py $(MEMTEST_NETLIST) --work $(GATESIM_DIR)/memtest --damage $(MEMTEST_DAMAGE)

scan-sim-final: $(FINAL_ODB)
	python3 scripts/scan_shift_sim.py $(FINAL_ODB) --work $(GATESIM_DIR)/scan_final \
	  $(if $(wildcard $(SCAN_SIM_STITCH_LOG)),--stitch-log $(SCAN_SIM_STITCH_LOG))

xcheck-final: $(FINAL_NETLIST)
	python3 scripts/xcheck.py $(FINAL_NETLIST) --out $(GATESIM_DIR)/xcheck_final

# The damaged-macro run is left to the zero-delay test, which checks the same function at a
# third of the cost.
$(foreach corner,$(SDF_CORNERS),memtest-sim-sdf-$(corner)): memtest-sim-sdf-%: $(MEMTEST_NETLIST) $(SDF_VIEWS)/$(DESIGN)_%.sdf
	python3 scripts/memtest_sim.py $(MEMTEST_NETLIST) --sdf $(SDF_VIEWS)/$(DESIGN)_$*.sdf --delays $(SDF_DELAYS_$*) \
	  --work $(GATESIM_DIR)/memtest_sdf_$* --damage none

$(foreach corner,$(SDF_CORNERS),scan-sim-sdf-$(corner)): scan-sim-sdf-%: $(FINAL_ODB) $(SDF_VIEWS)/$(DESIGN)_%.sdf
	python3 scripts/scan_shift_sim.py $(FINAL_ODB) --sdf $(SDF_VIEWS)/$(DESIGN)_$*.sdf --delays $(SDF_DELAYS_$*) \
	  --work $(GATESIM_DIR)/scan_sdf_$* $(if $(wildcard $(SCAN_SIM_STITCH_LOG)),--stitch-log $(SCAN_SIM_STITCH_LOG))

# standard-cell power with capture disarmed, in percent of the peak workload's
idle-power: $(IDLE_POWER_DB)
	python3 scripts/idle_power.py $(IDLE_POWER_DB) --work $(GATESIM_DIR)/idle_power --limit $(IDLE_POWER_LIMIT)

# every check runs, also after one has failed
gate-checks:
	@passed=0; failed=0; \
	for check in $(GATE_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "gate-checks: $$check failed"; fi; \
	done; \
	echo "gate-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
