#!/bin/bash
# Runs the continuous-integration steps in order and counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$log"
    echo "   FAILED in $(( $(date +%s) - start )) s, log in $log"
  fi
}

# FUNCTION
step function signoff run signoff/dpu.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step model python3 model/test_model.py
step cases python3 model/make_cases.py --check
step formal bash tests/formal/run.sh --out build/ci/formal

# FLOW THROUGH GLOBAL PLACEMENT
step gpl make gpl NUM_THREADS=8
step early make early EARLY_ODB=build/flow/base/3_1_gpl.odb
step floorplan make check-floorplan CHECK_ODB=build/flow/base/3_1_gpl.odb
step floorplan_bad make check-floorplan-bad
step floorplan_outline_bad make check-floorplan-outline-bad
step pins_bad make pin-compare-bad
step spef_bad make spef-nets-bad
step guides_bad make guide-check-bad

if [ $failed -gt 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
