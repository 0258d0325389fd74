#!/bin/sh
# Timing of a routed stage (first argument) in every mode at every corner, one session each
# as in sign-off, two threads a session, then the summary of all.
set -e
stage=$1
reports=$FLOW_DIR/reports
pids=""
for mode in func shift memtest; do
  for corner in slow typ fast; do
    env THREADS=2 TIMING_STAGE=$stage TIMING_MODE=$mode TIMING_CORNER=$corner \
      openroad -no_init -no_splash -exit flow/corner_timing.tcl > $FLOW_DIR/logs/timing_${stage}_${mode}_$corner.log 2>&1 &
    pids="$pids $!"
  done
done
failed=0
for pid in $pids; do
  wait $pid || failed=1
done
for mode in func shift memtest; do
  for corner in slow typ fast; do
    cat $reports/${stage}_${mode}_${corner}_timing.txt
  done
done | tee $reports/${stage}_timing_signoff_view.txt
test $failed -eq 0
