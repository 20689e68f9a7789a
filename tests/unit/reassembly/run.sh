#!/usr/bin/env bash
# Lints the reassembly RTL, then builds and runs its unit testbench; exits non-zero on any failure.
# Arguments go to the simulation, for example +only=loss.
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/reassembly_unit}"
mkdir -p "$build"
cd "$root"

rtl=(
  rtl/common/deframer_pkg.sv
  rtl/reassembly/reassembly_pkg.sv
  rtl/reassembly/hec_syndrome.sv
  rtl/reassembly/grant_prefetch.sv
  rtl/reassembly/stream_queue.sv
  rtl/reassembly/header_parser.sv
  rtl/reassembly/reassembly_lane.sv
  rtl/reassembly/hold_pool.sv
  rtl/reassembly/context_crossbar.sv
  rtl/reassembly/context_bank.sv
  rtl/reassembly/egress_arbiter.sv
  rtl/reassembly/reassembly.sv
  rtl/common/sram_256x128.sv
  rtl/macros/fakeram_256x128.sv
)

verilator --lint-only -Wall --top-module reassembly tests/unit/reassembly/lint.vlt "${rtl[@]}" \
  --Mdir "$build/lint"

verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module reassembly_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  "${rtl[@]}" tests/unit/reassembly/reassembly_tb.sv \
  --Mdir "$build/obj" -o reassembly_tb > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

"$build/obj/reassembly_tb" "$@" | tee "$build/run.log"
grep -q "^PASS reassembly unit" "$build/run.log"
