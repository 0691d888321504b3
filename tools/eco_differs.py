#!/usr/bin/env python3
import json
import re
import sys

report = json.load(open(sys.argv[1]))
if report.get("verdict") == "EQUIVALENT":
    sys.exit(0)
failing = (report.get("diagnosis") or {}).get("failing") or []
if report.get("exit_code") != 1 or not failing:
    print(f"eco_differs: no list of differing registers (verdict {report.get('verdict')}, "
          f"exit {report.get('exit_code')})", file=sys.stderr)
    sys.exit(2)
for point in failing:
    name = point["golden"].rsplit(":", 1)[0]
    print(re.sub(r"\$_[A-Za-z0-9_]*$", "", name))
