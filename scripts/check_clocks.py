#!/usr/bin/env python3
# Clock tree check

import argparse
import csv
import sys
from pathlib import Path

HELP = """\
Reads the logs of scripts/clock_report.tcl, one OpenROAD session per corner,
prints the insertion delay, spread and skew of each clock and the clock
arrival at each SRAM macro against its read-data capture registers, writes
them to a CSV file and applies the rules below.

A corner fails when its session did not finish, a line cannot be parsed, a
clock is missing or has no clock buffers or no register sinks, a clock
reaches a load that is no buffer, clock gate or clock pin, report_clock_skew
gave no figure for a clock, the number of macros differs from --macros, a
macro clock pin has no capture registers, or a macro clock pin arrives more
than --margin ns before the earliest of its capture registers.
"""

TREE_KEYS = {
    "clock": str, "period": float, "registers": int, "macro_pins": int, "buffers": int, "gates": int, "diodes": int,
    "other_loads": int, "insertion_min": float, "insertion_max": float, "insertion_mean": float, "spread": float,
    "setup_skew": float, "hold_skew": float,
}
MACRO_KEYS = {
    "instance": str, "pin": str, "master": str, "clock": str, "arrival": float, "capture_registers": int,
    "capture_min": float, "capture_max": float,
}
SESSION_KEYS = {"corner": str, "parasitics": str, "clocks": int}
DONE_KEYS = {"macros": int}
RECORDS = {"session": SESSION_KEYS, "tree": TREE_KEYS, "macro": MACRO_KEYS, "done": DONE_KEYS}
COLUMNS = ["corner", "record", "name", "pin", "master", "clock", "parasitics", "registers", "macro_pins", "buffers", "gates",
           "insertion_min", "insertion_max", "insertion_mean", "spread", "setup_skew", "hold_skew", "arrival",
           "capture_registers", "capture_min", "capture_max", "difference"]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"check_clocks: FAIL {message}")
        return condition


# Parse one 'clocks: KIND key=value ...' line into a dict of typed values
def parse_record(kind, words, keys):
    record = {}
    for word in words:
        key, separator, value = word.partition("=")
        if not separator or key not in keys:
            raise ValueError(f"unknown field '{word}'")
        record[key] = keys[key](value)
    return record


def read_log(path, check):
    corner = {"session": None, "trees": [], "macros": [], "done": None}
    if not check.expect(path.is_file(), f"log {path} not found"):
        return None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("clocks: "):
            continue
        words = line.split()
        kind = words[1]
        if kind not in RECORDS:
            continue
        try:
            record = parse_record(kind, words[2:], RECORDS[kind])
        except ValueError as error:
            check.expect(False, f"{path.name} line {number}: {error}: {line}")
            continue
        if kind == "tree":
            corner["trees"].append(record)
        elif kind == "macro":
            corner["macros"].append(record)
        else:
            corner[kind] = record
    return corner


def format_value(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def check_corner(name, corner, args, check, rows):
    session = corner["session"]
    if not check.expect(session is not None and corner["done"] is not None,
                        f"{name}: the OpenROAD session did not finish (see its log)"):
        return
    check.expect(session["corner"] == name, f"{name}: the log is of the {session['corner']} corner")
    print(f"check_clocks: {name} corner, parasitics from {session['parasitics']}")

    # Clock trees
    trees = {tree["clock"]: tree for tree in corner["trees"]}
    table = []
    for clock in args.clocks:
        if not check.expect(clock in trees, f"{name}: clock {clock} not reported"):
            continue
        tree = trees[clock]
        check.expect(tree["buffers"] > 0, f"{name}: {clock} has no clock buffers, so the database has no clock tree")
        check.expect(tree["registers"] > 0, f"{name}: {clock} reaches no register")
        check.expect(tree["other_loads"] == 0,
                     f"{name}: {clock} reaches {tree['other_loads']} loads that are no buffer, gate or clock pin")
        for key in ("setup_skew", "hold_skew"):
            check.expect(key in tree, f"{name}: report_clock_skew gave no {key.replace('_', ' ')} for {clock}")
        table.append([clock, tree["registers"], tree["macro_pins"], tree["buffers"], tree["gates"]]
                     + [format_value(tree.get(key)) for key in
                        ("insertion_min", "insertion_max", "insertion_mean", "spread", "setup_skew", "hold_skew")])
        rows.append(dict(tree, corner=name, record="clock", name=clock, parasitics=session["parasitics"]))
    for clock in sorted(set(trees) - set(args.clocks)):
        print(f"check_clocks: {name}: clock {clock} is reported but not checked")
    print_table(["clock", "registers", "macro pins", "buffers", "gates", "insertion min", "max", "mean", "spread",
                 "setup skew", "hold skew"], table)

    # SRAM clock pins against their capture registers
    macros = sorted({macro["instance"] for macro in corner["macros"]})
    check.expect(corner["done"]["macros"] == args.macros,
                 f"{name}: {corner['done']['macros']} macros in the database, {args.macros} expected")
    check.expect(len(macros) == args.macros, f"{name}: {len(macros)} macros on the clock trees, {args.macros} expected")
    table = []
    for macro in corner["macros"]:
        label = f"{macro['instance']}/{macro['pin']}"
        difference = None
        if check.expect(macro["capture_registers"] > 0, f"{name}: {label} has no capture registers on dout1"):
            difference = macro["arrival"] - macro["capture_min"]
            check.expect(difference >= -args.margin,
                         f"{name}: {label} arrives {-difference:.3f} ns before its earliest capture register, "
                         f"more than {args.margin} ns")
        table.append([label, macro["clock"], format_value(macro["arrival"]), macro["capture_registers"],
                      format_value(macro.get("capture_min")), format_value(macro.get("capture_max")),
                      format_value(difference)])
        rows.append(dict(macro, corner=name, record="macro", name=macro["instance"], difference=difference,
                         parasitics=session["parasitics"]))
    if table:
        print_table(["macro pin", "clock", "arrival", "capture regs", "capture min", "max", "pin - min"], table)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", action="append", required=True, metavar="CORNER=PATH",
                        help="log of clock_report.tcl at one corner")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that must have a tree")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros")
    parser.add_argument("--margin", type=float, default=0.5,
                        help="ns by which a macro clock pin may arrive before its capture registers")
    parser.add_argument("--csv", required=True, help="CSV file to write")
    args = parser.parse_args()

    check = Check()
    rows = []
    for entry in args.log:
        name, separator, path = entry.partition("=")
        if not separator:
            sys.exit(f"check_clocks: --log takes CORNER=PATH, not {entry}")
        print(f"check_clocks: reading {path}")
        corner = read_log(Path(path), check)
        if corner is not None:
            check_corner(name, corner, args, check, rows)

    # Write the figures of every corner
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: format_value(value, 4) if value is not None else "" for key, value in row.items()})
    print(f"check_clocks: wrote {args.csv}")
    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
