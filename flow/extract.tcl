# Parasitics of a routed stage, in a session of its own (EXTRACT_STAGE: routed or final).
# extract_parasitics rewrites the wires it reads and drops the detailed router's patches, so
# no database is written here: the stage's database stays as the router left it. (On run
# route-l, the final views came out of a session that had extracted first, and the sign-off
# router check then found 9,690 Min Area markers on the lost patches.)
source flow/libs.tcl
set stage $::env(EXTRACT_STAGE)
read_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$stage.spef

# each corner's copy with its capacitance scale in the header (RC_CAP_SCALE), as sign-off reads it
foreach {corner scale} $::env(RC_CAP_SCALE) {
  exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $::env(FLOW_DIR)/$stage.spef \
    > $::env(FLOW_DIR)/${stage}_$corner.spef
}
