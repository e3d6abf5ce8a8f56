#!/usr/bin/env python3
# ==============================================================================
# step_meter.py
# Runs one step of a build and records its wall time and peak memory
#
#   step_meter.py --csv FILE --name NAME [--log LOG] -- COMMAND ...
#
# The command runs in a session of its own. Every few seconds the resident
# memory of all processes in that session is summed, so that a step's parallel
# tools count together; the machine's used memory is sampled too. One row is
# appended to FILE: name, start and end (UTC), seconds, peak of the step,
# peak of the machine (GiB) and the exit status. The step's exit status is
# passed on; a step that can't be started fails.
# ==============================================================================

import argparse
import csv
import os
import signal
import subprocess
import sys
import time
from datetime import datetime, timezone

PAGE = os.sysconf("SC_PAGE_SIZE")
HEADER = ["step", "start_utc", "end_utc", "seconds", "peak_step_gib", "peak_machine_gib", "exit"]


def session_rss(sid):
    """Sum of resident memory, in bytes, of every process in session sid."""
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
            # The command name may hold spaces: fields follow its closing ')'
            fields = stat[stat.rindex(")") + 2:].split()
            if int(fields[3]) != sid:
                continue
            with open(f"/proc/{entry}/statm") as f:
                total += int(f.read().split()[1]) * PAGE
        except (OSError, ValueError, IndexError):
            continue  # the process ended while it was read
    return total


def machine_used():
    """Used memory of the machine in bytes: total less available."""
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def stamp(t):
    return datetime.fromtimestamp(t, timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", help="write the step's output here instead of the console")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    for path in (args.csv, args.log):
        if path and os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    out = open(args.log, "w") if args.log else None
    start = time.time()
    try:
        proc = subprocess.Popen(command, start_new_session=True, stdout=out, stderr=subprocess.STDOUT if out else None)
    except OSError as err:
        print(f"step_meter: {args.name}: cannot start: {err}", file=sys.stderr)
        return 127

    def forward(signum, _frame):
        try:
            os.killpg(proc.pid, signum)
        except OSError:
            pass
    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)

    peak_step = peak_machine = 0
    while proc.poll() is None:
        peak_step = max(peak_step, session_rss(proc.pid))
        peak_machine = max(peak_machine, machine_used())
        try:
            proc.wait(timeout=args.interval)
        except subprocess.TimeoutExpired:
            pass
    end = time.time()
    if out:
        out.close()

    gib = 1024 ** 3
    new = not os.path.exists(args.csv)
    with open(args.csv, "a", newline="") as f:
        writer = csv.writer(f)
        if new:
            writer.writerow(HEADER)
        writer.writerow([args.name, stamp(start), stamp(end), f"{end - start:.0f}",
                         f"{peak_step / gib:.1f}", f"{peak_machine / gib:.1f}", proc.returncode])
    print(f"step {args.name}: {end - start:.0f} s, peak {peak_step / gib:.1f} GiB "
          f"(machine {peak_machine / gib:.1f} GiB), exit {proc.returncode}", flush=True)
    return proc.returncode


if __name__ == "__main__":
    sys.exit(main())
