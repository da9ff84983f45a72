#!/usr/bin/env bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/mutant_ports.sh SOURCE_DIR OUT_DIR PATCH..."
  exit 2
fi

fail() {
  echo "MUTANT PORTS FAIL: $1"
  exit 1
}

source_dir=$(realpath -e "$1" 2> /dev/null) || fail "$1 not found"
out=$(realpath -m "$2")
shift 2
patches=()
for patch in "$@"; do
  resolved=$(realpath -e "$patch" 2> /dev/null) || fail "$patch not found"
  patches+=("$resolved")
done
threads=${THREADS:-4}
cd "$(dirname "$0")/.."

for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$source_dir/design.json" tests/probe/icg_model.sv tests/trace/acq_port_trace.sv; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# SOURCES
# The copy's design.json names its files with the copy's path, so each file
# is kept by its path within the copy and found again in a mutated copy.
python3 - "$source_dir" "$out" <<'EOF' || fail "cannot read $source_dir/design.json"
import json
import os
import sys
source_dir, out = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(source_dir, "design.json")))
bench = design["bench"]
with open(os.path.join(out, "files.txt"), "w") as handle:
    for name in design["files"] + bench["files"]:
        handle.write(os.path.relpath(os.path.realpath(name), source_dir) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + "\n")
with open(os.path.join(out, "defines.txt"), "w") as handle:
    for define in bench.get("defines", []):
        handle.write(define + "\n")
EOF
defines=$(sed 's/^/-D/' "$out/defines.txt")
[ -s "$out/runs.txt" ] || fail "$source_dir/design.json has no bench runs"

# Build the bench on one copy of the sources with the port monitor bound
# into the block, run every bench run, and keep what each run printed.
build_and_run() {
  local copy=$1
  local work=$2
  local files
  files=$(sed "s|^|$copy/|" "$out/files.txt")
  mkdir -p "$work"
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module laudar_acq_tb $defines \
    --Mdir "$work/obj" -o bench tests/probe/icg_model.sv "$copy"/sim/*.sv $files tests/trace/acq_port_trace.sv \
    > "$work/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    grep -E '%Error' "$work/build.log" | head -20
    return 1
  fi
  while read -r plusargs; do
    local name
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.889 < /dev/null > "$work/run.$name.log" 2>&1
    if [ $? -ne 0 ]; then
      echo "run $name did not finish, see $work/run.$name.log"
      return 1
    fi
    grep -v '^- ' "$work/run.$name.log" > "$work/run.$name.out"
    grep -q '^PORT ' "$work/run.$name.out" || { echo "run $name printed no port changes"; return 1; }
  done < "$out/runs.txt"
}

# REFERENCE
build_and_run "$source_dir" "$out/reference" || fail "the reference bench did not build or run"
for log in "$out"/reference/run.*.out; do
  grep -q '^BENCH PASS$' "$log" || fail "the reference run $(basename "$log" .out) did not pass"
done

# MUTANTS
# Every line that a run prints, the port changes included, must be the
# reference's, in the same order.
result=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  copy=$out/$name/src
  mkdir -p "$out/$name"
  cp -r "$source_dir" "$copy"
  if ! patch -p1 --quiet --forward --no-backup-if-mismatch -d "$copy" < "$patch"; then
    echo "mutant $name: the patch does not apply"
    result=1
    continue
  fi
  if ! build_and_run "$copy" "$out/$name"; then
    echo "mutant $name: the bench did not build or run"
    result=1
    continue
  fi
  differ=0
  events=0
  while read -r plusargs; do
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    reference=$out/reference/run.$run.out
    mutated=$out/$name/run.$run.out
    events=$((events + $(grep -c '^PORT ' "$reference")))
    if ! cmp -s "$reference" "$mutated"; then
      echo "mutant $name, run $run: first difference"
      diff "$reference" "$mutated" | head -6
      differ=1
    fi
  done < "$out/runs.txt"
  if [ $differ -eq 0 ]; then
    echo "mutant $name: equal at the ports in $(wc -l < "$out/runs.txt") runs, $events port changes compared"
  else
    echo "mutant $name: seen at the ports"
    result=1
  fi
done

if [ $result -eq 0 ]; then
  echo "MUTANT PORTS EQUAL"
else
  echo "MUTANT PORTS FAIL"
fi
exit $result
