# Count the markers of a KLayout report database by category: count_markers.py REPORT.lyrdb
# Prints one line per category with markers and a total line; fails on a file it cannot read.
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"{sys.argv[1]}: no categories or items section")
counts = {}
for item in items.findall("item"):
    name = item.findtext("category", "").strip("'")
    counts[name] = counts.get(name, 0) + 1
for name in sorted(counts):
    print(f"  {name}: {counts[name]}")
print(f"markers: {sum(counts.values())} in {len(categories.findall('category'))} categories")
