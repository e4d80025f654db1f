#!/usr/bin/env python3
"""Hand-made mutants of ECO 2's lines in the draw table, each run on the new bench cases."""

import argparse
import functools
import pathlib
import re
import shutil
import subprocess
import sys

print = functools.partial(print, flush=True)

DRAW_TABLE = "rtl/cbc_top_draw_table.sv"

# Name, change, text in ECO 2's draw table, replacement
MUTANTS = [
    ("clear_dropped", "the mask is never cleared",
     "        if (clear[t]) begin\n          mask_q[t] <= '0;\n        end\n", ""),
    ("marking_active_dropped", "a draw-end marks pages while its draw is active",
     "assign end_marking = end_valid && !active_q[end_draw];", "assign end_marking = end_valid;"),
    ("marking_active_inverted", "only a draw-end of an active draw marks pages",
     "assign end_marking = end_valid && !active_q[end_draw];",
     "assign end_marking = end_valid && active_q[end_draw];"),
    ("marking_valid_dropped", "pages are marked whatever the FIFO head holds",
     "assign end_marking = end_valid && !active_q[end_draw];", "assign end_marking = !active_q[end_draw];"),
    ("clear_active_dropped", "a draw-end clears the mask of an active draw",
     "clear[t] = end_valid && end_draw == DRAW_W'(t) && !active_q[t]\n",
     "clear[t] = end_valid && end_draw == DRAW_W'(t)\n"),
    ("start_over_clear_dropped", "a clear wins over a start of the same tag",
     "\n                 && !(start_valid && start_draw == DRAW_W'(t));", ";"),
    ("clear_any_start", "any start keeps every mask from its clear",
     "!(start_valid && start_draw == DRAW_W'(t))", "!start_valid"),
    ("clear_tag_dropped", "a draw-end clears the mask of every ended tag",
     "clear[t] = end_valid && end_draw == DRAW_W'(t) && !active_q[t]", "clear[t] = end_valid && !active_q[t]"),
    ("clear_valid_dropped", "the mask is cleared whatever the FIFO head holds",
     "clear[t] = end_valid && end_draw == DRAW_W'(t)", "clear[t] = end_draw == DRAW_W'(t)"),
]


def file_list(source, names):
    paths = []
    for name in names:
        for line in pathlib.Path(name).read_text().split():
            if not line.startswith("#"):
                paths.append(str(source / line))
    return paths


def first_error(log):
    for line in log.read_text(errors="replace").splitlines():
        if "ERROR" in line:
            return re.sub(r"^\[cycle \d+\] ERROR ", "", line).strip()
    lines = [line for line in log.read_text(errors="replace").splitlines() if line and not line.startswith("- ")]
    return lines[-1] if lines else "empty log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="ECO 2's patched sources")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", action="append", required=True, help="one bench run, plusargs joined by commas")
    parser.add_argument("--only", action="append", help="mutant names to run")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    build = pathlib.Path(args.build)
    original = (source / DRAW_TABLE).read_text()
    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    results = []

    for name, change, text, replacement in mutants:
        if original.count(text) != 1:
            print(f"{name}: the text to change is found {original.count(text)} times in {DRAW_TABLE}")
            results.append((name, change, False, "not applied"))
            continue

        # Mutated copy of the sources
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source / "rtl", folder / "src/rtl")
        (folder / "src" / DRAW_TABLE).write_text(original.replace(text, replacement))
        design = file_list(folder / "src", ["rtl/bank.f", "rtl/top.f"])
        package = str(folder / "src/rtl/cbc_pkg.sv")
        design = [package] + [path for path in design if path != package]
        bench = file_list(source, ["tb/bench.f"])

        # Bench runs
        command = ["make", "--no-print-directory", "sim", f"SIM_BUILD={folder}/tb", f"SIM_THREADS={args.threads}",
                   f"SIM_DESIGN_FILES={' '.join(design)}", f"SIM_BENCH_FILES={' '.join(bench)}",
                   f"SIM_RUNS={' '.join(args.run)}"]
        with open(folder / "sim.log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if not (folder / "tb/verilator/henna_cbc_tb").exists():
            print(f"{name}: the bench did not build, see {folder}/sim.log")
            results.append((name, change, False, "no build"))
            continue

        caught = []
        for run in args.run:
            log = folder / "tb/verilator-logs" / f"{run}.log"
            lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
            if not lines or lines[-1] != "BENCH PASS":
                caught.append((run, first_error(log)))
        print(f"{name} ({change}): caught by {len(caught)} of {len(args.run)} runs")
        for run, error in caught:
            print(f"  {run}: {error}")
        results.append((name, change, bool(caught), caught[0][0] if caught else "survived"))

    # Summary
    print()
    for name, change, caught, where in results:
        print(f"{'CAUGHT  ' if caught else 'MISSED  '}{name:26s} {where}")
    missed = [name for name, _, caught, _ in results if not caught]
    if missed:
        print(f"ECO 2 MUTANTS FAIL: {len(missed)} of {len(results)} not caught")
        return 1
    print(f"ECO 2 MUTANTS PASS: {len(results)} of {len(results)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
