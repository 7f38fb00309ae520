#!/usr/bin/env bash
cd "$(dirname "$0")/.." || exit 2

# Checks that the sign-off command runs on the sources, coverage included since the RTL freeze. Mutants
# run as steps of their own; MUTANTS=0 leaves them out of a run by hand.
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage}
MUTANTS=${MUTANTS:-1}

step_dir=build/ci/steps
mkdir -p "$step_dir"
passed=0
failed=0
failed_steps=()
results=()

make_all() {
  make --no-print-directory "$@"
}

# A step passes on exit 0 alone. Its log stays in build/ci/steps, and its tail goes to the output.
run_step() {
  local name=$1
  shift
  local log=$step_dir/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  tail -n 25 "$log" | sed 's/^/    /'
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    results+=("pass  $name ($seconds s)")
    echo "--- pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    results+=("FAIL  $name ($seconds s, exit $status)")
    echo "--- FAIL $name ($seconds s, exit $status), log in $log"
  fi
}

# The top is judged early with the partition's views where all three corners exist. Otherwise its
# LEF alone is given, and paths into the partition are left unjudged, as the run's notes say.
top_early() {
  local views=build/flow/ampdu_link/results/asap7/ampdu_link/base
  local corner
  for corner in slow typical fast; do
    if [ ! -f "$views/ampdu_link_$corner.lib" ]; then
      echo "no $views/ampdu_link_$corner.lib: the partition enters without timing views"
      mkdir -p build/ci/top_views
      rm -f build/ci/top_views/*
      cp "$views/ampdu_link.lef" build/ci/top_views/ || return 1
      views=build/ci/top_views
      break
    fi
  done
  signoff run signoff/ampdu_top.toml --early build/synth/ampdu_top/synth.v -D link_views=$views \
    --out build/ci/top_early
}

ci_start=$SECONDS

# OWN SCRIPTS
run_step cell-list make_all test-cell-list
run_step vt-report make_all test-vt-report

# FUNCTION
run_step link-function signoff run signoff/ampdu_link.toml --only "$FUNCTION_CHECKS" --out build/ci/link_function
run_step top-function signoff run signoff/ampdu_top.toml --only "$FUNCTION_CHECKS" --out build/ci/top_function

# PARTITION THROUGH PLACEMENT
run_step link-place make_all celllist synth-link pin-order link-place PNR_CORES=6
run_step check-place make_all check-place-link
run_step check-place-bad-input make_all test-check-place
run_step check-floorplan-bad-input make_all test-check-floorplan
run_step link-equivalence make_all equivalence-link

# EARLY SIGN-OFF OF EVERY LEVEL
run_step link-early signoff run signoff/ampdu_link.toml --early build/flow/ampdu_link/3_place.def \
  --out build/ci/link_early
run_step top-synthesis make_all synth-top link-views LINK_VIEW_SOURCE=3_place PNR_CORES=6
run_step top-equivalence make_all equivalence-top
run_step top-early top_early

# FLOORPLAN AND SCAN TARGETS
run_step check-floorplan make_all check-floorplan-link

# MUTANTS
if [ "$MUTANTS" != 0 ]; then
  run_step link-mutants signoff run signoff/ampdu_link.toml --only mutants --out build/ci/link_mutants
  run_step top-mutants signoff run signoff/ampdu_top.toml --only mutants --out build/ci/top_mutants
fi

echo
echo "CI steps, $((SECONDS - ci_start)) s in all:"
printf '  %s\n' "${results[@]}"
if [ $failed -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
