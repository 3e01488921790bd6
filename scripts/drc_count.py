"""drc_count.py  Count the items of every KLayout report database in a folder.

Usage: drc_count.py RUN_DIR

Prints one line per rule with items and a summary. Exits 1 when any rule has
an item, when the folder holds no report database, or when one can't be read.
"""
import sys
from pathlib import Path
import xml.etree.ElementTree as ET

run_dir = Path(sys.argv[1])
reports = sorted(run_dir.rglob("*.lyrdb"))
if not reports:
    print(f"FAIL drc: no report database in {run_dir}")
    sys.exit(1)

total = 0
for report in reports:
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        print(f"FAIL drc: {report} can't be read ({error})")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"FAIL drc: {report} has no items section")
        sys.exit(1)
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"{report.name}: {rule} {count}")
    total += sum(counts.values())

print(f"{'FAIL' if total else 'PASS'} drc: {total} violations in {len(reports)} report databases")
sys.exit(1 if total else 0)
