#!/usr/bin/env python3
# ==============================================================================
# timing_correlation.py
# Flow's final slack against sign-off's, by mode and corner
# ==============================================================================
#
#   timing_correlation.py FINAL_TIMING_DIR SIGNOFF_REPORT_JSON [LIMIT_PS]
#
# Reads the flow's final timing reports (one file a mode and corner, as
# flow/mode_timing.tcl writes them) and the slack figures of a sign-off
# report, and prints one table row a mode and corner with the difference,
# flow less sign-off, in ps. A row past LIMIT_PS (default 25) is marked. A
# missing report or figure is an error.

import json
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "mbist", "capture"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    figures = json.load(open(sys.argv[2]))["checks"]["slack"]["figures"]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 25.0

    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            words = (folder / f"{mode}_{corner}.txt").read_text().split()
            if len(words) != 4 or words[:2] != [mode, corner]:
                sys.exit(f"unreadable report {mode}_{corner}.txt: {words}")
            flow_setup, flow_hold = float(words[2]), float(words[3])
            signoff_setup = figures[f"setup_slack_{mode}_{name}_ns"]["value"]
            signoff_hold = figures[f"hold_slack_{mode}_{name}_ns"]["value"]
            rows.append((mode, corner, flow_setup, signoff_setup, flow_hold, signoff_hold))

    rule = "=======  ======  ======  ========  =====  ======  ========  ====="
    print(rule)
    print("Mode     Corner  Setup flow / sign-off  diff  Hold flow / sign-off   diff".replace(
        "Setup flow / sign-off  diff  Hold flow / sign-off   diff",
        "Setup   Sign-off  Diff   Hold    Sign-off  Diff"))
    print(rule)
    worst = 0.0
    for mode, corner, flow_setup, signoff_setup, flow_hold, signoff_hold in rows:
        setup_diff = (flow_setup - signoff_setup) * 1000
        hold_diff = (flow_hold - signoff_hold) * 1000
        worst = max(worst, abs(setup_diff), abs(hold_diff))
        mark = " *" if max(abs(setup_diff), abs(hold_diff)) > limit else ""
        print(f"{mode:<7}  {corner:<6}  {flow_setup:6.3f}  {signoff_setup:8.3f}  {setup_diff:+5.0f}  "
              f"{flow_hold:6.3f}  {signoff_hold:8.3f}  {hold_diff:+5.0f}{mark}")
    print(rule)
    print(f"\nLargest difference {worst:.0f} ps (limit {limit:.0f} ps); slack in ns, differences in ps")


if __name__ == "__main__":
    main()
