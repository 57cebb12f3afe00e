import sys
import xml.etree.ElementTree as ElementTree

# Every item of the deck is a fault. A gate is listed once, under its first
# failing rule, with the cumulative ratio that the rule read.
report = sys.argv[1]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA FAIL {report} can't be read: {error}")
    sys.exit(1)

categories = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
if not any(name.startswith("Ant.b_") for name in categories):
    print(f"ANTENNA FAIL {report} holds no Ant.b rule, so the deck did not run")
    sys.exit(1)

layer_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
faults = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = {}
    shape = None
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            shape = text
        elif text.startswith("[#"):
            tag, _, number = text[2:].partition("] float: ")
            values[tag] = float(number)
    if shape is None:
        print(f"ANTENNA FAIL an item of {rule} has no shape")
        sys.exit(1)
    key = (cell, shape)
    if key in faults:
        continue
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = values.get(layer_sums.get(layer, ""))
    faults[key] = (rule, ratio)

for (cell, shape), (rule, ratio) in faults.items():
    figure = f"ratio {ratio:.0f}" if ratio is not None else "no ratio"
    print(f"ANTENNA FAIL {rule} {figure} in {cell} at {shape}")
print(f"antenna faults: {len(faults)} gates, {len(categories)} rules read")
sys.exit(1 if faults else 0)
