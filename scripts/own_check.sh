#!/bin/sh
name=$1
log=$2
shift 2
limit=${OWN_TIMEOUT:-3600}
mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" > "$log" 2>&1
status=$?
grep "^$name:" "$log"

# a crash or a hang leaves no verdict of the check's own
if [ $status -eq 124 ]; then
  echo "$name: cannot run, $1 did not end within $limit s, see $log"
  exit 1
fi
if [ $status -ne 0 ]; then
  grep -q "^$name:.*\(FAIL\|cannot run\)" "$log" || echo "$name: cannot run, $1 stopped with exit $status, see $log"
  exit 1
fi
if ! grep "^$name:" "$log" | tail -n 1 | grep -q "\(pass\|nothing to judge\)\$"; then
  echo "$name: cannot run, no verdict in $log"
  exit 1
fi
