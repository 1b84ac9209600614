#!/bin/sh
# Check the tile schedule at every lane count
here=$(dirname "$0")
passed=0
failed=0
illegal=""
for lanes in 1 2 3 4; do
  log=$(LANES=$lanes "$here/../run_front_test.sh" tce_sequencer 2>&1)
  status=$?
  echo "$log" | grep -E "^LANES|^block|passed"
  if [ $status -ne 0 ]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  if echo "$log" | grep -q "illegal"; then
    illegal="$illegal $lanes"
  fi
done
echo "illegal LANES values:${illegal:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
