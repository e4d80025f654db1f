#!/bin/bash
# Runs each make step in turn, keeps going after a failure and
# ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/steps
passed=0
failed=0
failures=()

for step in "$@"; do
  log="build/steps/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/    /'
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
