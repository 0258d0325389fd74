# design review case W5: the locked bench's resets run on the RTL and on a copy with the fix
# undone, both built as the sign-off bench is built
W5_DIR     ?= build/w5
W5_JOBS    ?= 2
W5_TIMEOUT := 300
W5_PERIOD  := 7.2727
W5_MODELS  := tb/cell_models.sv tests/cell_model_or2.sv \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
W5_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
W5_RESETS  := 64
W5_MESSAGE := u_fifo_\(hi\|lo\)\.u_macro: A_\(MEN\|WEN\|ADDR\|DIN\) changed at [0-9.]* ns, inside the 1\.381 ns hold window

.PHONY: w5-fault w5-fault-negative ci-w5-fault

# $(1) folder, $(2) RTL files
define w5_build
	@mkdir -p $(1); date +%s > $(1)/build.start
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe --prefix Vbench \
	  --top-module niihau_cdr_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb $(W5_MODELS) $(2) $(W5_BENCH) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(W5_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	@echo "$(1): bench built in $$(( $$(date +%s) - $$(cat $(1)/build.start) )) s"
endef

$(W5_DIR)/rtl/obj/bench: $(W5_MODELS) $(RTL_FILES) $(W5_BENCH) flow/w5.mk
	$(call w5_build,$(W5_DIR)/rtl,$(RTL_FILES))

$(W5_DIR)/fault/obj/bench: $(W5_MODELS) $(RTL_FILES) $(W5_BENCH) flow/w5.mk tests/w5_fault_copy.py
	python3 tests/w5_fault_copy.py design.json . $(W5_DIR)/fault/src
	$(call w5_build,$(W5_DIR)/fault,$(addprefix $(W5_DIR)/fault/src/,$(RTL_FILES)))

# the resets run; $(1) build, $(2) log
define w5_run
	@start=$$(date +%s); \
	timeout $(W5_TIMEOUT) $(W5_DIR)/$(1)/obj/bench +verilator+seed+1 +test=resets +period_ns=$(W5_PERIOD) > $(2) 2>&1; \
	echo $$? > $(2).exit; echo "$(1): resets run $$(( $$(date +%s) - start )) s, exit $$(cat $(2).exit)"
endef

# the run stopped by the hold check, not by a time-out, another error or the end of the bench;
# $(1) log
define w5_hold_stop
code=$$(cat $(1).exit); first=$$(grep -m1 '%Error\|BENCH FAIL\|Assertion failed' $(1)); [ $$code -ne 0 ] && [ $$code -ne 124 ] && ! grep -q '^BENCH PASS' $(1) && echo "$$first" | grep -q '$(W5_MESSAGE)'
endef

w5-fault: $(W5_DIR)/rtl/obj/bench $(W5_DIR)/fault/obj/bench
	$(call w5_run,rtl,$(W5_DIR)/rtl/resets.log)
	$(call w5_run,fault,$(W5_DIR)/fault/resets.log)
	@log=$(W5_DIR)/rtl/resets.log; \
	if [ $$(cat $$log.exit) -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log && [ $$(grep -c 'core reset [0-9]* loads' $$log) -eq $(W5_RESETS) ]; then \
	  echo "w5-fault: the RTL passes the resets run ($(W5_RESETS) core resets, BENCH PASS)"; \
	else echo "w5-fault: FAIL the resets run on the RTL did not pass with $(W5_RESETS) core resets (see $$log)"; exit 1; fi
	@log=$(W5_DIR)/fault/resets.log; \
	if $(call w5_hold_stop,$$log); then \
	  echo "w5-fault: the copy without the fix stops on the hold check as it must ($$(grep -m1 '%Error' $$log | sed 's/.*u_core\.//'))"; \
	else echo "w5-fault: FAIL the resets run on the copy without the fix did not stop on the hold check (see $$log)"; exit 1; fi

# the check's own failures: the edit on a copy that no longer has the fixed block, and the RTL
# run's log judged as if it came from the copy
w5-fault-negative: w5-fault
	@if python3 tests/w5_fault_copy.py design.json $(W5_DIR)/fault/src $(W5_DIR)/negative/src > $(W5_DIR)/negative.log 2>&1 \
	  || ! grep -q 'FAIL expected one port A register block on rst_n_a_fifo .* found 0' $(W5_DIR)/negative.log; then \
	  echo "w5-fault-negative: FAIL the copy was made from sources without the fix"; exit 1; fi
	@echo "w5-fault-negative: the copy fails as it must ($$(tail -1 $(W5_DIR)/negative.log))"
	@log=$(W5_DIR)/rtl/resets.log; if $(call w5_hold_stop,$$log); then \
	  echo "w5-fault-negative: FAIL the passing run was judged a hold stop"; exit 1; fi
	@echo "w5-fault-negative: the RTL's passing run is not taken for a hold stop, as it must not be"

ci-w5-fault: W5_JOBS = $(CI_OTHER_JOBS)
ci-w5-fault: w5-fault-negative

# in the function group, after the sign-off checks: in the other group it made that group the
# longest, 1,161 s of the whole run's 1,168 s on one run
CI_STEPS_function += ci-w5-fault
