#!/usr/bin/env python3
# ==============================================================================
# release_figures.py
# Figures of one make signoff run, as tables for its record
# ==============================================================================
#
#   release_figures.py BUILD_DIR [LEVEL ...]
#
# Reads what one `make signoff` left in BUILD_DIR: each level's sign-off
# report and verdict line, the step meter's table, and the own checks'
# supply reports. Prints reStructuredText tables to standard output. A
# missing file, figure or line is an error, never an empty cell. Naming
# levels limits the verdict, slack, gate-level and bench tables to them, for
# a run in which a level's sign-off did not end; the own checks' tables
# always cover both levels.

import csv
import json
import pathlib
import re
import sys

ALL_LEVELS = ["sgdma_slice", "sgdma_top"]
LEVELS = list(ALL_LEVELS)
HEADS = {"sgdma_slice": "Slice", "sgdma_top": "Top"}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "mbist", "capture"]
GATE_RUNS = ["test=mbist", "test=reset_port", "test=registers"]
OWN_CHECKS = ["check-scan-shift", "check-four-state", "check-flat-timing", "check-clock-spread",
              "check-utilization", "check-supply-em", "check-supply-ir", "check-antenna-strict"]


def fail(text):
    sys.exit(f"release_figures: {text}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        fail(f"{report['name']}: no figure {check}/{name}")


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

def verdicts(build, reports):
    rows = []
    for level in LEVELS:
        lines = read(build / "signoff-status" / f"{level}.log").strip().splitlines()
        verdict = lines[-1] if lines else ""
        if not verdict.startswith("SIGNOFF "):
            fail(f"{level}: no verdict line")
        statuses = [check["status"] for check in reports[level]["checks"].values()]
        rows.append((level, verdict.split()[1], statuses.count("pass"), len(statuses) - statuses.count("pass") - statuses.count("n/a"),
                     statuses.count("n/a")))
        print(f"    {verdict}")
    print()
    print(table(["Level", "Verdict", "Passed", "Failed", "N/A"], rows))


def own_checks(build):
    rows = []
    for check in OWN_CHECKS:
        status = read(build / "signoff-status" / check).strip()
        rows.append((check, "pass" if status == "0" else f"fail (exit {status})"))
    print(table(["Own check", "Result"], rows))


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def steps(build):
    with open(build / "signoff-status" / "steps.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail("steps.csv holds no step")
    out = []
    for row in rows:
        out.append((row["step"], row["start_utc"][11:19], row["end_utc"][11:19], f"{int(float(row['seconds'])):,}",
                    f"{float(row['peak_step_gib']):.1f}", f"{float(row['peak_machine_gib']):.1f}", row["exit"]))
    print(table(["Step", "Start", "End", "Seconds", "Peak, step", "Peak, all", "Exit"], out))


# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

def slack(reports):
    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            row = [mode, corner]
            for level in LEVELS:
                row.append(f"{figure(reports[level], 'slack', f'setup_slack_{mode}_{name}_ns'):+.3f}")
                row.append(f"{figure(reports[level], 'slack', f'hold_slack_{mode}_{name}_ns'):+.3f}")
            rows.append(row)
    print(table(["Mode", "Corner"] + [f"{HEADS[level]} {kind}" for level in LEVELS for kind in ("setup", "hold")], rows))


# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

def supply(build):
    em = {}
    ir = {}
    total = {}
    power = {}
    for level in ALL_LEVELS:
        em_text = read(build / level / "own" / "supply_em.txt")
        ir_text = read(build / level / "own" / "supply_ir.txt")
        power[level] = re.search(r"^Power at the workload: ([\d.]+) mW", em_text, re.M)
        for rail in ("VDD", "VSS"):
            match = re.search(rf"^worst {rail}\s+([\d.]+)\s+(.+?)\s{{2,}}", em_text, re.M)
            if not match:
                fail(f"{level}: no worst {rail} line in supply_em.txt")
            em[level, rail] = (float(match.group(1)), match.group(2).strip())
            match = re.search(rf"^{rail}\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+(?:PASS|FAIL)\s+\S", ir_text, re.M)
            if not match:
                fail(f"{level}: no {rail} drop line in supply_ir.txt")
            ir[level, rail] = float(match.group(1))
            if level == "sgdma_top":
                match = re.search(rf"^{rail}\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+(?:PASS|FAIL)\s*$", ir_text, re.M)
                if not match:
                    fail(f"top: no {rail} sum line in supply_ir.txt")
                total[rail] = float(match.group(1))
        if not power[level]:
            fail(f"{level}: no power line in supply_em.txt")
    print(table(["Level", "Rail", "EM ratio", "Worst segment", "Drop, %"],
                [(level, rail, f"{em[level, rail][0]:.3f}", em[level, rail][1], f"{ir[level, rail]:.3f}")
                 for level in ALL_LEVELS for rail in ("VDD", "VSS")]
                + [("both levels", rail, "", "", f"{total[rail]:.3f}") for rail in ("VDD", "VSS")]))
    print()
    for level in ALL_LEVELS:
        print(f"    {level}: power at the workload {power[level].group(1)} mW, scaled by 1.25")


# ------------------------------------------------------------------------------
# Gate-level runs and bench figures
# ------------------------------------------------------------------------------

def gate_level(reports):
    rows = []
    for level in LEVELS:
        items = {item["name"]: item for item in reports[level]["checks"]["gatesim"]["items"]}
        for netlist in ("synth", "final"):
            for run in GATE_RUNS:
                item = items.get(f"{netlist}/{run}")
                if item is None:
                    fail(f"{level}: no gatesim item {netlist}/{run}")
                rows.append((level, f"{netlist}/{run}", item["status"], item["text"]))
    print(table(["Level", "Item", "Status", "Text"], rows))


def bench(reports):
    names = ["bench_inbound_rate_pct", "bench_outbound_rate_pct", "bench_header_latency_cycles",
             "bench_workload_axi_rate_gbps", "rtl_simulation_s"]
    rows = []
    for name in names:
        rows.append([name] + [f"{figure(reports[level], 'bench', name):g}" for level in LEVELS])
    print(table(["Figure"] + [HEADS[level] for level in LEVELS], rows))


def main():
    if len(sys.argv) < 2 or any(level not in ALL_LEVELS for level in sys.argv[2:]):
        sys.exit("usage: release_figures.py BUILD_DIR [LEVEL ...], LEVEL one of " + ", ".join(ALL_LEVELS))
    build = pathlib.Path(sys.argv[1])
    if sys.argv[2:]:
        LEVELS[:] = sys.argv[2:]
    reports = {}
    for level in LEVELS:
        reports[level] = json.loads(read(build / "signoff" / level / "report.json"))
        reports[level]["name"] = level
    for title, part in (("Verdicts", lambda: verdicts(build, reports)), ("Own checks", lambda: own_checks(build)),
                        ("Steps", lambda: steps(build)),
                        ("Slack", lambda: slack(reports)), ("Supply at 1.25 times", lambda: supply(build)),
                        ("Gate-level runs", lambda: gate_level(reports)), ("Bench", lambda: bench(reports))):
        print(title)
        print("-" * len(title))
        print()
        part()
        print()


if __name__ == "__main__":
    main()
