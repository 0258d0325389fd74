# the mends of the SRAM wrappers' bist_en history and of FIFO port B's reset, each on a bench of
# its own, run on the RTL and on a copy with the mend undone, built as the sign-off bench is built
MENDS_DIR     ?= build/mends
MENDS_SOURCE  ?= .
MENDS_JOBS    ?= 2
MENDS_SEEDS   ?= 1-64
MENDS_MODELS  := tb/cell_models.sv tests/cell_model_or2.sv \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if "/RM_" in f))')
MENDS_RTL     := $(addprefix $(MENDS_SOURCE)/,$(RTL_FILES))

.PHONY: bist-history port-b-reset ci-bist-history ci-port-b-reset

# $(1) folder, $(2) bench, $(3) RTL files
define mends_build
	@mkdir -p $(1); date +%s > $(1)/build.start
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe --prefix Vbench \
	  --top-module $(2) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb $(MENDS_MODELS) $(3) tests/$(2).sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(MENDS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	@echo "$(1): bench built in $$(( $$(date +%s) - $$(cat $(1)/build.start) )) s"
endef

# assertions after power-up
$(MENDS_DIR)/history/rtl/obj/bench: $(MENDS_MODELS) $(MENDS_RTL) tests/bist_history_tb.sv flow/rtl_mends.mk
	$(call mends_build,$(MENDS_DIR)/history/rtl,bist_history_tb,$(MENDS_RTL))

$(MENDS_DIR)/history/fault/obj/bench: $(MENDS_MODELS) $(MENDS_RTL) tests/bist_history_tb.sv flow/rtl_mends.mk \
  tests/mend_fault_copy.py
	python3 tests/mend_fault_copy.py bist-history design.json $(MENDS_SOURCE) $(MENDS_DIR)/history/fault/src
	$(call mends_build,$(MENDS_DIR)/history/fault,bist_history_tb,$(addprefix $(MENDS_DIR)/history/fault/src/,$(RTL_FILES)))

# Every power-up that the model can reset must pass with the clear pass done, enough of them with
# a stale bist_en history. The copy with $past must fire in exactly the wrappers that were stale.
bist-history: $(MENDS_DIR)/history/rtl/obj/bench $(MENDS_DIR)/history/fault/obj/bench scripts/mend_runs.py
	python3 scripts/mend_runs.py bist-history --bench $(MENDS_DIR)/history/rtl/obj/bench \
	  --fault-bench $(MENDS_DIR)/history/fault/obj/bench --seeds $(MENDS_SEEDS) --logs $(MENDS_DIR)/history

# out_reset in the memory test
$(MENDS_DIR)/port_b/rtl/obj/bench: $(MENDS_MODELS) $(MENDS_RTL) tests/port_b_reset_tb.sv flow/rtl_mends.mk
	$(call mends_build,$(MENDS_DIR)/port_b/rtl,port_b_reset_tb,$(MENDS_RTL))

$(MENDS_DIR)/port_b/fault/obj/bench: $(MENDS_MODELS) $(MENDS_RTL) tests/port_b_reset_tb.sv flow/rtl_mends.mk \
  tests/mend_fault_copy.py
	python3 tests/mend_fault_copy.py port-b-reset design.json $(MENDS_SOURCE) $(MENDS_DIR)/port_b/fault/src
	$(call mends_build,$(MENDS_DIR)/port_b/fault,port_b_reset_tb,$(addprefix $(MENDS_DIR)/port_b/fault/src/,$(RTL_FILES)))

# out_reset loaded 545 ring periods (3,747 core cycles) after the test start, in port B's half,
# and 116 (798) after it, in port A's half; the copy on the output reset must fail F0 and F1
port-b-reset: $(MENDS_DIR)/port_b/rtl/obj/bench $(MENDS_DIR)/port_b/fault/obj/bench scripts/mend_runs.py
	python3 scripts/mend_runs.py port-b-reset --bench $(MENDS_DIR)/port_b/rtl/obj/bench \
	  --fault-bench $(MENDS_DIR)/port_b/fault/obj/bench --port-b-edges 545 --port-a-edges 116 --logs $(MENDS_DIR)/port_b

ci-bist-history ci-port-b-reset: MENDS_JOBS = $(CI_OTHER_JOBS)
ci-bist-history: bist-history
ci-port-b-reset: port-b-reset
