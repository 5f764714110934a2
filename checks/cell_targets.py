"""Judges the cell tables of checks/cell_report.py against the utilization and SLVT targets."""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.56
SLVT_SHARE = 0.28
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise Unreadable(f"{where}: '{text}' is not a count or an area")
    return value


def read_cells(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "master\ttype\tcells\tarea_um2":
        raise Unreadable(f"{path}: header is not master type cells area_um2")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise Unreadable(f"{path}:{index}: cannot parse '{line}'")
        name, kind, count, area = fields
        where = f"{path}:{index}"
        rows.append((name, kind, int(number(count, where)), number(area, where), where))
    return rows


def read_core(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    settings = {}
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ("database", "core_um2") or fields[0] in settings:
            raise Unreadable(f"{path}:{index}: cannot parse '{line}'")
        settings[fields[0]] = fields[1]
    if set(settings) != {"database", "core_um2"}:
        raise Unreadable(f"{path}: needs database and core_um2")
    return settings["database"], number(settings["core_um2"], f"{path} core_um2")


# class and threshold voltage of a master
def classify(name, kind, where):
    if kind.startswith("BLOCK"):
        return "macro", "-"
    if name.startswith("FILLER") and kind == "CORE_SPACER":
        return "filler", "-"
    if name.startswith("DECAP") and kind == "CORE_SPACER":
        return "decap", "-"
    if not kind.startswith("CORE") or kind == "CORE_SPACER":
        raise Unreadable(f"{where}: {name} of type {kind} is neither a macro nor a known standard cell")
    match = THRESHOLD.search(name)
    if match is None:
        raise Unreadable(f"{where}: no threshold voltage in the name {name}")
    return ("tap" if kind == "CORE_WELLTAP" else "logic"), match.group(1)


def judge(folder, tolerance):
    rows = read_cells(folder / "cells.tsv")
    database, core = read_core(folder / "core.tsv")
    totals = {}
    thresholds = {}
    for name, kind, count, area, where in rows:
        group, threshold = classify(name, kind, where)
        cells, size = totals.get(group, (0, 0.0))
        totals[group] = (cells + count, size + area)
        if group == "logic":
            thresholds[threshold] = thresholds.get(threshold, 0) + count
    logic_cells, logic_area = totals.get("logic", (0, 0.0))
    if not logic_cells:
        raise Unreadable("cells.tsv holds no standard cell")

    print(f"cells of {database}")
    print()
    print(f"{'class':<8} {'cells':>8} {'area um2':>11}")
    for group in ("logic", "tap", "filler", "decap", "macro"):
        cells, size = totals.get(group, (0, 0.0))
        print(f"{group:<8} {cells:>8} {size:11.1f}")
    print(f"{'core':<8} {'':>8} {core:11.1f}")
    print()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # standard cells with taps, without filler and decap, over the core less the macros
    free = core - totals.get("macro", (0, 0.0))[1]
    if free <= 0:
        raise Unreadable(f"core area {core:.1f} um2 leaves nothing outside the macros")
    utilization = (logic_area + totals.get("tap", (0, 0.0))[1]) / free
    check(abs(utilization - UTILIZATION) <= tolerance,
          f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}% within {100 * tolerance:.1f} points")

    # share of the logic cells, taps, filler and decap not counted
    share = thresholds.get("SL", 0) / logic_cells
    check(share <= SLVT_SHARE,
          f"SLVT share {100 * share:.1f}% of {logic_cells} logic cells, at most {100 * SLVT_SHARE:.0f}% "
          f"(LVT {thresholds.get('L', 0)}, RVT {thresholds.get('R', 0)}, SLVT {thresholds.get('SL', 0)})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with cells.tsv and core.tsv")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="utilization tolerance as a fraction, by default the half point of a figure "
                             "stated to the whole percent")
    arguments = parser.parse_args()
    try:
        failures = judge(arguments.folder, arguments.tolerance)
    except Unreadable as problem:
        print(f"FAIL  {problem}")
        print("TARGETS FAIL")
        return 1
    print()
    print("TARGETS FAIL" if failures else "TARGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
