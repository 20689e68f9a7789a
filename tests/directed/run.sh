#!/usr/bin/env bash
# Directed runs of the top-level testbench beyond the twelve that the sign-off command takes,
# built and run as that command builds and runs the bench. Each run passes on BENCH PASS as
# its last line with no BENCH FAIL; any other end fails the script.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/bench_directed}
threads=${THREADS:-4}
runs=(
  "+test=drop_alloc +seed=13"
  "+test=drop_disabled +seed=14"
  "+test=long_burst +seed=15"
  "+test=silent_onu +seed=16"
  "+test=pli0_port +seed=17"
  "+test=switch_lead +seed=18"
  "+test=reset_all +seed=11"
  "+test=loss_epoch +seed=19"
  "+test=loss_others +seed=20"
  "+test=hec_storm +seed=21"
  "+test=hec_storm +seed=22 +storm_alone"
)

cd "$root"
mkdir -p "$build"

# The design's and the bench's files from design.json, the SRAM models and the clock cells
mapfile -t files < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
print("tests/unit/lane_rx/cell_models.sv")
for name in design["files"]:
    print(name)
for name in ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128"):
    print(f"rtl/macros/{name}.sv")
for name in design["bench"]["files"]:
    print(name)
PY
)
[ "${#files[@]}" -gt 10 ] || { echo "FAIL no file list from design.json"; exit 1; }

start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
     --top-module upstream_deframer_tb --Mdir "$build/obj" -o bench "${files[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL directed runs: the bench did not build, see $build/build.log"
  exit 1
fi
echo "directed runs: bench built in $((SECONDS - start)) s"

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -E 's/\+test=//; s/ \+seed=[0-9]+//; s/ \+/_/g; s/=/_/g')
  log="$build/$name.log"
  status=0
  begin=$SECONDS
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || status=$?
  last=$(grep -v -e '^$' -e '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "$name: passed in $((SECONDS - begin)) s"
  else
    grep '^BENCH FAIL' "$log" | head -5
    echo "$name: FAILED, exit $status, last line '$last', log $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "directed runs: $failed of ${#runs[@]} FAILED"
  exit 1
fi
echo "directed runs: all ${#runs[@]} passed"
