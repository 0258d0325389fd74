# The arming run's disarm in the clear pass, at pass cycles drawn from the seed, in an RTL build
# of the bench with its pass monitor (NIIHAU_PASS_MONITOR), which reads the arm controller by
# name and fails a run whose disarm cuts the pass anywhere but at the drawn cycle. The seeds draw
# the first (233), a middle (161: cycle 128) and the last (144: cycle 255) cycle of the pass;
# the sign-off bench runs seed 1 (cycle 158). The negative run places the load edge one core
# cycle late at the last cycle, so that the pass ends first, and must fail.
ARMING_DIR    ?= build/arming
ARMING_SEEDS  ?= 233 161 144
ARMING_BAD    := 144
ARMING_PERIOD := 7.2727
ARMING_MODELS := tb/cell_models.sv tests/cell_model_or2.sv \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ARMING_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: arming-seeds ci-arming

$(ARMING_DIR)/obj/bench: $(ARMING_MODELS) $(RTL_FILES) $(ARMING_BENCH) flow/arming.mk
	@mkdir -p $(ARMING_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DNIIHAU_PASS_MONITOR --binary -j 4 --Mdir $(ARMING_DIR)/obj \
	  --top-module niihau_cdr_tb -o bench --x-initial unique --x-assign unique -Irtl -Itb \
	  $(ARMING_MODELS) $(RTL_FILES) $(ARMING_BENCH) > $(ARMING_DIR)/build.log 2>&1 || { tail -30 $(ARMING_DIR)/build.log; exit 1; }

# each run passes with the monitor's cut at the drawn cycle; the negative run must fail
arming-seeds: $(ARMING_DIR)/obj/bench
	@status=0; \
	for seed in $(ARMING_SEEDS); do \
	  log=$(ARMING_DIR)/seed$$seed.log; \
	  $(ARMING_DIR)/obj/bench +verilator+seed+1 +test=arming +seed=$$seed +period_ns=$(ARMING_PERIOD) > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^pass monitor: ' $$log; then \
	    echo "arming seed $$seed: pass ($$(grep -m1 'clear pass cut aimed' $$log); $$(grep -m1 '^pass monitor: ' $$log | sed 's/^pass monitor: //'))"; \
	  else echo "arming seed $$seed: FAIL (see $$log)"; grep -m5 'FAIL\|rror' $$log; status=1; fi; \
	done; \
	log=$(ARMING_DIR)/bad$(ARMING_BAD).log; \
	$(ARMING_DIR)/obj/bench +verilator+seed+1 +test=arming +seed=$(ARMING_BAD) +clear_cut_error=1 +period_ns=$(ARMING_PERIOD) > $$log 2>&1; \
	if grep -q 'the disarm cut the clear pass at cycle 256, aimed at 255' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	  echo "arming negative run (load edge one cycle late at seed $(ARMING_BAD)): fails as it must ($$(grep -m1 'the disarm cut the clear pass' $$log))"; \
	else echo "arming negative run: did not fail on the pass monitor (see $$log)"; status=1; fi; \
	test $$status -eq 0

ci-arming: arming-seeds
