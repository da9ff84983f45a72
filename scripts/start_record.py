import csv
import json
import sys

# Every figure of a record, against the same figure of a sign-off run
# (report.json), as the record writes it: six significant digits.
report_file, record_file = sys.argv[1:3]
with open(report_file) as handle:
    figures = json.load(handle)["figures"]
with open(record_file) as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"START RECORD FAIL: {record_file} holds no figure")

print(f"{'figure':32} {'record':>14} {'start':>14}")
differ = []
for row in rows:
    name = row["figure"]
    if name not in figures:
        print(f"{name:32} {row['value']:>14} {'missing':>14}")
        differ.append(name)
        continue
    measured = format(figures[name], ".6g")
    same = float(measured) == float(row["value"])
    print(f"{name:32} {row['value']:>14} {measured:>14}{'' if same else '  differs'}")
    if not same:
        differ.append(name)

if differ:
    print(f"START RECORD FAIL: {len(differ)} of {len(rows)} figures differ or are missing: {' '.join(differ)}")
    sys.exit(1)
print(f"START RECORD PASS: {len(rows)} of {len(rows)} figures equal")
