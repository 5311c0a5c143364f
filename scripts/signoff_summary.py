#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py   Summary of a whole sign-off run and the own checks
# ============================================================================
import argparse
import json
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Summary of make signoff")
parser.add_argument("--report", required=True, help="report.json of signoff run")
parser.add_argument("--log", required=True, help="log of the run_checks steps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
# runs/signoff.csv is rewritten by a run with --record, so it does not count
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs/signoff.csv"],
                       capture_output=True, text=True)
if commit.returncode != 0:
    sys.exit("signoff_summary: git failed, so the commit of the figures is unknown")
lines.append(f"commit {commit.stdout.strip()}{' with local changes' if dirty.stdout.strip() else ''}")

# Own checks, in the order make signoff ran them
log = Path(args.log)
if not log.is_file():
    sys.exit(f"signoff_summary: {log} is missing")
steps = [line for line in log.read_text().splitlines() if line.startswith("=== ") and (" PASS in " in line or " FAIL in " in line)]
if not steps:
    sys.exit(f"signoff_summary: no step result in {log}")
lines.append("")
lines.append("steps")
lines.extend(f"  {step[4:]}" for step in steps)

# Sign-off verdict, checks and figures
report_path = Path(args.report)
if not report_path.is_file():
    lines.append("")
    lines.append(f"signoff: no report ({report_path} is missing)")
else:
    report = json.loads(report_path.read_text())
    lines.append("")
    lines.append(f"signoff verdict {report['verdict']}")
    for name, check in report["checks"].items():
        lines.append(f"  {check['status'].upper():6s} {name}")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                lines.append(f"         {item.get('status')} {item.get('name')}: {item.get('text', '')[:300]}")
    lines.append("")
    lines.append("figures")
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {name} = {value}")

text = "\n".join(lines) + "\n"
Path(args.out).write_text(text)
print(text, end="")
