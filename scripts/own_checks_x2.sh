#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/laudar_acq_x2}
database=${1:-$build/6_final.odb}
spef=${2:-$build/6_final.spef}
log=$build/own_checks
mkdir -p "$log"
export DESIGN_TOP=laudar_acq_x2

for file in "$database" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "OWN CHECKS FAIL: $file is missing"
    exit 1
  fi
done

passed=0
failed=0
run() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log/$name.log)"
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL|INFO|butterfly|spread) ' "$log/$name.log" | grep -v '^INFO    spare_' | sed 's/^/      /'
}

# ROUTED DATABASE
openroad_run() {
  CHECK_DB=$database CHECK_SPEF=$spef BUILD_DIR=$build openroad -exit -no_init -threads 4 "$1"
}
run floorplan_and_chains env CHECK_DB="$database" BUILD_DIR="$build" openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
run slvt_share openroad_run scripts/check_vt.tcl
run clock_tree openroad_run scripts/check_clock.tcl
run butterfly_stages openroad_run scripts/stage_slack.tcl
run spare_cells openroad_run scripts/spare_cells.tcl

echo "own checks of laudar_acq_x2: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
