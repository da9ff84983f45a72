#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
mkdir -p "$out"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "XCHECK FAIL: iverilog or vvp not found"
  exit 1
fi

# Icarus 12 builds the design, but its vvp hangs on it.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "XCHECK FAIL: Icarus Verilog 13 or later is needed, found ${version:-none}"
  exit 1
fi

# A fix checks its patched copy of the RTL.
rtl=${RTL_DIR:-rtl}

for file in $rtl/laudar_acq.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv tests/xcheck/icg_model.v tests/xcheck/acq_xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: $file is missing"
    exit 1
  fi
done

# Icarus needs every package compiled ahead of its users.
packages=$(ls $rtl/*_pkg.sv 2> /dev/null)
modules=$(ls $rtl/*.sv | grep -v '_pkg\.sv$')
sources="$packages $modules sim/*.sv tests/xcheck/icg_model.v tests/xcheck/acq_xcheck_tb.sv"

result=0
for butterflies in 2 1; do
  image="$out/xcheck_b$butterflies.vvp"
  log="$out/xcheck_b$butterflies.log"
  rm -f "$image" "$log"

  if ! iverilog -g2012 -s acq_xcheck_tb -P acq_xcheck_tb.FFT_BUTTERFLIES=$butterflies -o "$image" $sources > "$out/compile_b$butterflies.log" 2>&1; then
    grep -v 'sorry:' "$out/compile_b$butterflies.log" | grep -iE 'error|missing' | head -40
    echo "XCHECK FAIL: Icarus could not compile the design (FFT_BUTTERFLIES=$butterflies)"
    result=1
    continue
  fi

  timeout 300 vvp -n "$image" > "$log" 2>&1
  status=$?
  grep -E '^(xcheck|XCHECK)' "$log"
  if [ $status -eq 124 ]; then
    echo "XCHECK FAIL: the simulation timed out (FFT_BUTTERFLIES=$butterflies)"
    result=1
  elif grep -q '^XCHECK FAIL' "$log" || ! grep -q '^XCHECK PASS' "$log"; then
    if ! grep -q '^XCHECK' "$log"; then
      tail -20 "$log"
      echo "XCHECK FAIL: the simulation ended without a verdict (FFT_BUTTERFLIES=$butterflies)"
    fi
    result=1
  fi
done

exit $result
