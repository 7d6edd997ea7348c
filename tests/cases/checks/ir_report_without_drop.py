#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report_without_drop.py  Sign-off report copy whose IR check lost its figure
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
report = {"name": source.name, "checks": {}}
if (source / "report.json").is_file():
    report = json.loads((source / "report.json").read_text())
report.setdefault("checks", {}).setdefault("ir", {"status": "pass", "items": [], "notes": []})
report["checks"]["ir"]["figures"] = {}
report.get("figures", {}).pop("ir_drop_pct", None)
target.mkdir(parents=True, exist_ok=True)
(target / "report.json").write_text(json.dumps(report, indent=1))
