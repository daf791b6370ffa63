#!/bin/bash
# Builds each outline from the committed files and signs it off.
set -u
cd "$(dirname "$0")/.."
# Each outline is built with the thread count that its stage stamps were
# made with (8 for the base, 6 for the strip), since the count is part of
# each stage's command and another count would build the outline again.
# SIGNOFF_THREADS sets one count for both. NUM_THREADS is not read: make
# exports its own default of 4 to this script.
threads_base=${SIGNOFF_THREADS:-8}
threads_strip=${SIGNOFF_THREADS:-6}
outlines=${OUTLINES:-base strip}
pending=signoff/pending
passed=""
open=""
failed=""
verdicts=""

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
  mkdir -p "$(dirname "$log")"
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

for outline in $outlines; do
  threads=threads_$outline
  threads=${!threads}
  results=build/flow/$outline
  name=dpu$([ "$outline" = strip ] && echo _strip)
  config=signoff/$name.toml
  mkdir -p build/signoff_own/$outline

  # LAYOUT
  # A dirty layout is still judged, so the flow stops only where it cannot
  # write the final database, the GDS and the views.
  if ! make final views OUTLINE=$outline NUM_THREADS=$threads; then
    echo "signoff: the $outline flow did not reach the GDS and the views"
    failed="$failed $outline:flow"
    continue
  fi

  # SIGN-OFF
  step $outline:power_sources openroad -no_init -no_splash -exit -python scripts/power_sources.py \
    $results/1_floorplan.odb $config --check
  signoff run $config -j $threads --record 2>&1 | tee build/signoff_own/$outline/signoff.log
  verdicts="$verdicts $name:$(tail -n 1 build/signoff_own/$outline/signoff.log | tr ' ' '_')"

  # OWN CHECKS
  step $outline:clock_report make clock-report OUTLINE=$outline CLOCK_ODB=$results/6_final.odb \
    CLOCK_SPEF_DIR=build/signoff/$name/parasitics NUM_THREADS=$threads
  step $outline:scan_shift make scan-shift NETLIST=$results/6_final.v NUM_THREADS=$threads
  step $outline:xcheck make xcheck NETLIST=$results/6_final.v
  step $outline:outline make outline-report OUTLINE=$outline OUTLINE_ODB=$results/6_final.odb
  step $outline:spef_nets make spef-nets OUTLINE=$outline
  if [ "$outline" = strip ]; then
    step strip:pin_compare make pin-compare
  fi
done

echo "sign-off:$verdicts"
echo "own checks passed:${passed:- none}"
echo "own checks open (signoff/pending):${open:- none}"
echo "own checks failed:${failed:- none}"
[ -z "$failed" ] || exit 1
for verdict in $verdicts; do
  case ${verdict#*:} in
    SIGNOFF_PASS*|SIGNOFF_OPEN*) ;;
    *) exit 1 ;;
  esac
done
