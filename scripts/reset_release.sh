#!/usr/bin/env bash
set -uo pipefail
patch_file=${2:-}
mkdir -p "$1"
out=$(realpath "$1")

# RTL of the top, with the AXI4-Lite registers patched for a bad-input run
files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/saida_mbt.json'))['files']))"); do
  if [ -n "$patch_file" ] && [ "$file" = rtl/top/saida_axil_regs.sv ]; then
    patch -s -o "$out/saida_axil_regs.sv" "$file" "$patch_file" || exit 1
    file=$out/saida_axil_regs.sv
  fi
  files+=("$file")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module saida_reset_release_tb --Mdir "$out/obj" -o bench \
  tb/icg_cell_model.sv models/fakeregfile_64x64.sv "${files[@]}" \
  tb/saida_model_pkg.sv tb/saida_reset_release_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  tail -n 20 "$out/build.log"
  echo "RESET RELEASE FAIL: the bench does not build"
  exit 1
fi

# each release order, and the assertion edge
failed=0
for test in mask_late data_late fall; do
  timeout 120 "$out/obj/bench" +test=$test +period_ns=0.909 > "$out/$test.log" 2>&1
  status=$?
  last=$(grep -v "^- " "$out/$test.log" | tail -n 1)
  echo "$test: $last"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$test.log"; then
    grep -m 5 -i "error\|fail" "$out/$test.log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "RESET RELEASE FAIL: $failed of 3 runs"
  exit 1
fi
echo "RESET RELEASE PASS"
