"""Changed points from the checker's report, one 'instance pin' or 'port name' a line."""

import json
import sys

report = json.load(open(sys.argv[1]))
if report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"{sys.argv[1]}: verdict {report.get('verdict')}, not a list of differences")
diagnosis = report.get("diagnosis")
if not diagnosis or diagnosis.get("undecided") != 0 or not diagnosis.get("failing"):
    sys.exit(f"{sys.argv[1]}: the diagnosis is missing or left points undecided")
if diagnosis["failing_found"] != len(diagnosis["failing"]):
    sys.exit(f"{sys.argv[1]}: {diagnosis['failing_found']} points differ but {len(diagnosis['failing'])} are listed")

# the pin kinds of the report, as cell pins of the library
pins = {"data": "D", "input": "GATE"}
points = set()
for entry in diagnosis["failing"]:
    for side in ("golden", "candidate"):
        name = entry[side]
        if ":" in name:
            instance, kind = name.rsplit(":", 1)
            if kind not in pins:
                sys.exit(f"{sys.argv[1]}: unknown pin kind {kind} at {name}")
            points.add(f"{instance} {pins[kind]}")
        else:
            points.add(f"port {name}")
print("\n".join(sorted(points)))
