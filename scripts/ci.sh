#!/usr/bin/env bash
# every step runs even after a failure, so one landing shows all that is broken;
# the two function checks run beside the flow
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  "$@"
  record "$name" $? $((SECONDS - start))
}

# a sign-off run passes when its verdict is PASS, OPEN or PARTIAL and it exits 0
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
  return "$status"
}

# function checks in the background
function_checks=lock,design,bench,coverage,mutants
start=$SECONDS
signoff_step build/ci/slice_function.log signoff/rdh_slice.toml --only $function_checks --out build/ci/slice_function > /dev/null &
slice_job=$!
signoff_step build/ci/top_function.log signoff/rdh_top.toml --only $function_checks --out build/ci/top_function > /dev/null &
top_job=$!
# the ECO's checks read patched copies of rtl/ and tb/; its mutants run in
# make signoff, since a third mutant run here took CI past its aim and left the
# proof of top mutant 9 undecided
make --no-print-directory eco1-sources > build/ci/eco1_sources.log 2>&1
signoff_step build/ci/eco1_function.log signoff/rdh_top_eco1.toml --only lock,design,bench,coverage --out build/ci/eco1_function > /dev/null &
eco1_job=$!
# the 1.2 GHz grade reads the revision 2 copies with its own patch; its
# coverage and mutants run in make signoff
make --no-print-directory grade-sources > build/ci/grade_sources.log 2>&1
signoff_step build/ci/grade_slice_function.log signoff/rdh_slice_1200.toml --only lock,design,bench --out build/ci/grade_slice_function > /dev/null &
grade_slice_job=$!
signoff_step build/ci/grade_top_function.log signoff/rdh_top_1200.toml --only lock,design,bench --out build/ci/grade_top_function > /dev/null &
grade_top_job=$!
# further seeds of the grade's bench, and the mutant 26 copy that they must reject
make --no-print-directory -k BENCH_THREADS=2 grade-bench-seeds grade-bench-seeds-bad > build/ci/grade_seeds.log 2>&1 &
grade_seeds_job=$!

# layout of the slice and the top's netlist
step "slice flow to placement" make ci-flow
step "slice equivalence" make equivalence-slice
step "floorplan and scan targets" make check-floorplan
step "floorplan check rejects bad inputs" make check-floorplan-bad
step "slice early sign-off" signoff_step build/ci/slice_early.log signoff/rdh_slice.toml --early build/rdh_slice/3_place.def --out build/ci/slice_early
step "bench rejects a beat changed under a low tready" make bench-hold-bad
step "bench rejects error counters that wrap" make bench-saturation-bad
step "bench names a stalled input" make bench-stall-bad
step "revision 2 bench rejects the released RTL" make eco1-bench-bad
step "proof that slice 6 never loads the default row, and slice 7 rejected" make proof-default-row proof-default-row-bad
step "layout, drop and access checks reject bad inputs" make check-layout-bad check-ir-bad check-access-bad
step "sign-off summary and hand-off scripts reject bad inputs" make signoff-summary-bad handoff-bad
step "proof that the grade's distributor equals revision 2's, and two wrong copies rejected" make proof-ingress-1200 proof-ingress-1200-bad
step "grade slice synthesis" make grade-slice-synth
step "grade slice early sign-off" signoff_step build/ci/grade_slice_early.log signoff/rdh_slice_1200.toml --early build/rdh_slice_1200/1_synth.v --out build/ci/grade_slice_early
step "top synthesis" make top-synth
step "top equivalence, and a changed netlist rejected" make equivalence-top equivalence-top-bad
step "top early sign-off" signoff_step build/ci/top_early.log signoff/rdh_top.toml --early build/rdh_top/1_synth.v --out build/ci/top_early

wait $slice_job
status=$?
echo "=== slice function"
cat build/ci/slice_function.log
record "slice function" $status $((SECONDS - start))
wait $top_job
status=$?
echo "=== top function"
cat build/ci/top_function.log
record "top function" $status $((SECONDS - start))
wait $eco1_job
status=$?
echo "=== ECO 1 function"
cat build/ci/eco1_function.log
record "ECO 1 function" $status $((SECONDS - start))

wait $grade_slice_job
status=$?
echo "=== grade slice function"
cat build/ci/grade_slice_function.log
record "grade slice function" $status $((SECONDS - start))
wait $grade_top_job
status=$?
echo "=== grade top function"
cat build/ci/grade_top_function.log
record "grade top function" $status $((SECONDS - start))
wait $grade_seeds_job
status=$?
echo "=== grade bench seeds, and mutant 26 rejected"
cat build/ci/grade_seeds.log
record "grade bench seeds, and mutant 26 rejected" $status $((SECONDS - start))

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
