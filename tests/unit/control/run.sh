#!/usr/bin/env bash
# Builds and runs the control-unit benches; exits non-zero on any failure.
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
build="${BUILD:-${root}/build/control_unit}"
bench_dir="${root}/tests/unit/control"
threads="${THREADS:-4}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

common=(
  rtl/common/deframer_pkg.sv
  rtl/common/reset_sync.sv
  rtl/common/sync_bit.sv
  rtl/common/sram_256x64.sv
  rtl/macros/fakeram_256x64.sv
)

declare -A units=(
  [tb_ring]="rtl/top/ring_node.sv rtl/top/register_file.sv"
  [tb_grant]="rtl/top/grant_manager.sv"
)

mkdir -p "${build}"
status=0

# Lint of the control units
for unit in ring_node register_file grant_manager; do
  if ! (cd "${root}" && verilator --lint-only -Wall "${bench_dir}/lint.vlt" "${common[@]}" "rtl/top/${unit}.sv" \
          --top-module "${unit}") > "${build}/lint_${unit}.log" 2>&1; then
    echo "FAIL lint ${unit}: see ${build}/lint_${unit}.log"
    status=1
  else
    echo "PASS lint ${unit}"
  fi
done

for bench in ${BENCHES:-tb_ring tb_grant}; do
  out="${build}/${bench}"
  rm -rf "${out}"
  mkdir -p "${out}"
  if ! (cd "${root}" && verilator --binary --timing -j "${threads}" -Wno-fatal -Wno-WIDTHTRUNC \
          --top-module "${bench}" -Mdir "${out}" -o "${bench}" \
          "${common[@]}" ${units[${bench}]} "${bench_dir}/${bench}.sv") > "${out}/build.log" 2>&1; then
    echo "FAIL ${bench}: build failed, see ${out}/build.log"
    status=1
    continue
  fi
  if timeout 600 "${out}/${bench}" +verilator+seed+"${SEED:-1}" > "${out}/run.log" 2>&1 \
     && grep -q "^PASS ${bench}" "${out}/run.log"; then
    grep -E "^(PASS|frames|ring reset|core reset in|grant words)" "${out}/run.log" || true
  else
    grep -E "ERROR|FAIL" "${out}/run.log" | head -20 || true
    echo "FAIL ${bench}: see ${out}/run.log"
    status=1
  fi
done

exit "${status}"
