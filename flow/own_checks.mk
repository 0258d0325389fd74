# targets of the specification that the sign-off command does not measure
OWN_DB      ?= $(FLOW_DIR)/final.odb
OWN_REPORTS ?= $(FLOW_DIR)/reports/own
OWN_SDC_DIR ?= constraints
OWN_MODES   ?= func shift memtest
OWN_CORNERS ?= slow fast
OWN_THREADS ?= 2
# seconds, a session that runs longer fails
OWN_TIMEOUT ?= 3600
OWN_CHECK   := env OWN_TIMEOUT=$(OWN_TIMEOUT) sh scripts/own_check.sh

# Parasitics for each corner: the final stage's own SPEF with sign-off's capacitance scale
# (flow/extract.tcl). On route-n the sessions extracted at nominal capacitance themselves and
# read 1.912 ns for core_clk, where sign-off's worst path showed 3.135 ns of clock network at
# armed_reg; the check counts from the pad's core side, 0.48 ns after the port at slow.
OWN_SPEF_slow ?= $(FLOW_DIR)/final_slow.spef
OWN_SPEF_fast ?= $(FLOW_DIR)/final_fast.spef

INSERTION_DB    ?= $(OWN_DB)
INSERTION_LIMIT ?= 3.5
SLEW_DB         ?= $(OWN_DB)
LAYOUT_DB       ?= $(OWN_DB)
SPARE_PREFIX    ?= spare_
SPARE_MIN_PCT   ?= 2
DECAP_MAX_GAP   ?= 20

# The clock report on a copy of its database with one register's clock delayed by a chain of
# buffers: it passes only if the report then fails on the arrival spread at that register.
CLOCK_FAULT_DIR     ?= build/clock_stages_fault
CLOCK_FAULT_BUFFERS ?= 12

.PHONY: clock-stages-fault

clock-stages-fault:
	@mkdir -p $(CLOCK_FAULT_DIR)
	@$(PYTHON_DB) scripts/clock_stages_fault.py $(CLOCK_STAGES_DB) $(CLOCK_FAULT_DIR)/fault.odb $(CTS_ROOT_BUFFER) \
	  $(CLOCK_FAULT_BUFFERS) > $(CLOCK_FAULT_DIR)/edit.log 2>&1 || { cat $(CLOCK_FAULT_DIR)/edit.log; exit 1; }
	@register=$$(sed -n 's/^clock-stages-fault: delayed \([^ ]*\) .*/\1/p' $(CLOCK_FAULT_DIR)/edit.log); \
	test -n "$$register" || { echo "clock-stages-fault: cannot run, no register delayed"; exit 1; }; \
	echo "clock-stages-fault: $$register behind $(CLOCK_FAULT_BUFFERS) $(CTS_ROOT_BUFFER)"; \
	if env CLOCK_CHECK=clock-stages CLOCK_DB=$(CLOCK_FAULT_DIR)/fault.odb CLOCK_MODE=func CLOCK_CORNER=slow \
	  CLOCK_SDC=$(OWN_SDC_DIR)/$(DESIGN)_func.sdc CLOCK_SPEF= CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_SKEW_CLOCKS="$(CLOCK_SKEW_CLOCKS)" CLOCK_THREADS=$(OWN_THREADS) CLOCK_WORK=$(CLOCK_FAULT_DIR) \
	  $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_FAULT_DIR)/clock-stages.log 2>&1; then \
	  echo "clock-stages-fault: FAIL the report passed on the delayed copy"; exit 1; fi; \
	grep -q "arrival spread .* at $$register/CLK$$" $(CLOCK_FAULT_DIR)/clock-stages.log && \
	grep -q "FAIL core_clk arrival spread" $(CLOCK_FAULT_DIR)/clock-stages.log || \
	  { echo "clock-stages-fault: FAIL the report did not fail on the spread at $$register"; \
	    tail -5 $(CLOCK_FAULT_DIR)/clock-stages.log; exit 1; }; \
	grep "arrival spread" $(CLOCK_FAULT_DIR)/clock-stages.log | grep core_clk | sed 's/^/clock-stages-fault: /'; \
	echo "clock-stages-fault: the report fails on the delayed register as it must"

# the strict antenna deck of the sign-off help on the final GDS (scripts/antenna_strict.sh); its
# own target, since it took 26 minutes on route-al's GDS (15 threads; seconds, a run that takes
# longer than ANTENNA_TIMEOUT fails)
ANTENNA_GDS     ?= $(FLOW_DIR)/final.gds
ANTENNA_THREADS ?= 8
ANTENNA_TIMEOUT ?= 7200

.PHONY: insertion-delay clock-stages clock-slew layout-targets own-checks antenna-strict

# Each mode and corner gets an openroad session of its own, because with two corners
# loaded a forwarded clock's latency mixes them.
clock_sessions = status=0; \
  $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),\
  env CLOCK_CHECK=$(1) CLOCK_DB=$(2) CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) \
  CLOCK_SDC=$(OWN_SDC_DIR)/$(DESIGN)_$(mode).sdc CLOCK_SPEF=$(OWN_SPEF_$(corner)) \
  CLOCK_LIMIT=$(INSERTION_LIMIT) CLOCK_THREADS=$(OWN_THREADS) CLOCK_WORK=$(OWN_REPORTS) \
  $(OWN_CHECK) $(1) $(OWN_REPORTS)/$(1)_$(mode)_$(corner).log $(OPENROAD) scripts/clock_report.tcl \
  || status=1;)) exit $$status

insertion_delay = $(call clock_sessions,insertion-delay,$(INSERTION_DB))
clock_slew = $(call clock_sessions,clock-slew,$(SLEW_DB))
layout_targets = $(OWN_CHECK) layout-targets $(OWN_REPORTS)/layout-targets.log \
  $(PYTHON_DB) scripts/layout_targets.py $(LAYOUT_DB) --spare-prefix $(SPARE_PREFIX) \
  --spare-min-pct $(SPARE_MIN_PCT) --decap-max-gap-um $(DECAP_MAX_GAP)

insertion-delay:
	@$(insertion_delay)

# The clock trees stage by stage on a database after the tree: for each branch (the gates and
# muxes above its sinks) the delay at every cell of its earliest and latest sink's path, the
# arrival spread over each clock's register clock pins and report_clock_skew, with the
# specification's skew target judged for the clocks named. Unrouted, the placement estimate is
# scaled per corner as the flow's own.
CLOCK_STAGES_DB    ?= $(FLOW_DIR)/cts.odb
CLOCK_STAGES_MODES ?= func
CLOCK_SKEW_LIMIT   ?= 0.5
CLOCK_SKEW_CLOCKS  ?= core_clk
CLOCK_STAGES_SPEF_slow ?=
CLOCK_STAGES_SPEF_fast ?=

clock-stages:
	@status=0; \
	$(foreach mode,$(CLOCK_STAGES_MODES),$(foreach corner,$(OWN_CORNERS),\
	env CLOCK_CHECK=clock-stages CLOCK_DB=$(CLOCK_STAGES_DB) CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) \
	CLOCK_SDC=$(OWN_SDC_DIR)/$(DESIGN)_$(mode).sdc CLOCK_SPEF=$(CLOCK_STAGES_SPEF_$(corner)) \
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SKEW_CLOCKS="$(CLOCK_SKEW_CLOCKS)" CLOCK_THREADS=$(OWN_THREADS) \
	CLOCK_WORK=$(OWN_REPORTS) $(OWN_CHECK) clock-stages $(OWN_REPORTS)/clock-stages_$(mode)_$(corner).log \
	$(OPENROAD) scripts/clock_report.tcl || status=1;)) exit $$status

clock-slew:
	@$(clock_slew)

layout-targets:
	@$(layout_targets)

antenna-strict:
	@env OWN_TIMEOUT=$(ANTENNA_TIMEOUT) sh scripts/own_check.sh antenna-strict $(OWN_REPORTS)/antenna-strict.log \
	  sh scripts/antenna_strict.sh $(ANTENNA_GDS) $(DESIGN) $(OWN_REPORTS)/antenna-strict $(ANTENNA_THREADS)

# every check runs, and the first miss does not stop the others
own-checks:
	@status=0; \
	( $(insertion_delay) ) || status=1; \
	( $(clock_slew) ) || status=1; \
	( $(layout_targets) ) || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: FAIL"; exit 1; fi; \
	echo "own-checks: pass"

# layout-targets on a copy of the database with spares taken into use until the free spare area
# is under SPARE_MIN_PCT; it passes only when layout-targets fails there on the spare area
FAULT_SPARES_DB  ?= $(LAYOUT_DB)
FAULT_SPARES_DIR ?= build/spare_check_fault

.PHONY: spare-check-fault

spare-check-fault:
	@$(OWN_CHECK) spare-check-fault $(FAULT_SPARES_DIR)/spare-check-fault.log \
	  $(PYTHON_DB) scripts/spare_check_fault.py $(FAULT_SPARES_DB) $(FAULT_SPARES_DIR) --python-db "$(PYTHON_DB)" \
	  --spare-prefix $(SPARE_PREFIX) --spare-min-pct $(SPARE_MIN_PCT) --decap-max-gap-um $(DECAP_MAX_GAP)

# the sign-off drc check alone on the final GDS, which takes over an hour with the whole deck
DRC_EXTRA_DIR  ?= build/drc_extra
DRC_EXTRA_JOBS ?= 4

.PHONY: drc-extra

drc-extra: $(FLOW_DIR)/final.gds
	$(SIGNOFF) --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA_DIR)/run
