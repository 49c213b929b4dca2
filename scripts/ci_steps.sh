#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED: $name"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  "$@"
  record "$name" $?
}

expect_fail() {
  ! "$@"
}

# a signoff run passes when its verdict is PARTIAL, OPEN or PASS, which
# leaves every failure on the pending list
so() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN)|fail |^SIGNOFF' "$out.log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# the function checks run beside the slice flow
so signoff/saida_mbt.toml build/ci/top_function --only lock,design,bench,coverage,mutants -j 6 &
top_function=$!
so signoff/saida_slice.toml build/ci/slice_function --only lock,design,bench,coverage,mutants -j 4 &
slice_function=$!

step "lock" signoff lock
step "slice flow through global placement" make ci-flow
step "top synthesis" make top-synth
step "slice early" so signoff/saida_slice.toml build/ci/slice_early --early build/saida_slice/place/saida_slice_gpl.odb -j 4
step "top early" so signoff/saida_mbt.toml build/ci/top_early --early build/saida_mbt/synth/saida_mbt.v -j 4
step "floorplan targets" make check-floorplan
step "floorplan check fails on bad settings" expect_fail make check-floorplan-bad
step "scan shift through every slice chain" make check-scan-shift-slice SCAN_SLICE=build/saida_slice/place/saida_slice_gpl.odb
step "scan shift check fails on a broken chain" expect_fail make check-scan-shift-bad
step "scan shift check fails on an ungated lockup latch" expect_fail make check-scan-shift-ungated
step "reset four-state simulation" make xcheck
step "reset check fails on an unreset valid" expect_fail make xcheck-bad

wait $top_function
record "top function, bench and mutants" $?
wait $slice_function
record "slice function, bench and mutants" $?

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
