#!/bin/bash
# Builds the base outline from the committed files and signs it off.
set -u
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
results=build/flow/base
pending=signoff/pending
mkdir -p build/signoff_own
passed=""
open=""
failed=""

# A failed check of our own is open if signoff/pending lists its key.
judge() {
  local key=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed="$passed $key"
  elif [ "$status" -eq 1 ] && [ -f $pending ] && grep -q "^own:$key[[:space:]]" $pending; then
    open="$open $key"
  else
    failed="$failed $key"
  fi
}

step() {
  local key=$1
  shift
  local log=build/signoff_own/$key.log
  echo "== $key: $*"
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 12 "$log"
  # make reports any failed recipe as status 2, so a check that could not
  # run is told from one that found a miss by its log.
  if [ $status -ne 0 ]; then
    if grep -q "could not run\|No rule to make target\|Error [02-9]" "$log"; then
      status=2
    else
      status=1
    fi
  fi
  judge "$key" $status
}

# LAYOUT
# A dirty layout is still judged, so the flow stops only where it cannot
# write the final database and GDS.
if ! make final views NUM_THREADS=$threads; then
  echo "signoff: the flow did not reach the GDS and the views"
  exit 1
fi

# SIGN-OFF
step power_sources openroad -no_init -no_splash -exit -python scripts/power_sources.py \
  $results/1_floorplan.odb signoff/dpu.toml --check
signoff run signoff/dpu.toml 2>&1 | tee build/signoff_own/signoff.log
verdict=$(tail -n 1 build/signoff_own/signoff.log)

# OWN CHECKS
step clock_report make clock-report CLOCK_ODB=$results/6_final.odb \
  CLOCK_SPEF_DIR=build/signoff/dpu/parasitics NUM_THREADS=$threads
step scan_shift make scan-shift NETLIST=$results/6_final.v NUM_THREADS=$threads
step xcheck make xcheck NETLIST=$results/6_final.v
step outline make outline-report OUTLINE_ODB=$results/6_final.odb

echo "sign-off: $verdict"
echo "own checks passed:${passed:- none}"
echo "own checks open (signoff/pending):${open:- none}"
echo "own checks failed:${failed:- none}"
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) [ -z "$failed" ] ;;
  *) exit 1 ;;
esac
