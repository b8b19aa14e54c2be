"""Verdict, figures, and the items and notes of some checks, from a sign-off report."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json in the run's output folder")
parser.add_argument("--check", action="append", default=[], help="check whose items and notes are printed")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"signoff_figures: {args.report}: {error}")
for key in ("name", "verdict", "figures", "checks", "not_run"):
    if key not in report:
        sys.exit(f"signoff_figures: {args.report} has no '{key}'")

print(f"sign-off of {report['name']} ({args.report}): {report['verdict']}")
print(f"not run: {', '.join(report['not_run']) or 'none'}")

# Figures
print()
for name, value in report["figures"].items():
    print(f"figure {name} {value}")

# Items and notes
for check in args.check:
    if check not in report["checks"]:
        sys.exit(f"signoff_figures: {args.report} has no check '{check}'")
    entry = report["checks"][check]
    print()
    print(f"check {check}: {entry['status']}")
    for item in entry["items"]:
        print(f"  {item['status']:<5} {item['name']}: {item['text']}")
    for note in entry["notes"]:
        print(f"  note: {note}")
