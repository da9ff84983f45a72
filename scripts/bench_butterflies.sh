#!/bin/bash
# Runs every bench run with the other accepted FFT width, so that both widths
# are held to the same model and give the same packets.
set -u
cd "$(dirname "$0")/.."

width=${1:-2}
out=build/bench_butterflies_$width
rm -rf "$out"
mkdir -p "$out/src"

command -v verilator >/dev/null || { echo "BUTTERFLIES FAIL: verilator not found"; exit 1; }

# COPIES WITH THE OTHER WIDTH
sed "s/parameter int FFT_BUTTERFLIES = [0-9]*/parameter int FFT_BUTTERFLIES = $width/" rtl/laudar_acq.sv > "$out/src/laudar_acq.sv"
sed "s/localparam int FFT_BUTTERFLIES = [0-9]*;/localparam int FFT_BUTTERFLIES = $width;/" tb/laudar_acq_tb.sv > "$out/src/laudar_acq_tb.sv"
grep -q "FFT_BUTTERFLIES = $width\$" "$out/src/laudar_acq.sv" || { echo "BUTTERFLIES FAIL: the top's default width was not found"; exit 1; }
grep -q "FFT_BUTTERFLIES = $width;" "$out/src/laudar_acq_tb.sv" || { echo "BUTTERFLIES FAIL: the bench's width was not found"; exit 1; }

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/laudar_acq.sv")))')
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
  --top-module laudar_acq_tb --Mdir "$out/obj" -o bench \
  $rtl "$out/src/laudar_acq.sv" sim/*.sv tests/xcheck/icg_model.v \
  model/acq_model_pkg.sv "$out/src/laudar_acq_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "BUTTERFLIES FAIL: build"; exit 1; }

# RUNS
runs=$(python3 -c 'import json; print(" ".join(a.replace(" ", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
passed=0
failed=0
for run in $runs; do
  name=${run#+test=}
  "$out/obj/bench" $run +period_ns=0.889 > "$out/$name.log" 2>&1
  if [ "$(grep -v "^- " "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "run $name failed: $(grep -m1 "BENCH FAIL\|%Error" "$out/$name.log")"
  fi
  grep "^FIGURE" "$out/$name.log"
done

echo "butterflies $width: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
