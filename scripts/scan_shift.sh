#!/usr/bin/env bash
set -u

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh DB_FILE CHAIN_TSV"
  exit 2
fi

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

database=$(realpath -e "$1" 2> /dev/null) || fail "database $1 not found"
chain_list=$(realpath -e "$2" 2> /dev/null) || fail "chain list $2 not found"

cd "$(dirname "$0")/.."
work=$(realpath -m "${SCAN_SHIFT_DIR:-build/laudar_acq/scan_shift}")
mkdir -p "$work" || fail "cannot create $work"

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for group in AO INVBUF OA SIMPLE; do
  [ -f $cells/asap7sc7p5t_${group}_RVT_TT_201020.v ] || fail "ASAP7 cell models not found under $cells"
done

# CHAIN LENGTHS
# Positions must run from 0 without a gap on each of the 16 chains.
awk -F '\t' 'NR > 1 && NF >= 3 {
    if ($2 != count[$1] + 0) bad[$1] = 1
    count[$1]++
  }
  END {
    for (k = 0; k < 16; k++) {
      if (!(k in count)) bad[k] = 1
      if (k in bad) printf "SCAN SHIFT: chain %d has positions out of order or none\n", k > "/dev/stderr"
      printf "%d %d\n", k, count[k]
    }
    if (length(bad) > 0) exit 1
  }' "$chain_list" > "$work/chain_lengths.txt" || fail "bad chain list $chain_list"

# NETLIST
rm -f "$work"/{netlist.v,netlist_sim.v,compile.log,scan_shift.vvp,scan_shift.log}
BUILD_DIR=$work SCAN_DATABASE=$database SCAN_CHAINS=$chain_list SCAN_NETLIST=$work/netlist.v \
  openroad -exit -no_init tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1
status=$?
grep -E '^(SCAN SHIFT|\[ERROR|Error)' "$work/write_netlist.log"
if [ $status -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
  fail "no netlist written from $database"
fi

# The platform has RVT models only, and every threshold has the same function.
# Scan flops are mapped to tests/scan/scan_flop.v because the platform flop
# updates in the same delta cycles as the zero-delay clock tree. A flop with a
# deeper clock path then takes its predecessor's new bit, which was seen with
# ten clock buffers in front of one flop.
sed -E -e 's/^ SDFHx[0-9]+_ASAP7_75t_(L|R|SL) / scan_flop /' \
  -e '/^ ICG/!s/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
  "$work/netlist.v" > "$work/netlist_sim.v"

# SIMULATION
if ! iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$work/netlist_sim.v" sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
  tests/xcheck/icg_model.v tests/scan/scan_flop.v tests/scan/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1; then
  grep -iE 'error|unknown' "$work/compile.log" | head -20
  fail "Icarus could not compile the simulation"
fi

timeout 600 vvp -n "$work/scan_shift.vvp" +chains="$work/chain_lengths.txt" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^( *[0-9]+ |chain |SCAN SHIFT)' "$work/scan_shift.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log" || exit 1
