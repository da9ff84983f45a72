#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/unit_cells/laudar_acq
command -v yosys >/dev/null || { echo "UNIT CELLS FAIL: yosys not found"; exit 1; }

# SYNTHESIS
# The flow's own synthesis target with two changes: hierarchical synthesis,
# and no size below which a module is flattened.
make --no-print-directory synth BUILD=$build SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 NUM_CORES=1 \
  > build/unit_cells/synth.log 2>&1 \
  || { tail -20 build/unit_cells/synth.log; echo "UNIT CELLS FAIL: synthesis"; exit 1; }

# COUNT
UNIT_NETLIST=$build/1_2_yosys.v yosys -q -c scripts/unit_cells.tcl | tee build/unit_cells/units.txt
