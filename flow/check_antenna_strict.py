"""Judge the report of the strict antenna deck on the GDS.

The kit's antenna deck counts a diode or driver anywhere on a net, whatever
metal joins it. The strict copy that make check-antenna-strict writes from
it counts a diode only from the metal level that joins it to the gate, and
so sees the metal and gates inside the SRAMs that check_antennas does not.
This script reads that copy's report (KLayout's lyrdb) and fails on any
marker: a gate whose cumulative metal or via ratio reaches the deck's limit
(Ant.b/Ant.d, 200 and 20 in the kit's rules), and every other antenna rule
of the deck. It prints one line per gate, with its cell, place and the first
level at which it breaks the rule.

Usage: python3 check_antenna_strict.py REPORT.lyrdb LOG
A report or log that is missing, unreadable, without the deck's rule
categories, or a log that does not reach the deck's last rule, fails.
"""

import re
import sys
import xml.etree.ElementTree as ET

LEVELS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
          "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
        "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.b_{m}" for m in LEVELS if not "Via" in m] + \
    [f"Ant.d_{v}" for v in LEVELS if "Via" in v]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def main(report, log):
    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"log unread: {error}")
    if "Executing rule Ant.i" not in text:
        fail(f"log {log} does not reach the deck's last rule (Ant.i)")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report unread: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = {c.findtext("name").strip("'") for c in categories}
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        fail(f"report {report} lacks the rule categories {', '.join(missing)}")

    gates = {}
    counts = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.find("values")]
        shapes = [v for v in values if not v.startswith("[#")]
        if not category or not shapes:
            fail(f"unparsed item in {report}: {category} {values[:2]}")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif value.startswith("[#"):
                fail(f"unparsed value in {report}: {value}")
        counts[category] = counts.get(category, 0) + 1
        key = (cell, shapes[0])
        level = category.split("_", 1)[1] if "_" in category else category
        order = LEVELS.index(level) if level in LEVELS else -1
        if key not in gates or order < gates[key][0]:
            ratio = ratios.get(SUMS.get(level, ""), None)
            gates[key] = (order, category, ratio)

    for (cell, shape), (_, category, ratio) in sorted(gates.items(), key=lambda g: (g[1][2] or 0), reverse=True):
        figure = f"ratio {ratio:.2f}" if ratio is not None else "no ratio"
        print(f"marker: {category} in cell {cell}, {shape} ({figure})")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "no markers"
    if gates:
        worst = max((g[2] for g in gates.values() if g[2] is not None), default=None)
        worst_text = f", worst ratio {worst:.2f}" if worst is not None else ""
        fail(f"{len(gates)} gates over an antenna rule{worst_text} ({summary})")
    print(f"PASS antenna_strict: no gate over an antenna rule in {len(names)} rule categories")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: check_antenna_strict.py REPORT.lyrdb LOG")
    main(sys.argv[1], sys.argv[2])
