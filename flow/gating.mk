# own checks of the leaf clock gates in the pins' elastic buffers and the SRAM wrappers, on RTL
# builds of the locked bench made as the sign-off bench is made, with the duty monitors bound
# into cdr_ebuf and the wrappers.
GATING_DIR     ?= build/gating
GATING_PERIOD  := 7.2727
GATING_JOBS    ?= 4
GATING_TIMEOUT := 300
GATING_TESTS   := workload overflow arming memtest
GATING_MODELS  := tb/cell_models.sv tests/cell_model_or2.sv \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATING_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATING_MONITOR := tests/gate_duty_monitor.sv tests/bist_gate_monitor.sv
GATING_MESSAGE := cdr_ebuf: a flop under the closed leaf gate would have changed
BIST_WRAPPER_MESSAGE := a test register under the closed leaf gate would have changed
BIST_COLLAR_MESSAGE  := cdr_bist_collar: a collar flop would change in IDLE without test_start

# the copy with the gate faults, chosen by plusargs (buffers on pin lane * 16 + pin)
GATING_FAULT_DIR := $(GATING_DIR)/fault

.PHONY: gate-assert gate-assert-fault gate-duty gate-duty-fault gate-duty-mutant gate-duty-bad-log \
  bist-gate-duty bist-gate-fault bist-gate-bad-log \
  ci-gate-assert ci-gate-assert-fault ci-gate-duty ci-gate-duty-fault ci-bist-gate

# verilate and compile a bench; $(1) folder, $(2) RTL files
define gating_build
	@mkdir -p $(1)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe --prefix Vbench \
	  --top-module niihau_cdr_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb $(GATING_MODELS) $(2) $(GATING_BENCH) $(GATING_MONITOR) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(GATING_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(GATING_DIR)/rtl/obj/bench: $(GATING_MODELS) $(RTL_FILES) $(GATING_BENCH) $(GATING_MONITOR) flow/gating.mk
	$(call gating_build,$(GATING_DIR)/rtl,$(RTL_FILES))

$(GATING_FAULT_DIR)/obj/bench: $(GATING_MODELS) $(RTL_FILES) $(GATING_BENCH) $(GATING_MONITOR) flow/gating.mk \
  scripts/gate_fault_copy.py
	python3 scripts/gate_fault_copy.py design.json $(GATING_FAULT_DIR)/src
	$(call gating_build,$(GATING_FAULT_DIR),$(addprefix $(GATING_FAULT_DIR)/src/,$(RTL_FILES)))

# the locked bench's runs with closed_gate_holds compiled in; each must end in BENCH PASS with no
# error or failed assertion
gate-assert: $(GATING_DIR)/rtl/obj/bench
	@grep -rqF '$(GATING_MESSAGE)' $(GATING_DIR)/rtl/obj || { echo "gate-assert: FAIL closed_gate_holds is not in the build"; exit 1; }
	@mkdir -p $(GATING_DIR)/assert; status=0; \
	for test in $(GATING_TESTS); do \
	  log=$(GATING_DIR)/assert/$$test.log; \
	  timeout $(GATING_TIMEOUT) $(GATING_DIR)/rtl/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(GATING_PERIOD) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "gate-assert: test=$$test pass ($$(grep -m1 '^test .*core cycles' $$log))"; \
	  else echo "gate-assert: test=$$test FAIL (exit $$code, see $$log)"; grep -m3 'BENCH FAIL\|%Error\|Assertion failed' $$log; status=1; fi; \
	done; test $$status -eq 0

# the take left out of lane 0 pin 5's enable; the assertion must stop the workload run there
gate-assert-fault: $(GATING_FAULT_DIR)/obj/bench
	@mkdir -p $(GATING_DIR)/assert_fault; log=$(GATING_DIR)/assert_fault/workload.log; \
	timeout $(GATING_TIMEOUT) $(GATING_FAULT_DIR)/obj/bench +verilator+seed+1 +test=workload +gate_fault=drop-take +gate_fault_pin=5 \
	  +period_ns=$(GATING_PERIOD) > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^gate fault drop-take on pin 5 at .*g_lane\[0\]\.g_pin\[5\]\.u_ebuf' $$log \
	  && grep -q 'Assertion failed in .*g_lane\[0\]\.g_pin\[5\]\.u_ebuf\.closed_gate_holds: $(GATING_MESSAGE)' $$log \
	  && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "gate-assert-fault: the run fails on the assertion as it must ($$(grep -m1 'Assertion failed' $$log))"; \
	else echo "gate-assert-fault: FAIL the run did not fail on closed_gate_holds at lane 0 pin 5 (exit $$code, see $$log)"; exit 1; fi

# the workload run twice, the second counting over the peak window that the first printed
gate-duty: $(GATING_DIR)/rtl/obj/bench scripts/gate_duty.py
	@mkdir -p $(GATING_DIR)/duty
	timeout $(GATING_TIMEOUT) $(GATING_DIR)/rtl/obj/bench +verilator+seed+1 +test=workload +period_ns=$(GATING_PERIOD) \
	  > $(GATING_DIR)/duty/first.log 2>&1 || { tail -20 $(GATING_DIR)/duty/first.log; exit 1; }
	@start=$$(sed -n 's/^FIGURE peak_start_ns //p' $(GATING_DIR)/duty/first.log); \
	end=$$(sed -n 's/^FIGURE peak_end_ns //p' $(GATING_DIR)/duty/first.log); \
	test -n "$$start" -a -n "$$end" || { echo "gate-duty: FAIL no peak window in $(GATING_DIR)/duty/first.log"; exit 1; }; \
	echo "gate-duty: peak window $$start to $$end ns"; \
	timeout $(GATING_TIMEOUT) $(GATING_DIR)/rtl/obj/bench +verilator+seed+1 +test=workload +duty_window_start_ns=$$start +duty_window_end_ns=$$end \
	  +period_ns=$(GATING_PERIOD) > $(GATING_DIR)/duty/workload.log 2>&1 || { tail -20 $(GATING_DIR)/duty/workload.log; exit 1; }
	@python3 scripts/gate_duty.py $(GATING_DIR)/duty/workload.log --window > $(GATING_DIR)/duty/report.txt 2>&1; \
	  status=$$?; cat $(GATING_DIR)/duty/report.txt; exit $$status

# $(1) name, $(2) fault, $(3) pin, $(4) gate as the duty check names it
define gating_duty_fault
	@mkdir -p $(GATING_DIR)/$(1); log=$(GATING_DIR)/$(1)/workload.log; \
	timeout $(GATING_TIMEOUT) $(GATING_FAULT_DIR)/obj/bench +verilator+seed+1 +test=workload +gate_fault=$(2) +gate_fault_pin=$(3) \
	  +period_ns=$(GATING_PERIOD) > $$log 2>&1; \
	grep -q '^gate fault $(2) on pin $(3) ' $$log || { echo "$(1): FAIL the fault was not applied (see $$log)"; exit 1; }; \
	python3 scripts/gate_duty.py $$log > $(GATING_DIR)/$(1)/report.txt 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^gate-duty: $(4) .* over its planned' $(GATING_DIR)/$(1)/report.txt \
	  && [ $$(grep -c '^gate-duty: lane .* over its planned' $(GATING_DIR)/$(1)/report.txt) -eq \
	       $$(grep -c '^gate-duty: $(4) .* over its planned' $(GATING_DIR)/$(1)/report.txt) ]; then \
	  echo "$(1): the duty check fails as it must ($$(grep -m1 '^gate-duty: $(4) ' $(GATING_DIR)/$(1)/report.txt))"; \
	else echo "$(1): FAIL the duty check did not fail on $(4) alone (see $(GATING_DIR)/$(1)/report.txt)"; exit 1; fi
endef

# lane 1 pin 9's enable tied high
gate-duty-fault: $(GATING_FAULT_DIR)/obj/bench scripts/gate_duty.py
	$(call gating_duty_fault,gate-duty-fault,hold-open,25,lane 1 pin 9)

# lane 0 pin 3's test enable inverted, the gating mutant that the mutants check proves harmless
gate-duty-mutant: $(GATING_FAULT_DIR)/obj/bench scripts/gate_duty.py
	$(call gating_duty_fault,gate-duty-mutant,test-open,3,lane 0 pin 3)

# the duty check on damaged copies of the workload log: one gate's line left out, one cut short
gate-duty-bad-log: gate-duty
	@mkdir -p $(GATING_DIR)/bad_log
	@grep -v 'g_lane\[1\]\.g_pin\[7\]\.u_ebuf\.u_duty' $(GATING_DIR)/duty/workload.log > $(GATING_DIR)/bad_log/missing.log
	@sed '/g_lane\[0\]\.g_pin\[2\]\.u_ebuf\.u_duty/s/ window_ns.*//' $(GATING_DIR)/duty/workload.log > $(GATING_DIR)/bad_log/cut.log
	@for damage in missing:'31 gates reported' cut:'unparsed line'; do \
	  name=$${damage%%:*}; reason=$${damage#*:}; report=$(GATING_DIR)/bad_log/$$name.txt; \
	  if python3 scripts/gate_duty.py $(GATING_DIR)/bad_log/$$name.log > $$report 2>&1 || ! grep -q "FAIL $$reason" $$report; then \
	    echo "gate-duty-bad-log: FAIL the duty check did not fail on the $$name log with '$$reason'"; exit 1; fi; \
	  echo "gate-duty-bad-log: $$name log fails as it must ($$(tail -1 $$report | cut -c1-120))"; \
	done

# memory test gates
# one run; $(1) bench, $(2) log, $(3) plusargs
define bist_gate_run
	timeout $(GATING_TIMEOUT) $(1) +verilator+seed+1 $(3) +period_ns=$(GATING_PERIOD) \
	  > $(2) 2>&1; echo $$? > $(2).exit
endef

# the workload with every gate closed, the memory test with each gate open while its collar runs
bist-gate-duty: $(GATING_DIR)/rtl/obj/bench scripts/bist_gate_duty.py
	@grep -rqF '$(BIST_WRAPPER_MESSAGE)' $(GATING_DIR)/rtl/obj && grep -rqF '$(BIST_COLLAR_MESSAGE)' $(GATING_DIR)/rtl/obj \
	  || { echo "bist-gate-duty: FAIL the gate assertions are not in the build"; exit 1; }
	@mkdir -p $(GATING_DIR)/bist/duty
	@$(call bist_gate_run,$(GATING_DIR)/rtl/obj/bench,$(GATING_DIR)/bist/duty/workload.log,+test=workload)
	@$(call bist_gate_run,$(GATING_DIR)/rtl/obj/bench,$(GATING_DIR)/bist/duty/memtest.log,+test=memtest)
	@python3 scripts/bist_gate_duty.py --closed $(GATING_DIR)/bist/duty/workload.log > $(GATING_DIR)/bist/duty/workload.txt 2>&1; \
	  status=$$?; echo "workload:"; cat $(GATING_DIR)/bist/duty/workload.txt; \
	  python3 scripts/bist_gate_duty.py $(GATING_DIR)/bist/duty/memtest.log > $(GATING_DIR)/bist/duty/memtest.txt 2>&1 || status=1; \
	  echo "memtest:"; cat $(GATING_DIR)/bist/duty/memtest.txt; exit $$status

# the first error of a faulty run; $(1) log
define bist_gate_first_error
$$(grep -m1 '%Error\|BENCH FAIL\|Assertion failed' $(1))
endef

# each fault in every wrapper or collar: the enable without bist_active and a collar that moves in
# IDLE must stop the memory test run on their assertions, an enable tied high must fail the duty check
bist-gate-fault: $(GATING_FAULT_DIR)/obj/bench scripts/bist_gate_duty.py
	@mkdir -p $(GATING_DIR)/bist/fault
	@$(call bist_gate_run,$(GATING_FAULT_DIR)/obj/bench,$(GATING_DIR)/bist/fault/drop-active.log,+test=memtest +bist_fault=drop-active)
	@log=$(GATING_DIR)/bist/fault/drop-active.log; first="$(call bist_gate_first_error,$$log)"; \
	if [ $$(cat $$log.exit) -ne 0 ] && [ $$(grep -c '^bist fault drop-active at ' $$log) -eq 8 ] \
	  && echo "$$first" | grep -q 'Assertion failed in .*\.closed_gate_holds: cdr_sram_[0-9a-z_]*: $(BIST_WRAPPER_MESSAGE)'; then \
	  echo "bist-gate-fault: drop-active stops the memory test on the wrapper's assertion as it must ($$(echo "$$first" | sed 's/.*Assertion failed in //' | cut -c1-100))"; \
	else echo "bist-gate-fault: FAIL drop-active did not stop the run on closed_gate_holds (see $$log)"; exit 1; fi
	@$(call bist_gate_run,$(GATING_FAULT_DIR)/obj/bench,$(GATING_DIR)/bist/fault/idle-toggle.log,+test=memtest +bist_fault=idle-toggle)
	@log=$(GATING_DIR)/bist/fault/idle-toggle.log; first="$(call bist_gate_first_error,$$log)"; \
	if [ $$(cat $$log.exit) -ne 0 ] && [ $$(grep -c '^bist fault idle-toggle at ' $$log) -eq 8 ] \
	  && echo "$$first" | grep -q 'Assertion failed in .*\.u_bist\.idle_holds: $(BIST_COLLAR_MESSAGE)'; then \
	  echo "bist-gate-fault: idle-toggle stops the memory test on the collar's assertion as it must ($$(echo "$$first" | sed 's/.*Assertion failed in //' | cut -c1-100))"; \
	else echo "bist-gate-fault: FAIL idle-toggle did not stop the run on idle_holds (see $$log)"; exit 1; fi
	@$(call bist_gate_run,$(GATING_FAULT_DIR)/obj/bench,$(GATING_DIR)/bist/fault/hold-open.log,+test=workload +bist_fault=hold-open)
	@log=$(GATING_DIR)/bist/fault/hold-open.log; report=$(GATING_DIR)/bist/fault/hold-open.txt; \
	python3 scripts/bist_gate_duty.py --closed $$log > $$report 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && [ $$(grep -c '^bist fault hold-open at ' $$log) -eq 8 ] \
	  && [ $$(grep -c 'open in [0-9]* cycles of a run without a memory test' $$report) -eq 8 ]; then \
	  echo "bist-gate-fault: hold-open fails the duty check on all 8 gates as it must ($$(tail -1 $$report))"; \
	else echo "bist-gate-fault: FAIL hold-open did not fail the duty check on all 8 gates (see $$report)"; exit 1; fi

# the duty check on damaged copies of the workload log: one gate's line left out, one cut short
bist-gate-bad-log: bist-gate-duty
	@mkdir -p $(GATING_DIR)/bist/bad_log
	@grep -v 'u_lane1\.u_hist\.u_epoch_store\.u_duty' $(GATING_DIR)/bist/duty/workload.log > $(GATING_DIR)/bist/bad_log/missing.log
	@sed '/u_fifo_lo\.u_duty/s/ gated.*//' $(GATING_DIR)/bist/duty/workload.log > $(GATING_DIR)/bist/bad_log/cut.log
	@for damage in missing:'7 gates reported' cut:'unparsed line'; do \
	  name=$${damage%%:*}; reason=$${damage#*:}; report=$(GATING_DIR)/bist/bad_log/$$name.txt; \
	  if python3 scripts/bist_gate_duty.py --closed $(GATING_DIR)/bist/bad_log/$$name.log > $$report 2>&1 || ! grep -q "FAIL $$reason" $$report; then \
	    echo "bist-gate-bad-log: FAIL the duty check did not fail on the $$name log with '$$reason'"; exit 1; fi; \
	  echo "bist-gate-bad-log: $$name log fails as it must ($$(tail -1 $$report | cut -c1-120))"; \
	done

ci-gate-assert ci-gate-assert-fault ci-gate-duty ci-gate-duty-fault ci-bist-gate: GATING_JOBS = $(CI_OTHER_JOBS)
ci-gate-assert: gate-assert
ci-gate-assert-fault: gate-assert-fault
ci-gate-duty: gate-duty
ci-gate-duty-fault: gate-duty-fault gate-duty-mutant gate-duty-bad-log
ci-bist-gate: bist-gate-duty bist-gate-fault bist-gate-bad-log

CI_STEPS_other += ci-gate-assert ci-gate-assert-fault ci-gate-duty ci-gate-duty-fault ci-bist-gate
