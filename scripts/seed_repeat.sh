#!/usr/bin/env bash
# Runs one stage that starts from a released database under a given Python
# hash seed, in a build folder of its own, and prints the checksums of what
# the stage writes. Two runs whose checksums are equal drew the same layout.
#
#   scripts/seed_repeat.sh spare SEED START OUT
#       Release 1.1's spare stage, from release 1.0's final database in the
#       build folder START (START/6_final.odb, .gds, .def and .v).
#   scripts/seed_repeat.sh fix SEED START OUT
#       Release 1.2.1's fix stage, from its source patch to its GDS, on
#       release 1.1's final database in START/spare.
#
# OUT is emptied first. The start files are copied into it and marked old,
# so that make runs the stage alone. THREADS is pinned at 8, the release
# run's count. The checksums go to OUT/checksums.txt.
set -euo pipefail
if [ $# -ne 4 ]; then
  sed -n '2,16p' "$0"
  exit 2
fi
stage=$1
seed=$2
start=$3
out=$4
case "$stage" in
  spare)
    inputs=(6_final.odb 6_final.gds 6_final.def 6_final.v)
    targets=(spare/6_final.odb spare/6_final.gds)
    outputs=(spare/released_routing.txt spare/released_fill.txt spare/reports/spare_place.rpt
             spare/6_final.def spare/6_final.v spare/6_final.gds)
    ;;
  fix)
    inputs=(spare/6_final.odb spare/6_final.def spare/6_final.v)
    targets=(fix/6_final.odb fix/6_final.gds)
    outputs=(fix/1_2_yosys.v fix/patch.v fix/patch_mapped.v fix/fix_edits.json fix/changed_nets.txt
             fix/spares_used.txt fix/6_final.def fix/6_final.v fix/6_final.gds)
    ;;
  *)
    echo "stage must be spare or fix, not '$stage'"
    exit 2
    ;;
esac
for file in "${inputs[@]}"; do
  [ -f "$start/$file" ] || { echo "$start/$file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/reports"
old=()
for file in "${inputs[@]}"; do
  mkdir -p "$(dirname "$out/$file")"
  cp "$start/$file" "$out/$file"
  old+=(-o "$out/$file")
done
PYTHONHASHSEED=$seed make --no-print-directory BUILD="$out" THREADS=8 "${old[@]}" "${targets[@]/#/$out/}"
for file in "${outputs[@]}"; do
  [ -f "$out/$file" ] || { echo "$out/$file is missing"; exit 1; }
done
# A synthesized netlist names its sources by path, which holds the name of
# OUT, so that name is masked before its checksum is taken.
: > "$out/checksums.txt"
for file in "${outputs[@]}"; do
  case "$file" in
    *_yosys.v) echo "$(sed "s#${out#/}#OUT#g" "$out/$file" | md5sum | cut -d' ' -f1)  $file (OUT masked)" ;;
    *) (cd "$out" && md5sum "$file") ;;
  esac
done | tee "$out/checksums.txt"
