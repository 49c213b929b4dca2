#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p $out
failed=()
times=()

run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  "$@" || failed+=("$name")
  times+=("$(( SECONDS - start )) s  $name")
}

# the slice first, since the top reads its views. Seven threads: the
# slice's detailed route took 1 h 33 min at 7 threads (slice-11) against
# 1 h 44 min at 14 (slice-10), its first pass 20 min against 25.
run "slice to GDS" make slice-gds CPUS=0-6 THREADS=7
run "slice views from the last database" make slice-views VIEWS_FROM=eco CPUS=0-6 THREADS=7

# the slice's sign-off beside the top's flow
slice_start=$SECONDS
( taskset -c 10-14 signoff run signoff/saida_slice.toml --out $out/saida_slice -j 5 > $out/saida_slice.log 2>&1
  echo $? > $out/saida_slice.status ) &
slice_job=$!
run "top to GDS" make top-gds CPUS=0-9 THREADS=10
wait $slice_job
times+=("$(( SECONDS - slice_start )) s  slice sign-off, beside the top's flow")
tail -n 3 $out/saida_slice.log
[ "$(cat $out/saida_slice.status)" = 0 ] || failed+=("slice sign-off")

# the top's sign-off beside the reset simulation; the other scripts read
# the sign-off's netlists, parasitics and reports
top_start=$SECONDS
( taskset -c 0-11 signoff run signoff/saida_mbt.toml --out $out/saida_mbt -j 12 > $out/saida_mbt.log 2>&1
  echo $? > $out/saida_mbt.status ) &
top_job=$!
run "reset four-state simulation" make xcheck
run "configuration reset release order" make check-reset-release
wait $top_job
times+=("$(( SECONDS - top_start )) s  top sign-off")
tail -n 3 $out/saida_mbt.log
[ "$(cat $out/saida_mbt.status)" = 0 ] || failed+=("top sign-off")

run "scan shift" make check-scan-shift CPUS=0-14
run "flat timing" make check-flat-timing CPUS=0-5 THREADS=6
run "targets" make check-targets
run "slice area by class" make area-by-class

echo "wall time of each step:"
printf '  %s\n' "${times[@]}"
echo "wall time of each tool run: build/stage_times.log"
for name in "${failed[@]}"; do
  echo "failed: $name"
done
echo "$(( 11 - ${#failed[@]} )) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
