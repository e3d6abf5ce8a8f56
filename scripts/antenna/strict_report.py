#!/usr/bin/env python3
# ==============================================================================
# strict_report.py
# Summary of a strict antenna run, and its verdict
# ==============================================================================
#
# Reads the run's report database and log. Every item is a violation: the
# report gives their count by rule, the worst ratio of each metal and via
# rule with the gate's location, and FAIL if there is any. A run whose log
# does not reach the deck's last rule, or whose report can't be read, fails.
#
# Usage: strict_report.py LYRDB LOG TOPCELL REPORT

import re
import sys
import xml.etree.ElementTree as ElementTree

LAST_RULE = "Executing rule Ant.i"

METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def ratio_name(rule):
    match = re.fullmatch(r"Ant\.[be]_(\w+)", rule)
    if match:
        return METAL_SUMS.get(match.group(1))
    match = re.fullmatch(r"Ant\.[df]_(\w+)", rule)
    if match:
        return VIA_SUMS.get(match.group(1))
    return None


def main():
    lyrdb, log, topcell, report = sys.argv[1:5]
    lines = []
    failed = False

    try:
        with open(log, errors="replace") as handle:
            finished = LAST_RULE in handle.read()
    except OSError as error:
        finished = False
        lines.append(f"log unreadable: {error}")
    if not finished:
        lines.append(f"run did not finish: '{LAST_RULE}' not in {log}")
        failed = True

    items = []
    try:
        root = ElementTree.parse(lyrdb).getroot()
        top = root.findtext("top-cell")
        if top != topcell:
            lines.append(f"report is for cell {top}, expected {topcell}")
            failed = True
        for item in root.find("items"):
            rule = item.findtext("category", "").strip("'")
            values = {}
            where = ""
            for value in item.iter("value"):
                text = value.text or ""
                named = re.match(r"\[#(\w+)\] float: (\S+)", text)
                if named:
                    values[named.group(1)] = float(named.group(2))
                elif text.startswith("polygon: ") and not where:
                    first = text[len("polygon: ("):].split(";")[0]
                    where = first
            items.append((rule, values, where))
    except (OSError, ElementTree.ParseError, TypeError, ValueError) as error:
        lines.append(f"report unreadable: {lyrdb}: {error}")
        failed = True

    rules = {}
    for rule, values, where in items:
        entry = rules.setdefault(rule, {"count": 0, "worst": None, "where": ""})
        entry["count"] += 1
        name = ratio_name(rule)
        if name is not None:
            if name not in values:
                lines.append(f"{rule}: item at {where} has no value {name}")
                failed = True
                continue
            if entry["worst"] is None or values[name] > entry["worst"]:
                entry["worst"], entry["where"] = values[name], where

    lines.append(f"{'rule':<18} {'items':>6} {'worst_ratio':>12}  at")
    for rule in sorted(rules):
        entry = rules[rule]
        worst = f"{entry['worst']:.1f}" if entry["worst"] is not None else "-"
        lines.append(f"{rule:<18} {entry['count']:>6} {worst:>12}  {entry['where']}")
    lines.append(f"violations {len(items)}")
    if items:
        failed = True
    lines.append("FAIL" if failed else "PASS")

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
