# The routed-database repair stage: its rounds and the commands of each. This file is read by
# flow/backend.mk, and the stage's record (eco.record) holds it, so a change of the rounds or of
# their commands runs the stage again; the rounds' settings (ECO_*) are in flow/backend.mk and in
# the record too.

# Extraction runs in sessions of its own, since it drops the router's patches from the
# database that it reads. One repair round (flow/eco.tcl), routed again and extracted. Each
# extracted stage is timed as sign-off times it (flow/stage_timing.sh).
eco_round = env THREADS=$(BACKEND_THREADS) ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(OPENROAD) flow/eco.tcl
extract_stage = env THREADS=$(BACKEND_THREADS) EXTRACT_STAGE=$(1) $(OPENROAD) flow/extract.tcl
# Three rounds: each reads the one before's extracted parasitics, where a round estimates the
# nets that it changes from their placement (run route-ai: after one round, 21 setup endpoints
# and 5 electrical pins were left; a second round on its database left none but out_ready's
# paths). On run route-an the second round's fanout repair put a buf_1 on 2.7 mm of routed
# wire round a FIFO macro (0.47 pF against 0.30, 2.96 ns of slew), which its placement estimate
# had not shown; the third round reads it extracted.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.record
	$(call step,extract_routed,$(call extract_stage,routed))
	$(call step,timing_routed,flow/stage_timing.sh routed)
	$(call step,eco,$(call eco_round,$(ECO_ROUND),routed,eco1))
	$(call step,extract_eco1,$(call extract_stage,eco1))
	$(call step,timing_eco1,flow/stage_timing.sh eco1)
	$(call step,eco2,$(call eco_round,$(ECO_ROUND),eco1,eco2))
	$(call step,extract_eco2,$(call extract_stage,eco2))
	$(call step,timing_eco2,flow/stage_timing.sh eco2)
	$(call step,eco3,$(call eco_round,$(ECO_ROUND),eco2,final))
	$(call step,extract_final,$(call extract_stage,final))
	$(call step,timing_final,flow/stage_timing.sh final)
