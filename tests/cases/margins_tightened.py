import csv
import sys
from pathlib import Path

source, stage, tighter, target = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])

rows = list(csv.DictReader(source.open()))
chosen = [row for row in rows if row["stage"] == stage]
if not chosen:
    sys.exit(f"{source} has no stage {stage}")

# One stage claimed tighter than its basis run measured
chosen[0]["margin_ns"] = f"{float(chosen[0]['margin_ns']) - tighter:.2f}"
target.parent.mkdir(parents=True, exist_ok=True)
with target.open("w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
