#!/usr/bin/env bash
# The top bench's reset sweep run (+test=reset_sweep), built and run as the sign-off command
# builds and runs the bench. With "bad" it runs on a lane partition whose core half does not
# take the lane reset, and passes only if the bench fails.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
variant=${1:-good}
build=${BUILD:-$root/build/bench_reset_sweep}/$variant
threads=${THREADS:-4}
plusargs=(+verilator+seed+1 +test=reset_sweep +seed=13 +period_ns=1)

case "$variant" in
  good) lane_rx=rtl/lane/lane_rx.sv ;;
  bad) lane_rx=tests/unit/crossings/bad/lane_rx.sv ;;
  *) echo "usage: $0 [good|bad]"; exit 2 ;;
esac

cd "$root"
mkdir -p "$build"

# The design's and the bench's files from design.json, the SRAM models and the clock cells
mapfile -t files < <(python3 - "$lane_rx" <<'EOF'
import json
import sys
design = json.load(open("design.json"))
print("tests/unit/lane_rx/cell_models.sv")
for name in design["files"]:
    print(sys.argv[1] if name == "rtl/lane/lane_rx.sv" else name)
for name in ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128"):
    print(f"rtl/macros/{name}.sv")
for name in design["bench"]["files"]:
    print(name)
EOF
)
[ "${#files[@]}" -gt 10 ] || { echo "FAIL no file list from design.json"; exit 1; }

start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
     --top-module upstream_deframer_tb --Mdir "$build/obj" -o bench "${files[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL reset sweep ($variant): the bench did not build, see $build/build.log"
  exit 1
fi
built=$((SECONDS - start))

status=0
timeout 300 "$build/obj/bench" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E '^(note: lane [0-9] reset|BENCH)' "$build/run.log" | head -20
last=$(grep -v -e '^$' -e '^- ' -e '^SIGNOFF ' "$build/run.log" | tail -1)
times="build $built s, run $((SECONDS - start - built)) s"

if [ "$variant" = good ]; then
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$build/run.log"; then
    echo "reset sweep: passed ($times), log $build/run.log"
    exit 0
  fi
  echo "reset sweep: FAILED, exit $status ($times), log $build/run.log"
  exit 1
fi

if { [ $status -eq 0 ] || [ $status -eq 1 ]; } && grep -q '^BENCH FAIL' "$build/run.log" \
   && ! grep -q '^BENCH PASS' "$build/run.log"; then
  echo "reset sweep on the bad lane partition: the bad input was caught ($times), log $build/run.log"
  exit 0
fi
echo "reset sweep on the bad lane partition: FAILED, the bad input was not caught ($times), log $build/run.log"
exit 1
