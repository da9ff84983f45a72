#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/laudar_acq}
database=${1:-$build/6_final.odb}
spef=${2:-$build/6_final.spef}
log=$build/own_checks
mkdir -p "$log"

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
  grep -E '^(PASS|FAIL|INFO) ' "$log/$name.log" | sed 's/^/      /'
}

# ROUTED DATABASE
openroad_run() {
  CHECK_DB=$database CHECK_SPEF=$spef BUILD_DIR=$build openroad -exit -no_init -threads 4 "$1"
}
run floorplan_and_chains env CHECK_DB="$database" BUILD_DIR="$build" openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
run slvt_share openroad_run scripts/check_vt.tcl
run clock_tree openroad_run scripts/check_clock.tcl
run butterfly_stages openroad_run scripts/stage_slack.tcl
run clone_table openroad_run scripts/clone_table.tcl
run spare_cells openroad_run scripts/spare_cells.tcl

# A metal fix's rewired register inputs, at each corner in a session of its own.
if [ -n "${FIX_EDITS:-}" ]; then
  for corner in SS FF; do
    run fix_paths_$corner env CORNER=$corner CHECK_DB="$database" CHECK_SPEF="$spef" BUILD_DIR="$build" \
      openroad -exit -no_init -threads 4 scripts/fix_paths.tcl
  done
fi

# SIMULATION
run scan_shift scripts/scan_shift.sh "$database" "$build/reports/scan_chains.tsv"
run reset_xcheck scripts/xcheck_reset.sh "$build/xcheck"

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
