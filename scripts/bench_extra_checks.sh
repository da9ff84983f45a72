#!/usr/bin/env bash
set -u

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/bench_extra_checks.sh SOURCE_DIR [OUT_DIR [MISS_LIST]]"
  exit 2
fi

fail() {
  echo "EXTRA CHECKS FAIL: $1"
  exit 1
}

root=$(realpath "$(dirname "$0")/..")
source_dir=$(realpath -e "$1" 2> /dev/null) || fail "$1 not found"
out=$(realpath -m "${2:-$root/build/extra_checks}")
misses=$(realpath -m "${3:-$root/tests/cases/extra_check_misses.txt}")
threads=${THREADS:-4}
cd "$root"
checks="desc_ready write_in_reset frame_clip answer_order one_beat_window"

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found"
[ -f "$misses" ] || fail "list of expected misses $misses not found"
while read -r title reason; do
  [ -z "$title" ] && continue
  case " $checks " in
    *" $title "*) ;;
    *) fail "$misses names $title, which is no extra check" ;;
  esac
  [ -n "$reason" ] || fail "$misses gives no reason for $title"
done < "$misses"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# SOURCES
# The copy's design.json names its files from the project's root. The bench
# takes its extra checks from LAUDAR_ACQ_EXTRA_CHECKS and keeps the width and
# top of the design under test.
python3 - "$source_dir/design.json" "$out" <<'EOF' || fail "cannot read $source_dir/design.json"
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(sys.argv[2] + "/files.txt", "w") as handle:
    for name in design["files"] + bench["files"]:
        handle.write(name + "\n")
with open(sys.argv[2] + "/runs.txt", "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + "\n")
with open(sys.argv[2] + "/defines.txt", "w") as handle:
    for define in bench.get("defines", []):
        handle.write(define + "\n")
EOF
files=$(cat "$out/files.txt")
for file in $files "$source_dir"/sim/*.sv tests/probe/icg_model.sv; do
  [ -f "$file" ] || fail "$file not found"
done
[ -s "$out/runs.txt" ] || fail "$source_dir/design.json has no bench runs"
defines=$(sed 's/^/-D/' "$out/defines.txt")

# BUILD
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module laudar_acq_tb \
  -DLAUDAR_ACQ_EXTRA_CHECKS $defines --Mdir "$out/obj" -o bench \
  tests/probe/icg_model.sv "$source_dir"/sim/*.sv $files > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -E '%Error' "$out/build.log" | head -20
  fail "the bench did not build, see $out/build.log"
fi

# RUNS
# A run passes, or fails only in extra checks, and reports every extra
# check. Anything else is unexpected, as is a run that stops early.
result=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.889 < /dev/null > "$log" 2>&1
  status=$?
  verdict=$(awk -v titles="$checks" '
    BEGIN {
      split(titles, list, " ")
      for (i in list) known[list[i]] = 1
    }
    /^EXTRA CHECK / {
      if (match($0, /^EXTRA CHECK [a-z_]+: [0-9]+ judged, [0-9]+ failed$/) == 0) {
        print "unparsed: " $0
        bad = 1
        next
      }
      title = $3
      sub(/:$/, "", title)
      if (!(title in known) || (title in reported)) {
        print "unexpected report: " $0
        bad = 1
      }
      reported[title] = 1
      print "judged " title " " $4 " " $6
      next
    }
    /^BENCH FAIL / {
      split($0, part, ": ")
      if (part[2] in known) {
        print "failure " part[2] " " $0
      } else {
        print "unexpected: " $0
        bad = 1
      }
      next
    }
    /^%Error/ {
      print "unexpected: " $0
      bad = 1
      next
    }
    /^(BENCH PASS|[a-z_]+: [0-9]+ descriptors,)/ {
      last = $0
    }
    END {
      for (i in list) {
        if (!(list[i] in reported)) {
          print "unexpected: no report of " list[i]
          bad = 1
        }
      }
      print "last " last
      exit bad
    }' "$log")
  parsed=$?
  echo "$verdict" > "$out/verdict.$name.txt"
  if [ $status -eq 124 ]; then
    echo "run $name: timed out after 300 s"
    result=1
  elif [ $status -ne 0 ]; then
    echo "run $name: the bench exited with status $status"
    tail -5 "$log"
    result=1
  elif [ $parsed -ne 0 ]; then
    echo "run $name: unexpected output"
    grep -E '^(unparsed|unexpected)' "$out/verdict.$name.txt"
    result=1
  elif ! grep -q '^failure ' "$out/verdict.$name.txt" && ! grep -q '^last BENCH PASS$' "$out/verdict.$name.txt"; then
    echo "run $name: no BENCH PASS, and no extra check failed"
    result=1
  elif grep -q '^failure ' "$out/verdict.$name.txt"; then
    echo "run $name: $(grep -c '^failure ' "$out/verdict.$name.txt") failure lines of extra checks"
  else
    echo "run $name: BENCH PASS"
  fi
done < "$out/runs.txt"

# VERDICT BY CHECK
listed=0
for title in $checks; do
  judged=$(cat "$out"/verdict.*.txt | awk -v title="$title" '$1 == "judged" && $2 == title { sum += $3 } END { print sum + 0 }')
  failed=$(cat "$out"/verdict.*.txt | awk -v title="$title" '$1 == "judged" && $2 == title { sum += $4 } END { print sum + 0 }')
  reason=$(awk -v title="$title" '$1 == title { $1 = ""; sub(/^ /, ""); print }' "$misses")
  if [ "$judged" -eq 0 ]; then
    echo "check $title: FAIL, never judged"
    result=1
  elif [ "$failed" -eq 0 ] && [ -z "$reason" ]; then
    echo "check $title: pass, $judged judged"
  elif [ "$failed" -eq 0 ]; then
    echo "check $title: FAIL, listed as a miss ($reason) but passes, $judged judged"
    result=1
  elif [ -n "$reason" ]; then
    echo "check $title: LISTED MISS, $failed of $judged judged failed ($reason)"
    listed=$((listed + 1))
    grep -h "^failure $title " "$out"/verdict.*.txt | head -4 | sed 's/^failure [a-z_]* /  /'
  else
    echo "check $title: FAIL, $failed of $judged judged failed"
    grep -h "^failure $title " "$out"/verdict.*.txt | head -4 | sed 's/^failure [a-z_]* /  /'
    result=1
  fi
done

if [ $result -eq 0 ]; then
  echo "EXTRA CHECKS PASS: $(wc -l < "$out/runs.txt") runs, $listed listed misses, built and run in $SECONDS s"
else
  echo "EXTRA CHECKS FAIL"
fi
exit $result
