#!/usr/bin/env bash
# Reset sweep over the clock-domain crossings, then the bad inputs, which must fail; exits
# non-zero on any miss
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/crossings_unit}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

mkdir -p "$build"

for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  test -f "$cells/asap7sc7p5t_$group.v" || { echo "FAIL the kit's cell models are missing from $cells"; exit 1; }
done

# File lists: the lane crossings with the kit's models of the clock cells, and the ring pair
lane_files() {
  local descriptor=${1:-$root/rtl/lane/descriptor_crossing.sv}
  printf '%s\n' "$root"/rtl/common/{reset_sync,sync_bit,clock_gate,clock_or2,clock_mux2}.sv \
    "$root"/rtl/lane/{lane_clock_mux,frame_timer,lane_fifo,syndrome_crossing}.sv "$descriptor" \
    "$cells"/asap7sc7p5t_{SEQ_RVT_TT_220101,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,INVBUF_RVT_TT_201020}.v \
    "$here/lane_crossings.sv" "$here/tb_lane_crossings.sv"
}

ring_files() {
  local node=${1:-$root/rtl/top/ring_node.sv}
  printf '%s\n' "$root"/rtl/common/{reset_sync,sync_bit}.sv "$node" "$root/rtl/top/register_file.sv" \
    "$here/ring_crossing.sv" "$here/tb_ring_crossing.sv"
}

lane_files > "$build/lane.f"
lane_files "$here/bad/descriptor_crossing.sv" > "$build/lane_bad.f"
ring_files > "$build/ring.f"
ring_files "$here/bad/ring_node.sv" > "$build/ring_bad.f"

passed=0
failed=0

# One run: name, expected verdict (pass or fail), seed, two-state part, file list, top, plusargs.
# A run on a bad input must end normally and report its failure.
run() {
  local name=$1 expect=$2 seed=$3 part=$4 list=$5 top=$6
  shift 6
  local log=$build/$name.log
  local start=$SECONDS
  local status=0
  timeout 600 bash -c "source '$root/tools/simulation.sh'; sim_random_start $seed $part -f '$list' --top $top $*" \
    > "$log" 2>&1 || status=$?
  local verdict
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^PASS crossings' "$log" && ! grep -q '^FAIL' "$log"; then
      verdict=passed
    else
      verdict=FAILED
    fi
  else
    if { [ $status -eq 0 ] || [ $status -eq 1 ]; } && grep -q '^FAIL crossings' "$log" && ! grep -q '^PASS crossings' "$log"; then
      verdict="passed, the bad input was caught"
    else
      verdict="FAILED, the bad input was not caught"
    fi
  fi
  grep -E '^(transfer|ring write|[a-z_]+ at (HI|LO):|ring:)' "$log" | sed 's/^/  /'
  if [ "$expect" = fail ]; then
    grep -m 3 '^FAIL [0-9]' "$log" | sed 's/^/  /'
  fi
  echo "$name: $verdict, exit $status in $((SECONDS - start)) s, log $log"
  if [ "${verdict%%,*}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ "$expect" = pass ]; then
      grep -m 10 '^FAIL' "$log" | sed 's/^/  /'
    fi
  fi
}

# The sweeps: each crossing at each lane rate, with its seed
while read -r crossing rate seed; do
  run "lane_${crossing}_$rate" pass "$seed" lane_crossings "$build/lane.f" tb_lane_crossings \
    "+crossing=$crossing" "+rate=$rate" "+seed=$seed"
done <<'RUNS'
fifo hi 1
fifo lo 2
syndrome hi 3
syndrome lo 4
descriptor hi 5
descriptor lo 6
frame hi 7
frame lo 8
request hi 9
request lo 10
mux_lo hi 11
mux_hi lo 12
RUNS
run ring pass 13 ring_crossing "$build/ring.f" tb_ring_crossing +seed=13

# Bad inputs: a descriptor crossing that shows entries before both halves are ready, resets of
# 10 ns, and a ring node whose crossing reset takes the ring reset alone
run bad_descriptor_ungated fail 5 lane_crossings "$build/lane_bad.f" tb_lane_crossings \
  +crossing=descriptor +rate=hi +seed=5
run bad_reset_10ns fail 11 lane_crossings "$build/lane.f" tb_lane_crossings \
  +crossing=mux_lo +rate=hi +seed=11 +reset_ps=10000
run bad_ring_crossing_reset fail 13 ring_crossing "$build/ring_bad.f" tb_ring_crossing +seed=13

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
