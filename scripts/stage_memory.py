#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_memory.py
# Peak resident memory of each flow stage, sampled from /proc
# ----------------------------------------------------------------------
"""usage: stage_memory.py BUILD OUT [--every SECONDS]

Samples every few seconds the processes whose standard output is a log
under BUILD (a stage log such as BUILD/pnr/logs/8_route.log or
BUILD/synth/yosys.log) and keeps for each log the largest peak resident
set (VmHWM) seen, summed over the processes writing it at that moment.
Writes OUT as lines 'LOG PEAK_MB SAMPLES' after every sample, and stops
when it is killed. A process that grows and ends between two samples is
missed: the figures are a lower bound, as the record says.
"""

import argparse
import os
import pathlib
import time


def stage_processes(build):
    """{log path: [peak kB of each process writing it]}"""
    found = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            target = os.readlink(f"/proc/{entry.name}/fd/1")
            if not target.startswith(build) or not target.endswith(".log"):
                continue
            with open(f"/proc/{entry.name}/status") as status:
                fields = dict(line.split(":", 1) for line in status if ":" in line)
            peak = int(fields.get("VmHWM", "0 kB").split()[0])
        except (OSError, ValueError):
            continue
        found.setdefault(target, []).append(peak)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--every", type=float, default=5.0)
    args = parser.parse_args()
    build = os.path.realpath(args.build)
    peaks, samples = {}, {}
    while True:
        for log, values in stage_processes(build).items():
            name = os.path.relpath(log, build)
            peaks[name] = max(peaks.get(name, 0), sum(values))
            samples[name] = samples.get(name, 0) + 1
        text = "".join(f"{name} {peaks[name] / 1024:.0f} {samples[name]}\n" for name in sorted(peaks))
        args.out.write_text(text)
        time.sleep(args.every)


if __name__ == "__main__":
    main()
