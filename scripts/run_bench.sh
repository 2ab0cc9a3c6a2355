#!/bin/bash
# Builds the top-level testbench in the simulator and runs it once for each run given, each a
# quoted set of plusargs (default: every run of design.json). TRACKER_ENTRIES sets the tracker size
# of the design and of the bench together.
set -u
cd "$(dirname "$0")/.."

entries=${TRACKER_ENTRIES:-32}
out=build/bench_entries$entries
mkdir -p "$out"

# DESIGN AT THIS SIZE
# The bench may not override the design's parameters, so a copy of the top takes the size as its
# default.
sed -E "s/(parameter int TRACKER_ENTRIES = )[0-9]+/\1$entries/" rtl/kyoton_spa.sv > "$out/kyoton_spa.sv"
if ! grep -q "parameter int TRACKER_ENTRIES = $entries\$" "$out/kyoton_spa.sv"; then
  echo "FAIL: no TRACKER_ENTRIES default in rtl/kyoton_spa.sv"
  exit 1
fi

mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
rtl=("${rtl[@]/rtl\/kyoton_spa.sv/$out/kyoton_spa.sv}")

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module kyoton_spa_tb -GTRACKER_ENTRIES="$entries" -Mdir "$out/obj" -o bench \
    "${rtl[@]}" "${bench[@]}" >"$out/build.log" 2>&1; then
  echo "FAIL: build (see $out/build.log)"
  exit 1
fi

# RUNS
# A run passes when it exits 0 and its last BENCH line is BENCH PASS, with no BENCH FAIL before.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $run +period_ns=0.7407 >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "PASS $name $(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
  else
    echo "FAIL $name: exit $status, $(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' "$log")"
    failed=$((failed + 1))
  fi
done

echo "bench at $entries entries: $((${#runs[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
