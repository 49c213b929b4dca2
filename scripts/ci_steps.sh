#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci/logs
mkdir -p build/ci/logs
results=build/ci/results
: > "$results"

# steps run side by side, so each one writes its own log and prints it whole
# when it ends
step() {
  local name=$1
  shift
  local log="build/ci/logs/${name//[^a-z0-9]/_}.log"
  local start
  start=$(date +%s)
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=ok
  [ $status -eq 0 ] || verdict=FAILED
  echo "$verdict $name" >> "$results"
  {
    echo "== $name"
    cat "$log"
    echo "$verdict: $name ($(( $(date +%s) - start )) s)"
  } | flock build/ci/print.lock cat
  return $status
}

# a step whose input was not built fails without running
not_run() {
  echo "FAILED $1" >> "$results"
  echo "FAILED: $1 (not run: $2)" | flock build/ci/print.lock cat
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

summary() {
  sed -n 's/^FAILED /failed step: /p' "$results"
  echo "$(grep -c '^ok ' "$results") passed, $(grep -c '^FAILED ' "$results") failed"
  ! grep -q '^FAILED ' "$results"
}

# core shares, in fifteenths of the cores given to CI (on fewer cores they
# wrap round and overlap)
cores=()
for range in $(taskset -pc $$ | sed 's/.*: //' | tr , ' '); do
  cores+=($(seq "${range%-*}" "${range#*-}"))
done
next=0
take() {
  local count=$(( (${#cores[@]} * $1 + 7) / 15 ))
  [ $count -ge 1 ] || count=1
  local list=()
  for ((i = 0; i < count; i++)); do
    list+=("${cores[(next + i) % ${#cores[@]}]}")
  done
  next=$(( (next + count) % ${#cores[@]} ))
  taken=$(IFS=,; echo "${list[*]}")
}
count() {
  echo $(( $(tr -cd , <<< "$1" | wc -c) + 1 ))
}

# global placement gains little from more threads, so the function checks get
# most of the machine, each group on its own cores to keep them off the slice
# flow's
take 3
flow_cores=$taken
take 6
top_function_cores=$taken
take 4
slice_function_cores=$taken
take 2
check_cores=$taken

pin() {
  taskset -pc "$1" $BASHPID > /dev/null
}

# make runs beside each other would rewrite the kit's stamp at the same time,
# so the kit is unpacked once first and later runs leave its stamp alone
run_make() {
  local cpus=$1
  shift
  make -o build/kit/inputs.sha CPUS="$cpus" THREADS="$(count "$cpus")" "$@"
}

# function checks at both levels
(
  pin "$top_function_cores"
  step "top function, bench, coverage and mutants" \
    so signoff/saida_mbt.toml build/ci/top_function --only lock,design,bench,coverage,mutants -j "$(count "$top_function_cores")"
) &
(
  pin "$slice_function_cores"
  step "slice function, bench, coverage and mutants" \
    so signoff/saida_slice.toml build/ci/slice_function --only lock,design,bench,coverage,mutants -j "$(count "$slice_function_cores")"
) &

# kit first, since the flow and the own checks read it
if ! (pin "$flow_cores"; step "kit" make kit); then
  wait
  summary
  exit 1
fi

# slice flow, its early sign-off and the checks of its placement
(
  pin "$flow_cores"
  placed=build/saida_slice/place/saida_slice_gpl.odb
  if step "slice flow through global placement" run_make "$flow_cores" ci-flow; then
    (
      pin "$check_cores"
      step "floorplan targets" run_make "$check_cores" check-floorplan
      step "floorplan check fails on bad settings" expect_fail run_make "$check_cores" check-floorplan-bad
      step "slice area by class after global placement" run_make "$check_cores" area-by-class \
        AREA_STAGES=gpl=$placed
      step "area by class fails on a file that is no database" expect_fail run_make "$check_cores" area-by-class-bad
      step "scan shift through every slice chain" run_make "$check_cores" check-scan-shift-slice SCAN_SLICE=$placed
    ) &
    # the slice's function checks take about half as long as its flow, so
    # the early run takes their cores too
    early_cores=$(tr , "\n" <<< "$flow_cores,$slice_function_cores" | sort -nu | paste -sd ,)
    pin "$early_cores"
    step "slice early" so signoff/saida_slice.toml build/ci/slice_early --early $placed -j "$(count "$early_cores")"
    wait
  else
    for name in "slice early" "floorplan targets" "floorplan check fails on bad settings" \
        "slice area by class after global placement" "area by class fails on a file that is no database" \
        "scan shift through every slice chain"; do
      not_run "$name" "the slice was not placed"
    done
  fi
) &

# top synthesis and its early sign-off, then the short checks
(
  pin "$check_cores"
  if step "top synthesis" run_make "$check_cores" top-synth; then
    step "top early" so signoff/saida_mbt.toml build/ci/top_early --early build/saida_mbt/synth/saida_mbt.v -j "$(count "$check_cores")"
  else
    not_run "top early" "the top was not synthesized"
  fi
  step "scan shift check fails on a broken chain" expect_fail run_make "$check_cores" check-scan-shift-bad
  step "scan shift check fails on an ungated lockup latch" expect_fail run_make "$check_cores" check-scan-shift-ungated
  step "reset four-state simulation" make xcheck
  step "reset check fails on an unreset valid" expect_fail make xcheck-bad
  step "configuration reset release order" make check-reset-release
  step "release order check fails on unmasked takes" expect_fail make check-reset-release-bad
) &

wait
summary
