import csv
import sys
from pathlib import Path

source, stage, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])

rows = list(csv.DictReader(source.open()))
chosen = [row for row in rows if row["stage"] == stage]
if not chosen:
    sys.exit(f"{source} has no stage {stage}")

# One stage claimed with no margin at all
chosen[0]["margin_ns"] = "0.00"
target.parent.mkdir(parents=True, exist_ok=True)
with target.open("w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
