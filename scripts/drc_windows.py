#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC runs drew, counted over several runs.

Each run leaves its windows as window*.gds clips in its drc folder, and the union over runs
gives how many of the die's windows were drawn at least once.
"""
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as kdb


def window_keys(folder):
    """One key for each clip: the box of its shapes on every layer, which the same window
    gives in every run and another window does not"""
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        raise SystemExit(f"DRC WINDOWS FAIL: no window clips in {folder}")
    keys = set()
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box = region.bbox()
                boxes.append((str(layout.get_info(index)), box.left, box.bottom, box.right, box.top))
        if not boxes:
            raise SystemExit(f"DRC WINDOWS FAIL: empty clip {clip}")
        keys.add(tuple(sorted(boxes)))
    return keys


def verdict(report_path):
    if not os.path.isfile(report_path):
        raise SystemExit(f"DRC WINDOWS FAIL: no sign-off report {report_path}")
    report = json.load(open(report_path))
    drc = report["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"DRC WINDOWS FAIL: {report_path} has no drc check")
    total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            total = int(match.group(2))
    return drc["status"], total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders (each with report.json and drc/)")
    arguments = parser.parse_args()

    union = set()
    totals = set()
    failed = 0
    for run in arguments.runs:
        status, total = verdict(os.path.join(run, "report.json"))
        centres = window_keys(os.path.join(run, "drc"))
        new = len(centres - union)
        union |= centres
        totals.add(total)
        print(f"{run}: drc {status}, {len(centres)} windows, {new} not drawn before")
        if status != "pass":
            failed += 1
    if len(totals) != 1 or None in totals:
        print(f"DRC WINDOWS FAIL: the runs name different or no window totals: {sorted(totals, key=str)}")
        return 1
    total = totals.pop()
    print(f"{len(union)} of {total} windows drawn at least once ({100.0 * len(union) / total:.1f}%) "
          f"in {len(arguments.runs)} runs")
    if failed:
        print(f"DRC WINDOWS FAIL: {failed} runs did not pass drc")
        return 1
    print("DRC WINDOWS PASS: every run passed drc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
