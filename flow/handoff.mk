# hand-off views of the final database
VIEWS_DIR       := $(FLOW_DIR)/views
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift memtest

# The views are written from the database as it stands. Named by its absolute path, it matches
# none of the flow's rules, so a stage record never restarts the flow from here.
HANDOFF_DB  := $(abspath $(FLOW_DIR)/final.odb)
HANDOFF_GDS := $(abspath $(FLOW_DIR)/final.gds)

TYPICAL_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export TYPICAL_LIBS

# capacitance against the kit's nominal extraction rules
VIEWS_RC_SCALE_slow    := 1.12
VIEWS_RC_SCALE_typical := 1.0
VIEWS_RC_SCALE_fast    := 0.88

# func constraints without the board's drivers, for the timing models
VIEWS_MODEL_DIR := $(VIEWS_DIR)/model_constraints
VIEWS_MODEL_SDC := $(VIEWS_MODEL_DIR)/$(notdir $(SDC_FUNC))

VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _pg.v \
           $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
           $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _slow.sdf _fast.sdf)

views_session = env VIEW=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) HANDOFF_DB=$(HANDOFF_DB) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) $(3) $(OPENROAD) flow/views.tcl

.PHONY: views

views: $(VIEWS)
	python3 flow/read_back.py --views $(VIEWS_DIR) --database $(HANDOFF_DB) \
	  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --jobs $(HANDOFF_THREADS) \
	  --report $(VIEWS_DIR)/read_back.txt

# layout with seal ring and fill, as sign-off judged it
$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract and netlists
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v &: $(HANDOFF_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(call step,views_abstract,$(call views_session,abstract,slow))

# constraints of each mode after the tree
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DB) $(wildcard constraints/*.sdc) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(call step,views_sdc_$*,$(call views_session,constraints,slow,VIEWS_MODE=$*))

$(VIEWS_MODEL_SDC): $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS_MODEL_DIR)
	for file in $(SDC_FUNC) constraints/$(DESIGN)_common.sdc; do \
	  grep -v '^set_driving_cell' $$file > $(VIEWS_MODEL_DIR)/$$(basename $$file) || exit 1; \
	done
	! grep -n set_driving_cell $(VIEWS_MODEL_DIR)/*.sdc

# parasitics, timing models and delays at each corner
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(call step,views_spef_$*,$(call views_session,parasitics,$*,VIEWS_RC_SCALE=$(VIEWS_RC_SCALE_$*)))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call step,views_liberty_$*,$(call views_session,liberty,$*,VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)))

$(VIEWS_DIR)/$(DESIGN)_%.sdf: $(VIEWS_DIR)/$(DESIGN)_%.spef $(wildcard constraints/*.sdc) flow/views.tcl
	$(call step,views_sdf_$*,$(call views_session,delays,$*))
