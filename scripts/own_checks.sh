#!/usr/bin/env bash
cd "$(dirname "$0")/.." || exit 2

# The project's own checks on the routed levels, for what the sign-off command does not measure. A
# check that fails is open when signoff/pending lists its key, and fails the run otherwise.
step_dir=build/own_checks
mkdir -p "$step_dir"
final_link=build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.def
final_top=build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.def
results=()
failed=0
open=0

run_check() {
  local key=$1
  shift
  local log=$step_dir/$key.log
  echo "=== $key: $*"
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 15 "$log" | sed 's/^/    /'
  if [ $status -eq 0 ]; then
    results+=("pass  $key")
  elif grep -q "^$key " signoff/pending; then
    results+=("open  $key (listed in signoff/pending)")
    open=$((open + 1))
  else
    results+=("FAIL  $key, log in $log")
    failed=$((failed + 1))
  fi
}

# FLOORPLAN, UTILIZATION AND CHANNELS AFTER ROUTING
run_check floorplan-link make --no-print-directory check-floorplan-link CHECK_LINK_DEF=$PWD/$final_link
run_check floorplan-top make --no-print-directory check-floorplan-top CHECK_TOP_DEF=$PWD/$final_top

# VT MIX AND OFF-LIST CELLS OF THE ROUTED NETLISTS
run_check vt-report make --no-print-directory vt-report-final

# FOUR-STATE RESET, SCAN SHIFT, FLAT TIMING
run_check xcheck make --no-print-directory xcheck
run_check scan-shift make --no-print-directory scan-shift
run_check flat-timing make --no-print-directory flat-timing

# BLOCK-ACK RESOLUTION OVER EVERY START ALIGNMENT
run_check resolve-sweep make --no-print-directory resolve-sweep SWEEP_PLUSARGS=+classes=63

# EACH CHECK ON A BAD INPUT
run_check bad-floorplan make --no-print-directory test-check-floorplan
run_check bad-floorplan-top make --no-print-directory test-check-floorplan-top CHECK_TOP_DEF=$PWD/$final_top
run_check bad-vt-report make --no-print-directory test-vt-report
run_check bad-xcheck make --no-print-directory xcheck-negative
run_check bad-scan-shift make --no-print-directory test-scan-shift
run_check bad-flat-timing make --no-print-directory test-flat-timing
run_check bad-bump-model make --no-print-directory test-bump-model CHECK_TOP_DEF=$PWD/$final_top

echo
printf '  %s\n' "${results[@]}"
echo "own checks: ${#results[@]} run, $failed failed, $open open"
[ $failed -eq 0 ]
