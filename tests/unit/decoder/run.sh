#!/bin/bash
# Decoder unit testbench: lint, build, every scenario, and a corrupted scenario that must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/decoder_unit}
rtl=(
  "$root/rtl/common/deframer_pkg.sv"
  "$root/rtl/decoder/gf_pkg.sv"
  "$root/rtl/macros/fakeram7_128x64.sv"
  "$root/rtl/common/sram_128x64.sv"
  "$root/rtl/decoder/codeword_buffer.sv"
  "$root/rtl/decoder/decode_scheduler.sv"
  "$root/rtl/decoder/key_equation_solver.sv"
  "$root/rtl/decoder/chien_forney.sv"
  "$root/rtl/decoder/rs_decoder.sv"
)
mkdir -p "$build"

verilator --lint-only -Wall --top-module rs_decoder "$here/lint.vlt" "${rtl[@]}" || exit 1

python3 "$here/make_vectors.py" "$build/vectors" || exit 1
python3 "$here/make_vectors.py" --corrupt "$build/corrupt" || exit 1

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module decoder_tb \
  -Mdir "$build/obj" -o decoder_tb "${rtl[@]}" "$here/decoder_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

status=0
while read -r name; do
  "$build/obj/decoder_tb" +scenario="$build/vectors/$name.txt" > "$build/$name.log" 2>&1
  grep -E "^(PASS|FAIL|ERROR|LATENCY|DROPS)" "$build/$name.log"
  grep -q "^PASS" "$build/$name.log" || status=1
done < "$build/vectors/scenarios.list"

# The bench must reject a scenario whose expected data has one byte wrong
"$build/obj/decoder_tb" +scenario="$build/corrupt/corrupt.txt" > "$build/corrupt.log" 2>&1
if grep -q "^PASS" "$build/corrupt.log" || ! grep -q "^FAIL" "$build/corrupt.log"; then
  echo "FAIL the corrupted scenario was not caught"
  status=1
else
  echo "PASS the corrupted scenario was caught"
fi

[ $status -eq 0 ] && echo "decoder unit: all scenarios passed" || echo "decoder unit: FAILED"
exit $status
