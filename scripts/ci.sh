#!/usr/bin/env bash
# every step runs even after a failure, so one landing shows all that is broken
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
  return "$status"
}

mkdir -p build/ci

step "slice function" signoff_step build/ci/slice_function.log signoff/rdh_slice.toml --only "${SLICE_CHECKS:-lock,design,bench}" --out build/ci/slice_function
step "top function" signoff_step build/ci/top_function.log signoff/rdh_top.toml --only "${TOP_CHECKS:-lock,design,bench}" --out build/ci/top_function
step "slice flow to global placement" make ci-flow
step "slice equivalence" make equivalence-slice
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-bad
step "slice early sign-off" signoff_step build/ci/slice_early.log signoff/rdh_slice.toml --early build/rdh_slice/3_place.def
step "top synthesis" make top-synth
step "top early sign-off" signoff_step build/ci/top_early.log signoff/rdh_top.toml --early build/rdh_top/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
